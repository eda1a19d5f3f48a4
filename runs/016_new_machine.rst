Run 16: the top's late port register move, on a new machine
============================================================

Run 16 was built on a new machine, in one checkout cloned at dd559b6 with ``build/`` linked to
an empty folder. dd559b6 holds 483a51c, in which the top's ECO stage moves a late port
register's own clock buffer one level up the tree (flow/top_eco.tcl), and removes the top's port
skew row from signoff/pending. ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7`` ran once, from
23:28 to 06:33 UTC, and built every level from synthesis.

While the slice was in detailed routing, ``make place-snipefish THREADS=7`` built the top's
stages from synthesis to placement in the same checkout (01:14 to 01:34 UTC). Those stages take
the partitions' early views, which the partitions' global routing had written, and nothing else
of the partitions. When the call's top build began at 03:29, it found those stages up to date and
went on from the clock tree stage, at the same thread count.

The results:

* ``queue_slice``: **SIGNOFF PASS**, 27 checks.
* ``batch_former``: **SIGNOFF PASS**, 26 checks.
* ``snipefish``: **SIGNOFF PASS**, 29 checks. Port skew reads 32.0 ps at SS against 62.5 ps (run 15:
  77.0 ps), setup +23.5 ps at SS and hold +10.6 ps at FF.
* **Flat timing**: passes: setup +21.6 ps at SS and hold +9.2 ps at FF, as in run 15. At FF the least port
  hold slack is 13.4 ps, at ``u_slice0``'s outputs and at ``u_batch``'s inputs.
* **Own checks**: the floorplan check passes at every level (the top: 5 SLVT cells of 9,807, channels
  11.664 and 9.936 um), and every scan chain of every level shifts clean (2, 2 and 11 chains).
  The call ended at 06:33 UTC with 12 steps passed and none failed.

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

The top
-------

The top did not come out as run 15's. Its detailed routing converged in 7 iterations (4,797, 718,
703, 21, 3, 3, 0; run 15: 4,682, 834, 778, 24, 7, 2, 2, 0), from the same partitions and the same
commands at the same thread count. Why the first iteration differs was not found: the top's
stages before it were not kept from run 15 to compare.

The ECO stage read setup -11.9 ps, hold -8.1 ps and 13 slew misses on extraction. It found
``u_grant_port.grant_valid`` 73.2 ps after the mean of 580.2 ps at SS (run 15: 77.6 ps) and went
to its rerouting session:

* flow/top_eco.tcl moved ``clkbuf_far_02075``, the register's own buffer, from
  ``clknet_leaf_29_clk_regs`` to ``clknet_3_5_0_clk_regs``, one level up the tree, as in the
  scratch build of run 15;
* three repeaters went in, on ``net1209`` at 211.0 um along its wire, ``net1228`` at 239.0 um and
  ``credit_queue[18]`` at 170.9 um, and 8 hold buffers;
* rerouting converged (505, 131, 129, 0), and the round ended with setup +23.6 ps, hold -0.6 ps
  and no slew or capacitance miss;
* a second round in a new session put in 6 hold buffers, moved no register and rerouted 12 nets
  (101, 92, 92, 13, 12, 0). It ended with setup +23.5 ps, hold +9.9 ps and no slew or capacitance
  miss.

The top's detailed routing ran from 03:36 to 04:31 UTC and its ECO stage from 04:31 to 05:52,
of which the second round's rerouting took about 30 min.

.. list-table::
   :header-rows: 1

   * -
     - snipefish
   * - Verdict
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, hold at FF
     - +23.5 ps, +10.6 ps (func and shift)
   * - Port skew, functional, ``clk``
     - 32.0 ps at SS, 30.7 ps at TT, 28.0 ps at FF (limit 62.5 ps), all on
       ``u_grant_port.grant_valid``; 0 of 177 port registers over
   * - Clock slew at TT
     - 42.5 ps at ``u_intake.storage[330]`` (limit 60 ps)
   * - Power, IR drop
     - 62.05 mW (block, estimate), 0.81%
   * - Cells placed, final; utilization; SLVT
     - 9,807; 79.1%; 5 cells (0.1%)
   * - Coverage, mutants
     - 99.8% of lines and 99.3% of branches; 29 of 30 mutants and 20 of 20
       control mutants caught

At SS, sign-off puts ``u_grant_port.grant_valid``'s clock at 0.6125 ns against a mean of
0.5805 ns over the 177 port registers of ``clk`` (run 15: 0.657 ns against 0.580 ns). The
register is still the latest of them, 32.0 ps after the mean. The scratch build of run 15's top
read 29.7 ps.

The one surviving mutant of the top's run is ``rtl/window_control.sv:65``, ``cost_switched[0]``
inverted in the logic of ``u_batch.u_window.length_done``; no directed case for it was written in
this run. The batch former's run left its control mutant at ``rtl/age_matrix.sv:126`` alive, as
in run 15.

The hand-off
------------

``make handoff RUN=16`` ran after the call, from 06:34 to 06:57 UTC, at dcb1177, which changes no
input of a stage since dd559b6. It built all 58 files and ends HANDOFF INCOMPLETE on its timing
check alone: 2, 0 and 1 groups missed at SS, FF and TT, all at the top, as in run 15. The top's
``scan_out`` hold reads up to 23.7 ps more pessimistic than its sign-off at SS, and
``credit_return`` setup 11.7 ps optimistic (handoff/checks.txt). The read, reference, GDS, pin
and flat timing checks pass.

What was not run
----------------

* The top's stages up to placement came from a make call of their own, run in the same checkout
  with the same commands and thread count as the call's top build would have run; no single
  ``make signoff`` built the top from synthesis in this run.
* Why the top's first detailed routing iteration differs from run 15's was not found.
* The top's surviving mutant has no directed case yet.
