Run 8: slew margins, derated views and one crossing per bus bit
================================================================

Run 8 builds every level again from a clean clone, with ``build/`` linked to an empty folder
under /var/cache, on the fixes committed after run 7 and those found on the way. The partitions
were built by their make targets, the slice at 8 threads and the batch former at 4, and the top
was placed at 3 threads on their early views while they were in detailed routing. Three faults
of the top's flow came up after that (below). Each was fixed by a commit that changed only the
top's branch of a stage script, and each time the partitions' stage was run again at its own
thread count, which gave byte-identical databases, so nothing of theirs was rebuilt. ``RECORD=1
make signoff THREADS=4 TOP_THREADS=7`` then built the top from placement at 7 threads.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in run 7
   * - The routing stage repairs slew 10% inside the limit
     - Six scan enable pins of the slice at 0.324 ns at FF after detailed routing, within the
       limit on global routing's parasitics; the top's place1321/A at 0.3235 ns
   * - A register more than 40 um from its leaf driver gets a clock buffer beside it
     - The grant port's ``grant_valid`` register stood 80.7 um from its BUFx8 leaf, with
       79.5 ps of clock slew at TT against 60 ps
   * - The tree stage balances only leaf nets of registers (51dd852)
     - Top port skew 112.5 ps from six buffers ahead of a clock gate
   * - The top's constraints hold 320 ps on every pin, partition pins included (51dd852)
     - Flat setup -87.5 ps at SS, with 1.94 ns of slew at a slice's ``config_data`` pin
   * - Timing views carry the constraints' derates
     - Views up to 54.5 ps more optimistic than sign-off at the ports, since
       ``write_timing_model`` sets the derates aside
   * - At the top, each net with loads on both sides of the batch former gets a buffer for the
       far side before global placement (one a side where its driver stands under it)
     - (new in this run, below)
   * - At the top, the routing stage repairs again after legalization, up to three rounds
     - (new in this run, below)

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Violations after each iteration
     - Time
   * - queue_slice
     - 15,007, 2,612, 2,236, 81, 3, 3, 0
     - 51 min at 8 threads
   * - batch_former
     - 6,762, 1,824, 1,559, 74, 27, 10, 9, 9, 0
     - 29 min at 4 threads

The slice's routing stage now buffers to 288 ps, and its ECO stage found no slew miss on its
own extraction, where run 7 had six. Both ECO stages kept the routing::

    queue_slice extracted: setup 10.1 ps, hold 8.1 ps, 0 slew and 0 capacitance misses
    batch_former extracted: setup -21.2 ps, hold 8.5 ps, 1 slew and 0 capacitance misses
    batch_former vt_swap: setup 30.4 ps, hold 8.5 ps, 0 slew and 0 capacitance misses

The slice's setup slack fell from +20.3 to +10.1 ps, which is the margin that repair at global
routing leaves once detailed routing has taken its share (setup +20.1 ps after the routing
stage). Hold repair at the slice's clock tree inserted 764 cells (571 in run 7), and the slice
ends at the same 61.8% utilization. The batch former is as in run 7, with 763 hold cells and 61.6%.

Both partitions' sign-off runs in ``make signoff`` end SIGNOFF PASS. The slice's first run on
this build (started by the first ``make signoff``, below) failed only on its pending row for the
scan enable slew, under which nothing failed any more, and passed once the row was removed.

Faults of the top's flow
------------------------

**Crossings.** The first placement of the top on the early views counted 262 nets across the
batch former against the limit of 200, and the crossings report stopped the build. Every bit of
the configuration, echo and enqueue buses now crossed twice. The batch former is 20.7 um wide,
so a west slice's pin stands nearer the east slice's pin across from it than the slice above,
and the placer's repair, which now buffers the slices' pins to 320 ps, built one tree for each
such pair::

    NET net1441
       far_side_1   A                in  181.6  125.7
       u_slice2     config_data[28]  in  139.0  125.4
       place1443    Y               OUT  140.5   76.3

