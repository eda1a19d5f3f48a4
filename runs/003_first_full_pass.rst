Run 3: first full pass to GDS
=============================

Flow of commit 9065275 and after on the RTL of commit 0ee192d, in the main build folder. Both
partitions and the top ran clock tree synthesis, timing repair at SS and FF on propagated
clocks, global routing with repair, detailed routing, fill, extraction and GDS. Stages ran at
4 threads, detailed routing of the batch former and the top at 5. The stages ran one make
target at a time rather than as one ``make signoff``. Where a shared script changed only in
what the top reads (its routing layer settings, the report procedures), the partitions'
checkpoints were kept and their input stamps renewed by hand; a clean build reruns them.

Clock tree and hold
-------------------

The tree builder met setup at every level after repair. Hold repair is the larger job. Every
partition input has a -min delay of 0 at the registers' mean clock arrival (the budget's
lower bound), and the SRAM pins need about 50 ps at every corner, so the slice took 1,900 hold
buffers and the batch former 1,330. From ``8_cts.report``::

    queue_slice   tree          -63.4     -168.4    -45.3  30994      0
                  legalized      13.4        0.0      6.2  32890      0
    batch_former  tree           10.0        0.0    -36.6  17183      0
                  legalized      28.4        0.0      7.5  18516      0

The batch former's registers arrive within 17 ps of each other at SS (241.6 to 258.8 ps) and
the slice's within 34 ps of their mean.

A first trial of the top on the views written from placement failed badly. Those views carry
the unbuffered clock net of the placed partition as a 5.95 ns clock-tree path, so the tree
builder chained 300 delay buffers (6.2 ns) into the top's register tree to balance them and
setup failed by 5.3 ns. The top is now built on early views written after the partitions'
global routing, whose clock-tree paths are 197 to 341 ps.

Batch former congestion
-----------------------

With the platform's 25% derate on every layer, global routing of the batch former stopped with
11,268 overflow in 4,349 gcells, all but one of them vertical, between 60 and 130 um above the
south edge, which is where the age matrix sits (most listed nets are ``u_age.older``). M4 and
M6 were under 40% used. The block is 33 um wide and 153 um tall, so the matrix's row and column
reductions run north to south.

Letting the placer see the derate (``set_global_routing_layer_adjustment`` ahead of
``global_placement``) made it worse, 13,604 overflow over a taller band. Full capacity on M3
and M5, with 15% on the other layers, routed with no overflow, M3 at 64% and M5 at 47%. That
is the setting in flow/route.tcl. The detailed router then found some 23,000 violations after
its first pass and took about 50 minutes an iteration at 4 threads, so the batch former's
detailed routing is capped at five iterations for this pass.

Top crossing demand
-------------------

The top's global routing overflowed by 19,143 at the 25% derate, nearly all of it horizontal
over the batch former, whose abstract blocks M1 to M6. Counting nets with pins on both sides
gave 502 that cross the batch former, against the plan's estimate of about 360, and the south
channel is the only horizontal path under it. A north channel of 9.9 um (a trial floorplan,
not kept) still overflowed after 50 iterations, as did full capacity on M4, M6 and M7 alone.
Full capacity on every layer routed with no overflow after 14 iterations in 3 minutes, every
layer under 16% used over the die, and the top keeps that setting.

.. list-table::
   :header-rows: 1

   * - Trial (global routing)
     - Overflow
   * - batch former, 25% on all layers
     - 11,268
   * - batch former, derate seen by the placer
     - 13,604
   * - batch former, M3 and M5 at 0, others 15%
     - 0
   * - top, 25% on all layers
     - 19,143 (3 iterations)
   * - top with a north channel, 25%
     - still overflowing at 50 iterations
   * - top, M4, M6, M7 at 0
     - still overflowing at 50 iterations
   * - top, 0 on all layers
     - 0

Detailed routing
----------------

Detailed routing is where this pass ran out of time. The first iteration took 45 minutes at
the top, 27 at the batch former and about 70 at the slice (5 threads), and left thousands of
violations at every level, so the router stops after its third iteration (``-droute_end_iter
2``) and the rest is counted. From each level's log (``Number of violations`` after each
iteration)::

    snipefish     7911  3289  2606
    batch_former 23257 13643 14289
    queue_slice  15503  2628  1927

