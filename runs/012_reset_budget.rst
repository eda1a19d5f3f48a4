Run 12: reset budget and the top's clock spacing
================================================

Run 12 builds every level from a clean checkout, with ``build/`` linked to an empty folder, and
runs ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7`` three times on the same build folder:

1. at ab5a2ff, which gives ``rst_n`` a budget group of its own in both partitions. Both
   partitions ended SIGNOFF PASS; the top's first global routing stopped on a router error.
2. at fe3d7fa, which takes the flow's spacing rule off the top's clock nets. The top was built
   from its routing stage on and failed sign-off on 30 slew pins that its ECO stage had kept.
3. at 1ce17f5, whose ECO stage sends the top's slew misses to its rerouting session. The top
   was built from its ECO stage on. Every check of every level passes but one: the top's slew
   at one pin, ``u_slice3/clk``, 0.336 ns at SS against 0.32 ns.

Both partitions, and the top up to its routing stage, are therefore the clean build's. The
figures below are those of the third pass unless a pass is named.

The partitions' reset budget
----------------------------

In run 11's flat timing, setup at SS missed by 11.4 ps on the reset into ``u_slice3``. Inside
the slice, ``rst_n`` passed two HB4xp67, the port cell and a hold cell behind it (335 ps at SS),
because ``rst_n`` shared the enqueue inputs' minimum input delay of -2 ps. The top delivers the
reset much later than that: 365.8 to 425.3 ps after the mean arrival at FF and 726.8 to 888.0 ps
at SS across the four slices, and 400.1 and 817.4 ps at the batch former (run 11's flat timing).
``scripts/rebudget.py build/flat 11 rst_n`` derives that one group from run 11 and keeps every
other group of run 6's rebudget set:

.. list-table::
   :header-rows: 1

   * - Partition
     - ``rst_n`` until run 11 (min, max)
     - ``rst_n`` from run 12 (min, max)
   * - queue_slice
     - -2 ps, 878 ps (the enqueue group)
     - 355 ps, 913 ps
   * - batch_former
     - -1 ps, 683 ps (the echo group)
     - 326 ps, 843 ps

The batch former's minimum would be 390 ps (400.1 less 10 ps). It is held at 326 ps, the
earliest maximum of its input groups, because sign-off's port limits give each direction one
range under ``"*"`` that every group may only tighten, and ``signoff validate`` refused the range
[0.39, 0.326]. In this run ``rst_n`` passes only its BUFx2 port buffer into ``rst_n_q`` in both
partitions.

The same commit moves ``port_register_clock_pins`` into flow/clock_balance.tcl, which the tree
stage now sources, where it kept a copy of its own.

Partitions
----------

Both were built side by side at 4 threads by the ``make signoff`` step. The slice's detailed
routing took 89 minutes at 4 threads, where runs 6 to 10 built it at 8 threads (46 minutes in run 10).

.. list-table::
   :header-rows: 1

   * - 
     - queue_slice, run 10
     - queue_slice, run 12
     - batch_former, run 10
     - batch_former, run 12
   * - Cells placed, final
     - 31,525
     - 31,527
     - 10,052
     - 10,051
   * - Utilization, final
     - 60.5%
     - 60.5%
     - 57.9%
     - 57.8%
   * - Hold cells at the tree and routing stages
     - 571 and 18
     - 570 and 18
     - 38 and 14
     - 37 and 14
   * - Detailed routing (violations after each iteration)
     - 14,870, 2,616, 2,024, 46, 1, 1, 0 (8 threads)
     - 14,756, 2,735, 2,050, 58, 5, 4, 4, 0 (4 threads)
     - 5,962, 1,376, 1,293, 66, 2, 2, 0
     - 5,813, 1,556, 1,222, 68, 1, 1, 0
   * - Setup at SS, hold at FF (sign-off)
     - +20.0 ps, +6.0 ps
     - +21.7 ps, +7.0 ps
     - +21.3 ps, +9.5 ps
     - +29.2 ps, +7.9 ps
   * - Port skew at SS (sign-off)
     - 31.6 ps
     - 32.5 ps
     - 13.8 ps
     - 14.5 ps
   * - Power, IR drop (sign-off)
     - 13.84 mW, 0.24%
     - 13.84 mW, 0.24%
     - 3.12 mW, 0.21%
     - 3.11 mW, 0.21%

Both partitions end SIGNOFF PASS (27 and 26 checks) in each pass of ``make signoff``. In the
second pass their routing stages ran again under fe3d7fa's script, and in the third their ECO
stages under 1ce17f5's; each gave a byte-identical database (``cmp`` against copies taken
before), so nothing below them was rebuilt.