A buffer for the far loads, inserted after global placement, did not help (still 262), since
the trees were already built. Leaving the placer's repair buffers virtual brought the count to
175, but that placement did not route: global routing still overflowed after 172 extra
iterations with fourteen clock nets' rules dropped, and was stopped. Two rounds of it on the
same database left 921 units of overflow on gcells that have capacity, most of it in the south
channel between 80 and 120 um, against 127 for run 7's placement. With the placer's buffers
virtual, the repair after placement inserted 601 buffers that the placer never spread, which is
the likely cause.
The fix that stands puts the far-side buffer in before global placement, held beside the batch
former's edge while the placer runs, and takes the sides only from partition pins and fences.
An earlier version that also trusted the scan stage's rough placement of free cells counted 314
crossings, since it pulled nets of the intake across. The placed top then counted 149 crossings,
one for each bus bit, with setup +76.1 ps after placement and 89 units of overflow on gcells
with capacity after two rounds of global routing (7a7ed11).

**Legalization at the routing stage.** The top's routing stage repaired setup from -453.5 to
+20.6 ps on global routing's parasitics, and legalizing those cells with the incremental routing
after it took setup to -238.3 ps. The worst path ran from a slice's ``credit_queue`` pin through
one BUFx6f into ten gates of the intake 125 um away::

    536.9  778.3 ^ u_slice1/credit_queue[3] (queue_slice)
     48.0  826.2 ^ place1650/Y (BUFx6f_ASAP7_75t_R)
    775.8 1602.0 v _12180_/Y (NOR2x1_ASAP7_75t_R)
                  -238.3   slack (VIOLATED)

The build was stopped in detailed routing. The stage now repairs again after legalization at the
top, up to three rounds. The first try stopped in the first round's hold repair on a clock net
(GRT-0183, heap underflow in maze routing), so the clock nets' non-default rules are off for the
rounds and back on for detailed routing (38282fa). In the run::

    legalized        -238.3 ps   hold  -0.3 ps
    setup_round1      +20.1 ps   hold -23.7 ps
    legalized_round1  -36.3 ps   hold  +8.7 ps
    legalized_round2  +20.3 ps   hold +10.0 ps

The top
-------

The top was placed at 7 threads with 149 nets across the batch former and 160 far-side
buffers. The tree stage gave one register a clock buffer of its own, the grant port's
``grant_valid`` again, and the port balance two buffers::

    far clock sinks: 1 on clknet_leaf_28_clk_regs beside (263.5, 2.0) take clkbuf_far_0
    tree            -71.7 ps   hold -139.8 ps
    legalized       +30.2 ps   hold   +9.4 ps

Global routing converged after about 120 extra iterations with no overflow (run 7 needed about
100). Detailed routing took 1 h 26 min at 7 threads, against 41 min in run 7, and stopped after
53 iterations on one short::

    6,953, 1,120, 1,029, 89, 14, 14, 2, 2, ... 1 (53 iterations)
    violation type: Short
        srcs: inst:u_slice0 net:net380
        bbox = (139.0610, 44.0320) - (139.1040, 44.0640) on Layer M6

The net runs from ``u_slice0``'s ``scan_out[0]`` pin, on M4 at the slice's east edge, up the
vertical channel to a buffer in the channel between the west slices, and the router keeps an M6
shape 43 nm inside the slice's obstruction. The ECO stage now reroutes the nets of the router's
markers (b4ad080). On extraction it found setup -4.7 ps, hold -12.5 ps and six slew misses,
repaired them and rerouted 9 nets in its second session. That converged to setup +21.0 ps and
hold +10.6 ps on the flow's extraction, but left the same short 9.5 um further north::

    89, 2, 2, ... 1 (49 iterations)
    bbox = (139.0610, 53.5040) - (139.1040, 53.5360) on Layer M6

The short belongs to the pin access at the slice's edge, where this run's far-side buffers
crowd the west vertical channel. It is not fixed in this run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port skew at SS
     - Power (TT, workload)
     - IR drop
   * - queue_slice
     - SIGNOFF PASS, 27 checks
     - +10.1 ps
     - +8.1 ps
     - 29.5 ps
     - 14.50 mW
     - 0.25%
   * - batch_former
     - SIGNOFF PASS, 26 checks
     - +30.4 ps
     - +8.4 ps
     - 15.3 ps
     - 3.40 mW
     - 0.26%
   * - snipefish
     - SIGNOFF OPEN, 27 passed (FAIL before the two rows)
     - +21.0 ps
     - +10.6 ps
     - 75.1 ps
     - 65.11 mW (block, estimate)
     - 0.67%

