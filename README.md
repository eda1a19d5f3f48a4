# Snipefish-MCS

Snipefish-MCS is the bank-aware reorder front end of one DDR5 subchannel. It takes 56-bit
transaction descriptors from the controller back end against credits, hashes each to a rank,
bank group and bank, holds them in per-bank read and write queues, and grants one transaction a
cycle in an order that favours open rows, rotates bank groups and limits read/write turnarounds.
The back end echoes every DRAM command it issues, so the open-row table and the bank timers
follow the DRAM. The block is built in ASAP7 at 800 MHz as a top level (`snipefish`) with two
hardened partitions: the queue slice (`queue_slice`, placed four times) and the batch former
(`batch_former`).

![Routed top level: slices left and right of the batch former, top logic in the channels](doc/images/snipefish_final.png)

The design is **not signed off**. Run 8 (runs/008_single_crossing.rst) built every level from a
clean checkout and ran `make signoff` on it. Both partitions end **SIGNOFF PASS**: the slice's
scan enable slew, open in run 7, passes with a slew margin at the routing stage. Flat timing
across both levels now **passes at SS and FF** (setup +10.1 ps at SS, hold +8.1 ps at FF). The
top's run in `make signoff` ended SIGNOFF FAIL on two items, and repeated with them as rows of
signoff/pending it ends SIGNOFF OPEN: one short on M6 at a slice's edge, which the router and
the ECO stage's reroute both left, and port skew of 75.1 ps against 62.5 ps on the intake's
`input_source` registers. Its timing, slew, DRC and LVS pass.
This checkout is release 1.2 of the block (doc/release_notes.rst).

## Targets and results

The figures come from run 8 (runs/008_single_crossing.rst): every level built from a clean
checkout, then `RECORD=1 make signoff THREADS=4 TOP_THREADS=7` at commit b4ad080.

| Target | Specification | Measured (run 8) | Status |
|---|---|---|---|
| clk setup at SS | 800 MHz, 0.63 V, 100 C | slice +10.1 ps, batch former +30.4 ps, top +21.0 ps; flat +10.1 ps | met |
| Hold at FF | met in func and shift | slice +8.1 ps, batch former +8.4 ps, top +10.6 ps, in func and shift; flat +8.1 ps | met |
| Scan shift | every chain | every chain of every level shifts on the final netlists (2, 2 and 11 chains) | met |
| Throughput | one column access every 2 cycles | `column_interval_cycles` 2.000, and 2.000 on a rank in REFsb | met |
| Latency into empty queues | at most 9 cycles | `empty_latency_cycles` 8 | met |
| Cells | slice 21,000, batch former 20,000, top 9,000 (about 113,000) | 27,706, 8,075 and 7,689 logic cells in sign-off's count, 126,588 in all with the four slices; 32,064, 10,926 and 10,005 placed | block 12% over the estimate, each level within its locked ceiling |
| Utilization | 54% slices, 50% batch former, -2 to +8 points | 61.8% slice (final), 61.6% batch former (final) | slice met, batch former 3.6 points over the window |
| Outline | about twice as wide as tall, fixed at RTL freeze | 318.816 x 167.184 um (1.91), 53,301 um² | met |
| Channels | at most 12 um | 11.664 um between partitions and at the west edge, 9.936 um between the slices of a side | met |
| SLVT share | at most 25% of cells | slice 0, batch former 0, top 3 of 10,005 cells | met |
| Static IR drop | 2% per rail (0.6% partitions, 1.4% top) | slice 0.25%, batch former 0.26%, top 0.67% | met |
| Power | no limit | slice 14.50 mW, batch former 3.40 mW, block 65.11 mW at the top, an estimate on the partitions' Liberty views and the SRAM's typical model, all on the workload run at TT | measured |
| Port skew | within 62.5 ps of the mean | slice 29.5 ps, batch former 15.3 ps, top 75.1 ps at SS (11 of 177 port registers) | partitions met, top missed |
| Clock and data slew | 60 ps at clock pins (TT), 0.32 ns | no pin over either limit at any level (top clock pins at most 56.2 ps) | met |
| Routing, DRC, LVS | clean | partitions: no router violation, routing, DRC and LVS clean; top: one short on M6 at u_slice0's edge, DRC and LVS pass | top missed |
| Crossings at the top | at most 200 nets across the batch former (plan, Channels) | 149 (placed top) | met |
| Coverage | 90% lines and branches | 100% and 100% (slice, batch former), 99.8% and 99.3% (top) | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (slice), 30 of 30 and 19 of 20 (batch former), 29 of 30 and 20 of 20 (top) | met |
| Sign-off | SIGNOFF PASS at every level, flat timing at both corners | queue_slice and batch_former SIGNOFF PASS, snipefish SIGNOFF OPEN (routing, clocks; FAIL in `make signoff` before the rows); flat timing passes at SS and FF | open |

Open items stand in signoff/pending with their figures and causes. The top's short is pin
access at a slice's edge: the net leaves the slice's `scan_out[0]` pin on M4 and the router
keeps an M6 shape 43 nm inside the slice's obstruction, where this run's far-side buffers crowd
the vertical channel. The port skew comes from the intake's `input_source` registers, whose
leaf arrives 75 ps before the mean on sign-off's extraction. The tree stage's balance, which
works on placement parasitics, found that leaf within its 25 ps. The routed tree differs from
that estimate, so the balance wants repeating on extracted parasitics. The batch former's final utilization (61.6% against 50% and 8 points of window)
comes from hold cells at its ports. `make handoff RUN=8` built every hand-off file
(handoff/manifest.tsv), and its read, GDS and pin checks pass. The Liberty views now carry the
derates in their setup and hold arcs, and every input group reads within 10 ps of sign-off, but
the output hold groups read up to 29.5 ps optimistic, since a model holds one clock-to-output
delay and the early derate of the level above is applied to the late value
(handoff/checks.txt).

