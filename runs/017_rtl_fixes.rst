Run 17: readiness in refresh, the force of each rank and the register port's reset decision
=============================================================================================

Run 17 lays out the RTL with four fixes, from synthesis at every level, on a new machine (15
cores) whose earlier build folder was gone, so no ECO on run 16's databases was possible.

* The slice: a bank in tRFC or tRFCsb is not ready whatever grant is in flight, and the activate
  timer after RDA or WRA keeps the tRAS deadline of the ACT (c009ced).
* The register port decides whether to answer from a ``sync_bit`` stage of its copy of ``rst_n``
  (f01c754), and the register file keeps the read word through a reset of ``rst_n`` (4d0e49d).
* The batch former: one force request per rank, the first in the order served first, a waiting
  rank's credits kept for its forced head, and a stalled force that holds nothing (43d0f1f,
  776a341, 85ef94c).

Each fix has a directed case in the testbench that fails on run 16's RTL (bffa38c) and passes
now (doc/design_review.rst, DR-45 to DR-48). The register port's split decision needs gate
delays, so no RTL simulation shows it. Its cases check the window of two ``reg_clk`` edges at
the pins, and they pass on run 16's RTL too, which withholds every answer once ``rst_n`` has
fallen.

How it was built
----------------

The layout was built in one checkout with ``build/`` linked to an empty folder, by separate make
calls as the RTL landed. A stage's stamp is the content of its inputs, so a later call finds a
stage up to date when nothing it reads has changed. Synthesis reads every RTL file, but a level's
netlist does not change with another level's RTL, so each partition's later stages stayed up to
date.

* The slice was built at c009ced by ``make gds-queue_slice abstract-queue_slice views-queue_slice
  THREADS=8``, 17:04 to 18:51 UTC (detailed routing 17:20 to 18:40).
* The batch former's first build stopped in global routing, with overflow on M3 and M5 (below).
* The top's first floorplan stopped because the slice had grown (below), and the second build,
  with a narrower south channel, stopped in the routing stage on congestion.
* At b8b0739 the batch former was built by ``make abstract-batch_former gds-batch_former
  views-batch_former THREADS=4`` (20:37 to 21:09), and the top's stages up to placement by ``make
  place-snipefish THREADS=7`` beside it (20:45 to 20:50), from the partitions' early views.
* ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7`` then built the top from the clock tree stage
  and ran every sign-off and own check, from 21:09 to 23:30 UTC. It ended with 11 steps passed
  and one failed, the top's sign-off, and renewed runs/signoff.csv.

The slice's stages at 8 threads differ from earlier runs (4 threads in runs 12 to 16), so the
slice does not repeat run 16's routing.

The batch former's global routing
---------------------------------

The per-rank force gave a netlist 2.4% smaller than run 16's (8,497 against 8,702 cells out of
synthesis), so the batch former's outline came one grid step narrower, 20.304 um against 20.736
um. Its vertical demand comes from the slices' candidate buses, not from its area, and at 15% of
M3 and M5 held back global routing overflowed by up to three tracks in gcells of 23, in a band
between 90 and 100 um across the whole width (GRT-0116). flow/route.tcl now keeps 5% of M3 and
M5 back in the batch former (9ee88a8). The later change of the channel between the slices made
the batch former shorter and so wider again (20.736 x 154.224 um), and its global routing ended
with no overflow.

The top's floorplan
-------------------

The slice's larger netlist (31,404 cells out of synthesis against 30,430) gave an outline one
grid step taller, 129.168 x 72.576 um. Two slices, the 9.936 um channel between them and the
11.664 um south channel then left a north margin of 0.432 um under the fixed die height of
167.184 um, below the core margin of 1.08 um, and the top's floorplan stopped.

The first answer narrowed the south channel to 10.800 um (5f68f74). The top's intake fence then
filled to 0.73, hold repair in the routing stage worked on 575 endpoints, and the second repair
round stopped on congestion (GRT-0232). The south channel is the top's only west-to-east path,
so b8b0739 restores it and lets the channel between the slices give up the difference instead
(flow/column.tcl): 9.072 um for this slice. That channel holds no fence. The intake fence then
filled to 0.67.

Results
-------

Both partitions sign off in the call's runs (21:09 UTC onwards, at b8b0739).

.. list-table::
   :header-rows: 1

   * -
     - queue_slice
     - batch_former
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks
   * - Outline
     - 129.168 x 72.576 um (run 16: 72.144 um high)
     - 20.736 x 154.224 um (run 16: 155.088 um high)
   * - Cells out of synthesis, placed final; utilization
     - 31,404, 33,182; 60.9%
     - 8,525, 9,906; 56.9%
   * - Detailed routing, violations by iteration
     - 15,835, 2,780, 2,098, 62, 16, 3, 3, 0
     - 5,308, 1,096, 1,005, 37, 1, 0
   * - Setup at SS, hold at FF (sign-off)
     - +19.8 ps, +10.0 ps (estimates, SRAM paths on its typical model)
     - +20.4 ps, +5.8 ps
   * - Port skew at SS
     - 38.6 ps (run 16: 10.1 ps)
     - 45.6 ps (run 16: 12.9 ps)
   * - Power, IR drop
     - 13.83 mW, 0.53% (run 16: 0.24%)
     - 3.17 mW, 0.20%
   * - Coverage; mutants (control)
     - 100% of lines and branches; 29 of 30 (20 of 20)
     - 100% of lines and branches; 28 of 30 (19 of 20)