Timing after routing
--------------------

Setup held at global routing on every level (+22.2 ps slice, +25.0 ps batch former, +4.7 ps
top) and was lost in detailed routing and extraction. The slice misses by 7.7 and 1.6 ps on
two ``cand`` outputs only (TNS -9.3 ps, hold +1.1 ps), which an ECO on the routed database can
take. In the batch former the worst path runs
from ``write_eligible_q[9]`` into the pick loop's grant register (-70.4 ps at SS, 49
endpoints), where the detours around unresolved violations over the age matrix add wire.

At the top, hold fell from +9.9 ps to -72.3 ps at FF. The cause is the clock tree, not the
data paths: the leaf buffer ``clkbuf_leaf_28_clk_regs`` in the south channel takes 220 ps at
FF after detailed routing, against 87 ps for its neighbour, because its net was routed around
the crowded channel. The top's setup misses (-102.8 ps, the intake's held hash into its own
owed counts and enqueue valids) start on the same leaves. Routing the top at full capacity let
global routing close, but left the channel's clock nets to detour; the next pass keeps a derate
on the top's lower layers where its cells sit, or routes the clock nets first.

Report excerpts
---------------

Worst setup paths after extraction, from each level's ``final.report`` (slack in ps)::

    batch_former
       -70.4  write_eligible_q[9]$_DFF_P_/QN  (batch_former)  ->  u_pick.grant_data[21]$_DFF_P_/D  (pick_loop)
       -59.8  write_eligible_q[9]$_DFF_P_/QN  (batch_former)  ->  u_pick.grant_data[40]$_DFF_P_/D  (pick_loop)
       -54.8  write_eligible_q[9]$_DFF_P_/QN  (batch_former)  ->  u_pick.grant_data[45]$_DFF_P_/D  (pick_loop)
       -50.8  write_eligible_q[9]$_DFF_P_/QN  (batch_former)  ->  u_pick.grant_data[8]$_DFF_P_/D  (pick_loop)
       -46.8  write_eligible_q[9]$_DFF_P_/QN  (batch_former)  ->  u_pick.grant_data[33]$_DFF_P_/D  (pick_loop)
    snipefish
      -102.8  u_intake.held_hash[0]$_DFFE_PP_/QN  (intake)  ->  _14352_/ENA  (snipefish)
      -100.6  u_intake.held_hash[0]$_DFFE_PP_/QN  (intake)  ->  u_intake.owed[2]$_SDFFE_PN0P_/D  (intake)
       -75.9  u_intake.held_hash[0]$_DFFE_PP_/QN  (intake)  ->  u_intake.owed[1]$_SDFFE_PN0P_/D  (intake)
       -75.3  u_intake.held_hash[0]$_DFFE_PP_/QN  (intake)  ->  u_intake.credit_return$_SDFF_PN0_/D  (intake)
       -71.0  u_intake.send_queue[1]$_DFFE_PP_/QN  (intake)  ->  u_intake.count[338]$_SDFF_PN0_/D  (intake)