The top's first global routing
------------------------------

The top was placed at 7 threads from the partitions' early views while the slice was still in
detailed routing (``make build/snipefish/7_place.crossings THREADS=7``), and ``make signoff``
took its placement as built. The placed top counts 152 nets across the batch former, as in
run 10, but its placement differs from run 10's: setup after placement is -18.2 ps against
+68.9 ps. The tree stage left setup +25.2 ps and hold +8.3 ps with 9,446 cells.

Global routing then overflowed in 53 gcells, all horizontal and all in the south channel, 18 of
them between x = 130 and 140 um where the south channel meets the channel west of the batch
former. Each held one to five clock nets, which the flow routed at twice the usual spacing on M4
and up. After 111 extra iterations, with the rule dropped on two clock leaves, the router failed
on ``net1330`` (GRT-0183, heap underflow during 3D maze routing), a net from the east channel at
y = 76 um to a far-side buffer in the west channel. On run 10's tree-stage database, which
run 11 kept, global routing had overflowed in 11 gcells and closed after 228 extra iterations
with the rule dropped on 11 clock nets.

Global routing alone was run on this build's tree-stage database in three ways, each at 3
threads beside the others:

.. list-table::
   :header-rows: 1

   * - Global routing
     - Result
   * - as committed, with the clock spacing rule
     - still overflowing after 85 extra iterations, stopped
   * - M6 derated 10% in place of 25%, with the rule
     - no overflow after 119 extra iterations, the rule dropped on 2 nets
   * - without the rule
     - no overflow after 15 extra iterations
   * - without the rule, M6 at 10%
     - no overflow after 14 extra iterations

fe3d7fa takes the rule off. The tree builder's own rules on 70 nets stay, and the routing
stage's later rounds take them off and put them back as before.

The top at fe3d7fa (second pass)
--------------------------------

Global routing closed with no overflow after 15 extra iterations, and the routing stage's repair
left 11 slew misses after legalization, which its three rounds cleared::

    routed            setup -38.4 ps   hold -24.8 ps   9,446 cells
    legalized         setup +20.4 ps   hold  +9.9 ps   9,695 cells
    legalized_round3  setup +22.7 ps   hold +10.3 ps   9,706 cells

Detailed routing converged to no violation in 7 iterations, 27.5 minutes at 7 threads (46 in
run 11)::

    4,920, 850, 592, 20, 4, 4, 0

The ECO stage found setup -13.6 ps, hold -1.5 ps and 49 slew misses on extraction. Its VT swaps
(three drivers to SLVT) left setup +27.6 ps, hold +3.0 ps and 30 slew misses, and the stage
kept the routing for them, as it then did for slew misses at every level. Sign-off failed on
them: 30 pins at SS, worst ``u_slice2/config_data[2]`` at 0.3522 ns, 27 of them the 56 loads of
``net1342`` behind one BUFx5. The run was stopped after that verdict, so its mutant, DRC and LVS
checks did not finish. 1ce17f5 sends the top's slew misses to the ECO stage's rerouting session,
which repairs on extracted parasitics and whose reroute converged at the top in runs 7, 8, 10
and 11. Partitions keep their routing for slew misses alone, since run 7's slice did not
converge; both partitions' ECO stages rebuilt byte for byte under the new script.

The top at 1ce17f5 (third pass)
-------------------------------

The rerouting session repaired 3 slew nets with 3 buffers and added 9 hold buffers, rerouted 24
nets, and converged (443, 169, 163, 0)::

    vt_swap           setup +27.6 ps   hold  +3.0 ps   9,706 cells
    rerouted          setup +27.6 ps   hold  +9.8 ps   9,718 cells

One slew miss was left, ``u_slice3/clk`` at 0.336 ns, on a clock net, which repair does not
buffer. The tree builder put ``u_slice2/clk`` and ``u_slice3/clk`` on one leaf net driven by
``clkbuf_leaf_4_clk`` at (88.2, 84.5) um, west of the batch former, and nothing routes over the
batch former, so the wire to ``u_slice3`` runs round through the south channel: 218 um, 217 of
them on M2 and M3. Run 11 had the same leaf and the same length, but with 48 um on M4 and M5
under the clock spacing rule, and read 0.247 ns there. A larger driver does not mend it: on the
second pass's parasitics, where the pin read 0.332 ns behind the BUFx8 in SLVT, BUFx12f,
BUFx16f and BUFx24 in SLVT give 0.325, 0.321 and 0.318 ns.