The batch former's ECO stage read -52.1 ps on extraction and ended at +20.4 ps after its
threshold-voltage swaps, 4 of them to SLVT. The slice's read +10.2 ps and ended at +20.1 ps.
Both stop at the 20 ps setup repair margin, as in run 16. The slice's IR drop doubled against run
16 (0.53% against 0.24%, limit 0.6%), and the cause was not read.

The surviving mutants are listed under What was not run.

The top
-------

The top's detailed routing converged in 8 iterations (5,613, 1,134, 940, 46, 13, 12, 12, 0). The
ECO stage read setup -7.2 ps, hold -13.8 ps and 8 slew misses on extraction, put 90 clock
buffers on early port register leaves, one repeater and 19 hold buffers in, and went through all
three rerouting rounds:

* round 1: a pin without an access point (``u_register_file.config_data[7]``/SI, DRT-1231) made
  the router start again with that net, and it stopped with 208 violations; setup -22.7 ps, hold
  +2.5 ps, 2 slew misses;
* round 2: 11 hold buffers, 185 nets rerouted to 0 violations; setup +25.6 ps, hold +8.4 ps, 2 slew
  misses;
* round 3: 2 nets rerouted to 0 violations; setup +24.8 ps, hold +9.8 ps, the same 2 slew misses.

The top's sign-off (23:17 UTC) ends **SIGNOFF FAIL** on three checks:

* electrical: ``clkbuf_leaf_2_clk/A`` and ``clkbuf_leaf_3_clk/A`` read 0.371 ns at SS against
  0.32 ns, in both modes and at every corner. Both hang on ``clknet_1_0_0_clk``, whose driver
  ``clkbuf_1_0_0_clk`` the tree builder placed in the channel between the west slices, at
  (62.5, 85.3) um, while these two leaf buffers stand in the south channel at (88.3, 6.2) and
  (90.8, 5.4) um, with a third leaf in the west channel at (9.7, 27.0) um. The ECO stage's
  repeater procedure leaves clock nets alone ("clknet_1_0_0_clk left to repair"), so the three
  rounds kept the misses.
* clocks: port skew 78.4 ps at SS against 62.5 ps. 39 of the 177 port registers of ``clk`` are
  over, the earliest ``u_grant_port.grant_data[21]`` at 0.564 ns against a mean of 0.642 ns.
* ir: 1.406% on VSS against 1.4% (9.84 mV), at ``delaybuf_9_clk`` in the south channel.

The other 26 checks of the top pass: slack (setup +24.8 ps at SS, hold +9.8 ps at FF), routing,
DRC, LVS, bench, coverage, gate-level simulation and mutants (29 of 30, control 19 of 20) among
them. The top has 10,502 cells placed (8,119 out of synthesis), 81.1% of its channels, and
62.16 mW for the block (estimate). The floorplan check passes at every level, with the channel
between the slices at 9.072 um. Every scan chain of every level shifts clean on the final
netlists. Flat timing passes: setup +15.4 ps at SS and hold +5.8 ps at FF (estimates, with the
SRAM paths on its typical model; run 16: +21.6 ps and +9.2 ps). Whether the three misses share a
cause was not read; the long clock net reaches from the channel between the west slices, which
run 17 narrowed to 9.072 um, to the south channel under the grant port's registers, which is
where the early port registers and the IR hot spot are.

What was not run
----------------

* The top does not sign off, so run 17 gives no sign-off of the whole block. No fix for the
  three misses was tried. A repeater on ``clknet_1_0_0_clk`` in the ECO stage, or a clock tree
  kept out of the channel between the slices, are the first candidates.
* No single ``make signoff`` built every level from synthesis: the partitions and the top's
  stages up to placement came from make calls of their own in the same checkout.
* The hand-off (``make handoff``) was not run on run 17's databases.
* The register port probe of DR-55 (a 1.0 ns delay added by hand on one copy of ``rst_n``) was
  not repeated on the fixed RTL, and no bench run shows that fault.
* DR-49 (a stalled force at a not-ready limit of 0 holding the other rank) has no directed case.
* Surviving mutants, with no better test written in this run: in the slice
  ``rtl/bank_timers.sv:68`` (a stuck bit of the precharge timer in the new RDA and WRA close
  sum, which ``auto_precharge_waits_for_tras`` allows for in its 12-cycle upper bound); in the
  batch former ``rtl/age_matrix.sv:126`` (two) and, in control, ``rtl/age_matrix.sv:131`` (the
  order enable's reset term, as in runs 15 and 16); at the top ``rtl/window_control.sv:65`` and,
  in control, ``rtl/bank_timers.sv:41`` (a bit of the activate timer's decrement).
* The slice's IR drop rise and both partitions' port skew rise were not read.
