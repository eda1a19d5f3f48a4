Run 16: the top's late port register move, on a new machine
============================================================

Run 16 was built on a new machine, in one checkout cloned at dd559b6 with ``build/`` linked to
an empty folder. dd559b6 holds 483a51c, in which the top's ECO stage moves a late port
register's own clock buffer one level up the tree (flow/top_eco.tcl), and removes the top's port
skew row from signoff/pending. ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7`` ran once, from
23:28 UTC, and built every level from synthesis.

While the slice was in detailed routing, ``make place-snipefish THREADS=7`` built the top's
stages from synthesis to placement in the same checkout (01:14 to 01:34 UTC). Those stages take
the partitions' early views, which the partitions' global routing had written, and nothing else
of the partitions. When the call's top build began at 03:29, it found those stages up to date and
went on from the clock tree stage, at the same thread count.

The results:

* ``queue_slice``: **SIGNOFF PASS**, 27 checks.
* ``batch_former``: **SIGNOFF PASS**, 26 checks.
* ``snipefish``: built to its ECO stage by 05:08 UTC; its sign-off run, flat timing and the own
  checks had not ended when this record was written.

Time
----

This machine took longer than run 15's. The slice's detailed routing ran from 23:53 to 03:20 UTC,
3 h 27 min, with the same violation counts as run 15 in every iteration; its first iteration
alone took 50 min. The call's partition build ended at 03:29, 4 h after it began.

Partitions
----------

Both partitions came out as in run 15, figure for figure: the same cells, the same detailed
routing counts by iteration, and the same 15 figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * -
     - queue_slice
     - batch_former
   * - Cells placed, final; utilization
     - 31,541; 60.6%
     - 10,051; 57.8%
   * - Detailed routing, violations by iteration
     - 14,650, 2,568, 2,243, 50, 5, 5, 0
     - 5,584, 1,329, 1,181, 41, 2, 2, 0
   * - Setup at SS, hold at FF (sign-off)
     - +21.6 ps, +5.5 ps
     - +21.9 ps, +7.9 ps
   * - Power, IR drop
     - 13.84 mW, 0.24%
     - 3.11 mW, 0.21%
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks

The batch former's setup path
-----------------------------

Run 15 left the batch former's setup loss against run 14 (+29.2 to +21.9 ps) unread. Its worst
path at SS runs from ``u_age.force_bank[2]`` in the age matrix to ``u_pick.grant_data[53]`` in
the pick loop, through 14 cells. Two of them are placement buffers that drive long wires along the
partition's 153 um height: ``place907`` (BUFx2, 87.7 ps) and ``place655`` (BUFx3, 116.7 ps). The
routing stage read this group at +37.0 ps on global routing's parasitics. On the ECO stage's
extraction the path read -42.4 ps, and the stage's threshold-voltage swaps (5 cells) took it to
+21.9 ps. The swaps stop once every path is 20 ps inside the period, the setup repair margin of
flow/settings.tcl, and both partitions end there (+21.6 and +21.9 ps). Run 14's build is not on this
machine, so how its swaps ended at +29.2 ps was not read.