One repair was tried on this run's routed top in a scratch folder and is not in the flow: the
ECO stage's rerouting session gave ``u_slice3/clk`` a BUFx16f of its own in the south channel
under the batch former. The reroute converged (485, 176, 164, 1, 1, 0) and the pin left the
list, but ``credit_valid[3]``, which runs 168.6 um from ``u_slice3`` to a buffer west of the
batch former, rose from 0.305 to 0.3295 ns, and that pin then missed. The fix belongs to the
tree stage: a leaf of its own for each partition clock pin, on its side of the batch former.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port skew, functional, SS
     - Power (TT, workload)
     - IR drop
   * - queue_slice
     - SIGNOFF PASS, 27 checks
     - +21.7 ps
     - +7.0 ps
     - 9.8 ps
     - 13.84 mW
     - 0.24%
   * - batch_former
     - SIGNOFF PASS, 26 checks
     - +29.2 ps
     - +7.9 ps
     - 13.1 ps
     - 3.11 mW
     - 0.21%
   * - snipefish
     - SIGNOFF FAIL, 28 passed, failed: electrical (one pin's slew)
     - +27.6 ps
     - +9.8 ps
     - 49.3 ps
     - 62.01 mW (block, estimate)
     - 0.67%

The port skew limit is 62.5 ps. Runs 10 and 11 gave each partition's port skew from sign-off's
``port_skew_ns`` figure, which is the worst over both modes, and so the shift mode's, whose limit
is 0.5 ns: the slice's 31.6 ps and the batch former's 13.8 ps of run 10 are shift figures, and
in functional mode at SS they were 10.6 and 12.4 ps. In this run the shift figures are 32.5,
14.5 and 67.5 ps (slice, batch former, top; limit 0.5 ns). The top's figure of run 11, 58.9 ps,
is its functional one, as its record gives. Its mean clock arrival at the
port registers is 577.9 ps at SS, 433.7 ps at TT and 353.1 ps at FF.

With the slew row in signoff/pending, the top's sign-off, run again on the same build at
1ce17f5 (``signoff run signoff/snipefish.toml -j 14``), ends SIGNOFF OPEN: 29 passed, open:
electrical. Its mutant check again leaves the one survivor in ``u_batch.u_window`` that run 6
found equivalent.


Own checks
----------

The floorplan check passes at every level (60.5%, 57.8% and 79.1%; SLVT 0, 1 and 3 cells), and
every scan chain of every level shifts clean. Flat timing passes at both corners, and the reset
path into ``u_slice3`` that missed in run 11 has +339.2 ps::

    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (SS)
    snipefish        21.4          0.0       13.9          0.0
    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (FF)
    snipefish       318.1          0.0        8.7          0.0

The flat-timing row of signoff/pending goes.

A fourth pass, reverted
-----------------------

8ec0b6b gave a partition clock pin whose leaf driver lies across the batch former a buffer of
its own in the south channel under it, at the top's routing stage ahead of global routing (the
tree stage would have been its place, but any edit of flow/cts.tcl rebuilds the slice: its
tree-stage database, built again from this run's placement with the same script and threads,
differed from the first pass's from byte 1,270,524 on). ``make signoff`` ran a fourth time on
this build at 8ec0b6b; both partitions' routing stages rebuilt byte for byte. The buffer
(clkbuf_cross, BUFx16f at (161.1, 6.5) um) took ``u_slice3/clk`` off the list, and the top's
detailed routing converged in 7 iterations (4,887 to 0) and its ECO reroute in 4 (297, 157,
157, 0). The top's sign-off then failed on two items, each under a picosecond over its limit:

* port skew at SS, 62.76 ps against 62.5 ps, at ``u_grant_port.grant_valid`` (49.3 ps in the
  third pass);
* slew at ``place1231/A``, 0.3205 ns against 0.32 ns, on a net from the channel between the
  western slices to the south channel with 226.5 um of wire for about 120 um between its pins.

Its setup was +20.4 ps and hold +10.0 ps. The session ended before either miss could be
studied, so 8ec0b6b was reverted and the third pass stands as run 12's result; the build folder
holds the fourth pass's databases.

What was not run
----------------

The whole sequence at 1ce17f5 has not run from an empty build folder: the partitions and the
top up to its tree stage come from the first pass at ab5a2ff, whose databases the later commits
leave unchanged, the top's placement from a separate make at the same thread count, and the
top's routing and detailed routing from the second pass. The hand-off was not run.