The batch former's whole sign-off run (``build/signoff/batch_former/report.json``)::

    fail shorts: 234 shorts: VDD to VSS to _00203_ to _00266_, cand[359] to net3523 to net4425, cand[372] to net1493, _01005_ to cand[461] to net2
    fail setup/func/SS: -0.070399 ns (at least 0), write_eligible_q[9]$_DFF_P_/QN to u_pick.grant_data[21]$_DFF_P_/D; 49 of 7002 endpoints miss, b
    fail hold/shift/FF: -0.006097 ns (at least 0), scan_en to echo_target_q[5]$_DFF_P_/SE; 5 of 10503 endpoints miss, by 0.02038 ns in all [open: 
    fail rule/V1.M2.EN.2: 6824 of 'enclosure of V1 by M2 on one side : 5nm' at (15.42, 104.14) in batch_former, (15.53, 104.61) in batch_former, (
    SIGNOFF FAIL batch_former (not signed off): 8 passed; failed: mutants, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, corners, pa

Of the checks that the batch former's run lists as failed, fourteen failed only because
signoff/pending still held rows from before routing, under which nothing failed: equivalence,
the RTL comparison, crossings, placement, macros, grid, antenna, power (4.53 mW on the
workload), IR drop (0.24%), corners, parasitics, clocks (port skew 20 ps, clock slew 27.5 ps),
rebuilt and record. The rows are now replaced by the real misses. The real misses are the
mutants (23 of 30 and 12 of 20), gate-level simulation, 28 unread inputs, routing, DRC and LVS
from the unfinished detailed routing, setup at SS, hold in shift mode and 38 slew misses.

The own checks on the batch former's final layout: scripts/check_floorplan.tcl misses on
utilization alone (60.6% against 50%), and scripts/scan_shift.sh shifts both chains of 1,750
flops on the final netlist.

The slice's whole sign-off run ends SIGNOFF FAIL on mutants (23 of 30, control 19 of 20),
routing, DRC and LVS from the capped routing (1,927 router violations, 83 shorts in the GDS),
-6.9 ps on two ``cand`` outputs at SS, -17.1 ps of shift-mode hold from ``scan_en`` and 40 slew
misses on the SRAM read clock gates (0.384 ns). Its gate-level runs pass, power is 13.98 mW on
the workload, IR drop 0.23%, port skew 34 ps and clock skew 50 ps. Like the batch former's, its
other failed checks failed only on stale pending rows.

Flat timing and own checks
--------------------------

``scripts/flat_timing.sh`` on the three sign-off folders, every net annotated::

    (ps)        setup WNS    setup TNS   hold WNS     hold TNS
    SS             -100.0      -2036.3      -65.3        -79.1
    FF              302.2          0.0      -72.3      -2922.5

    ports at FF   in hold   out hold
    u_slice0         33.3       11.8
    u_slice1          7.3       54.4
    u_slice2         34.8      -18.1
    u_slice3         17.4      -45.9
    u_batch          53.8       14.6

The flat figures follow the top's own: the intake's paths in the south channel for setup and the
detoured clock leaves for hold. Two slices miss hold on paths out of their ports into the top's
registers, which the top's sign-off, timed with the partitions' views, cannot show on its own.

``scripts/scan_shift.sh`` passes on every final netlist: two chains of 2,568 in the slice, two
of 1,750 in the batch former, and the top's eleven chains through the partitions (2,732 each
for chains 0 to 7, 1,914 and 1,906 through the batch former, 113 on ``reg_clk``).
``scripts/check_floorplan.tcl`` on the final databases misses on utilization alone (slice
62.8% against 54%, batch former 60.6% against 50%); the top passes (channels 9.936 and 11.664
um, pins in plan order, 0% SLVT at every level).

The top's whole sign-off run ends SIGNOFF FAIL: setup -100.0 ps at SS (19 endpoints), hold
-72.3 ps at FF (103 endpoints), port skew 142 ps against 62.5 ps and 229 slew misses at the
inputs of the detoured clock leaves, the capped routing (2,606 router violations, 80 GDS
shorts), the slice's one-pop assertion in every gate-level run, the ten partition ``scan_in``
pins that the flow restitches (equivalence and RTL comparison), two unread ``echo_data``
bits, the early slice abstract's obstructions against the hand-off LEF, and the levels check
on the partitions' failed runs. The outline goals pass (53,301 um², ratio 1.91), IR drop is
1.30% against 1.4%, mutants 30 of 30 and 20 of 20 at the top, and the top's own cells draw
8.76 mW on the workload.

Next pass
---------

The top's clock tree needs its leaves kept out of the crowded south channel (a derate on the
lower layers there, or clock nets routed first) before its data paths can be judged. The batch
former's age matrix does not route clean in its outline at ``AGE_WIDTH`` 64; ``AGE_WIDTH`` 32
or a wider batch former is the decision to take. Detailed routing then needs its full
iteration count, shift-mode hold from ``scan_en`` needs repair with the enable free, the
protocol assertions need a reset guard that rests on no register, and the surviving mutants of
both partitions need directed cases.