The top's slew and clock slew pass (the grant port's clock pin at 56.2 ps at worst, against 60
ps), and so do its DRC, LVS and the levels check on both partitions' PASS. Its run fails on two
items that had no pending row, since the rows of run 7's misses were taken out for this build's
fixes::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.075105 ns (at most 0.0625), u_intake.input_source[20]$_DFFE_PP_/CLK at 0.4786, mean 0.5537; 11 of 177 port registers over
    FAIL  routing      5 of 6 items passed
            fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_slice0 and net380 at 139.083 53.520 um

Both now stand in signoff/pending with their causes. The top's run, repeated with nothing else
changed, then ends::

    SIGNOFF OPEN snipefish (not signed off): 27 passed; open: routing, clocks

The port skew is run 6's case again: the ``input_source`` registers arrive early. Their leaf is
driven by a BUFx16f of the gated branch, so the balance could have moved it, but on placement
parasitics it found that leaf within its 25 ps. Its own mean over 862 port registers (623.8 ps
at slow) is not the cause: run again on this run's placed top with the mean over all 1,494
registers of ``clk``, the tree stage read 615.3 ps and moved the same two leaves. The gap lies
between the tree stage's estimate and the routed tree, so the balance wants repeating on
extracted parasitics, in the ECO stage.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_floorplan.tcl
     - slice and top pass; batch former misses utilization, 61.6% against 50% (-2 to +8)
   * - scripts/scan_shift.sh
     - every chain shifts clean at every level
   * - scripts/flat_timing.sh
     - FLAT PASS at SS (setup +10.1 ps, hold +22.6 ps) and at FF (setup +312.6 ps, hold
       +8.1 ps)

Flat setup now passes at SS, where run 7 missed by 87.5 ps, since the top's repair holds the
slices' pins to 320 ps. The worst
port slack of each instance in flat timing (ps)::

    ports (ps)   in setup  out setup    in hold   out hold   (SS)
    u_slice0        288.7      238.4      153.5      129.4
    u_slice1        326.1      162.3      203.7      115.9
    u_slice2        301.4      271.6      162.7      141.4
    u_slice3        192.4       65.9      182.2      160.2
    u_batch         423.9      109.0       89.9      119.1
    ports (ps)   in setup  out setup    in hold   out hold   (FF)
    u_slice0        718.1      462.3       69.3       52.5
    u_slice1        735.6      396.5      103.6       46.7
    u_slice2        716.4      437.5       35.9       83.2
    u_slice3        641.6      312.6       34.6      103.1
    u_batch         775.6      383.1       35.2       34.6

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - Router violations
     - Detailed routing
   * - queue_slice
     - 32,064
     - 61.8%
     - 0
     - 51 min at 8 threads
   * - batch_former
     - 10,926
     - 61.6%
     - 0
     - 29 min at 4 threads
   * - snipefish
     - 10,005
     - 79.2%
     - 1
     - 86 min at 7 threads, and 49 iterations of the ECO stage's reroute

What was not run
----------------

Four ``make signoff`` runs were started on this build. The first (at f38b3db)
passed the batch former and failed the slice only on its stale row, whose removal (fc57a64)
was followed by a slice run on its own that passed. Its top build was stopped in global
routing. The second (7a7ed11) was stopped in the top's detailed routing after the legalization
fault, and the third (38282fa) after the top's detailed routing had written its database, once
the short was seen. The fourth (b4ad080) ran to the end, and its figures are the ones above. The
first rebuilt the partitions' views, whose script had changed, and each rebuilt the top from
the stage that had changed. The partitions' sign-off runs repeated on unchanged databases. The
placements tried for the crossings, and the routing-stage rounds, ran in scratch folders on this
build's databases first.

Hand-off
--------

``make handoff RUN=8`` ran after ``make signoff`` in the same checkout and built all 49 files.
The read, GDS and pin checks pass. With the derates folded into the views' setup and hold arcs,
every input group of every level reads within 10 ps of sign-off, and the timing check's misses
fall from 10, 9 and 9 (SS, FF, TT) to 4, 3 and 3, all on output groups::

    MISS SS: batch_former output hold: 142 of 142 ports beyond 10 ps, worst force_bank[3] at +29.5 ps
    MISS SS: snipefish output setup: 2 of 100 ports beyond 10 ps, worst credit_return at +11.5 ps
    HANDOFF INCOMPLETE: 0 files missing, 1 steps or checks failed

A model holds one clock-to-output delay, the late one, and the level above derates it early,
which still lies above the early arrival that sign-off times. The manifest names the build's
commit with "+changes", which is runs/signoff.csv as the recorded runs renewed it.