## Layout

```
make gds-snipefish THREADS=4       # both partitions, their early views, then the top, to GDS
make views-queue_slice             # a partition's hand-off views (LEF, Liberty at SS, FF, TT)
make final-queue_slice             # one level; stages: synth floorplan macros pins pdn scan
                                   #   place cts route detail eco final, then gds
make signoff THREADS=4 TOP_THREADS=7
                                   # every level built and run whole in both modes, then own checks
make eco-queue_slice               # timing repair on the routed database (flow/eco.tcl)
make handoff RUN=8                 # hand-off views of every level from the last run (build/handoff)
make check-pins                    # the top's pins against constraints/snipefish.pins
make flat                          # flat timing from the three sign-off folders
scripts/rebudget.py build/flat 6   # the partitions' rebudget set and sign-off port limits from that flat timing
make model                         # the two Murphi protocol models (outside CI)
make cases                         # regenerate tests/cases from the reference model
make ci                            # what CI runs
```

`build/` holds every checkpoint (`build/<level>/1_synth.v`, `2_floorplan.odb` ... `9_route.odb`,
`10_detail.odb`, `final.odb`, `final.gds`, `final.spef`, `final.v`). A stage is redone when the
content of its inputs changes. The top is built on early partition views written after the
partitions' global routing (`build/<partition>/<partition>.lef`, `.slow.lib`, `.fast.lib`);
sign-off times it with the hand-off views in `build/<partition>/views/`, written from the final
database and its SPEF, one corner a session. `make signoff` must run with the default `build/`,
since the sign-off configurations name it. Detailed routing repeats exactly only at the same
thread count: runs 6 to 8 built the slice at 8 threads, the batch former at 4 and the top at 7.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench, scan shift testbench, SRAM and clock-gate simulation models |
| model/ | reference model and the generator of tests/cases |
| murphi/ | protocol models of the queue and pick pipeline |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the GDS merge |
| signoff/, designs/ | sign-off configuration by level |
| scripts/ | the project's own checks and the sign-off driver |
| doc/ | specification (plan.rst), interface, design review, protocol models, layout pictures |
| runs/ | run table and run records |
| handoff/ | manifest, check verdicts and flat timing summary of the last hand-off (written by scripts/handoff.sh) |

## Required tools

- `signoff` (1.6d) is the project's sign-off; only `SIGNOFF PASS` counts. Open items stand in
  signoff/pending.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
  rumur (Debian package, for `make model`), and the ASAP7 platform of OpenROAD-flow-scripts
  in `$FLOW_HOME`.

## Own checks

These cover what `signoff` does not judge. Each was run once on a damaged input and failed.

| Check | What it holds | Seen to fail on |
|---|---|---|
| scripts/xcheck.sh | no control output unknown after reset (Icarus, four-state) | an X forced on `credit_return` |
| scripts/check_floorplan.tcl | utilization against 54% and 50% (-2 to +8 points), SLVT at most 25% of cells, top channels at most 12 um, pin sides and order against the plan, halos, macro orientation, scan chains, layers; placed or final database | scripts/check_floorplan_bad.tcl: a bus with two bits swapped, 3 cells in 10 turned to SLVT, a slice moved 3 um (run in CI) |
| scripts/scan_shift.sh | a random pattern through every scan chain of a level's netlist, with the length and inversion of each chain (Verilator) | a slice netlist with one chain link cut (`SCAN_SHIFT_CUT=1`) |
| scripts/flat_timing.sh | setup at SS and hold at FF across both levels (sta, every instance's SPEF by `-path`), per-instance port slack, every loaded net annotated | a missing slice SPEF; a slice SPEF with three nets cut out |
| flow/place.tcl, flow/repair.tcl | no unconstrained endpoint, SLVT at most 25% of cells after every repair | credit output delays removed; a database with every third cell swapped to SLVT |
| flow/pdn.tcl, flow/macros.tcl | no unconnected supply, legal macros | a buffer without supply; a macro outside the core |
| flow/crossings.tcl | at most 200 of the top's nets cross the batch former, counted by interface on the placed top | run 3's placement (490), an unfenced placement of the new top (283), and run 8's first placement with the placer's repair trees across the batch former (262) |
| scripts/check_pins.tcl | the top's pins in the database match constraints/snipefish.pins by edge, order, layer and position | scripts/check_pins_bad.tcl: two descriptor bits swapped, reg_clk one track north, grant_valid on M3, cfg_ack left out of the file |
| scripts/check_handoff_*.tcl, .py | hand-off views read with the top netlist, Liberty port timing against sign-off's port slack, GDS merged with every cell | scripts/check_handoff_bad.sh: a LEF pin dropped, a Liberty pin dropped, a GDS cell emptied |

## Tests

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on the top level, the flow of
`queue_slice` through placement, `signoff run --early` on every level, the floorplan and scan
target check with its bad-input run, and the four-state check. Routing, GDS and the whole
sign-off runs take hours and are not part of CI.
