# Snipefish-MCS

Snipefish-MCS is the bank-aware reorder front end of one DDR5 subchannel. It takes 56-bit
transaction descriptors from the controller back end against credits, hashes each to a rank,
bank group and bank, holds them in per-bank read and write queues, and grants one transaction a
cycle in an order that favours open rows, rotates bank groups and limits read/write turnarounds.
The back end echoes every DRAM command it issues, so the open-row table and the bank timers
follow the DRAM. The block is built in ASAP7 at 800 MHz as a top level (`snipefish`) with two
hardened partitions: the queue slice (`queue_slice`, placed four times) and the batch former
(`batch_former`).

![Placed top level: slices left and right of the batch former, top logic in the channels](doc/images/snipefish_place.png)

The design is **not signed off**. It has been taken through placement at every level; clock
tree, routing, GDS and a whole `signoff run` are the next work.

## Targets and results

Figures come from commit bc8a558. The bench, coverage and mutant figures are from `make ci` in
a clean clone (`signoff run --only lock,design,bench,coverage,mutants` on the top level), the
layout figures from run 2 (runs/002_placement_closed.rst: placement at SS with 5% derates,
38 ps of uncertainty and ideal clocks).

| Target | Specification | Measured | Status |
|---|---|---|---|
| clk | 800 MHz at SS, 0.63 V, 100 C | placed WNS +17.2 ps (slice), +24.8 (batch former), +63.3 (top) | met at placement; no clock tree or routing yet |
| Hold at SS and FF | met | not timed (ideal clocks) | not measured |
| reg_clk, scan shift | 100 MHz | crossings bounded at 1.25 ns in the SDC; early checks pass | not measured after routing |
| Throughput | one column access every 2 cycles | `column_interval_cycles` 2.0 | met (bench, workload run) |
| Latency into empty queues | at most 9 cycles | `empty_latency_cycles` 8 | met (bench, workload and latency runs) |
| Pick loop | one cycle | one cycle, placed | met at placement |
| Cells | slice 21,000, batch former 20,000, top 9,000 (about 113,000) | 29,660, 16,522 and 8,918 placed (154,080 in all) | slice over the estimate |
| Utilization | 54% slices, 50% batch former | 54.0% and 49.6% at the floorplan, 57.0% and 55.2% placed | met at the floorplan |
| Outline | about twice as wide as tall | 318.8 x 167.2 um (1.91) | met; fixed at RTL freeze |
| Channels | at most 12 um | 9.9 um, south channel 11.7 um | met in the floorplan |
| SLVT share | at most 25% of cells | 0% at every level | met at placement |
| Layers | partitions M1-M6, top M1-M7, M8/M9 power | set in the flow | not checked after routing |
| Static IR drop | 2% per rail (0.6% partitions, 1.4% top) | not measured | open |
| Coverage | 90% lines and branches | passes the coverage check | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% (20 of 20), `make ci` in a clean clone of commit bc8a558 | met |
| Sign-off | SIGNOFF PASS at every level, flat timing at both corners | not run | open |

Open items stand in signoff/pending. Besides the layout work, they include findings DR-25 to
DR-30 of doc/design_review.rst, which have no RTL fix yet: a force on a rank without a free
credit holds its own bank group through a refresh, the not-ready limit can hold a descriptor past
the latency bound while that rank's grants are outstanding, and the credit round trip during
REFsb needs a bound on the back end's echo delay.

## Layout

```
make gds-snipefish THREADS=4       # both partitions, their early views, then the top, to GDS
make views-queue_slice             # a partition's hand-off views (LEF, Liberty at SS, FF, TT)
make final-queue_slice             # one level; stages: synth floorplan macros pins pdn scan
                                   #   place cts route detail final, then gds
make signoff THREADS=4             # every level built and run whole in both modes, then own checks
make flat                          # flat timing from the three sign-off folders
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
since the sign-off configurations name it.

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

## Tests

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on the top level, the flow of
`queue_slice` through placement, `signoff run --early` on every level, the floorplan and scan
target check with its bad-input run, and the four-state check. Routing, GDS and the whole
sign-off runs take hours and are not part of CI.
