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

The design is **not signed off**. Run 3 (runs/003_first_full_pass.rst) took every level through
clock tree, timing repair, global and detailed routing, fill, extraction and GDS. Detailed
routing stops after three iterations in this pass and leaves violations at every level. The
three levels have had their whole `signoff run` in both modes, each ending SIGNOFF FAIL, and
flat timing across both levels fails at both corners. Each miss stands in signoff/pending with its figure.

The RTL is frozen at commit 0ee192d, and the outline derived from it is 318.816 x 167.184 um
(doc/plan.rst, RTL freeze). An RTL change now needs a reason from a report, a review finding
or a failing test, written in its commit.

## Targets and results

Figures come from run 3: the flow of commits 9065275 to 3063ca1, each level's whole
sign-off run (SS and FF with extracted parasitics, 5% derates, propagated clocks) and
scripts/flat_timing.sh on the three sign-off folders.

| Target | Specification | Measured (run 3) | Status |
|---|---|---|---|
| clk setup at SS | 800 MHz, 0.63 V, 100 C | slice -6.9 ps (two outputs), batch former -70.4 ps, top -100.0 ps; flat -100.0 ps | missed after detailed routing (met at global routing) |
| Hold at FF | met | slice +0.4 ps and batch former +2.8 ps in func, -17.1 and -6.1 ps in shift (scan enable); top -72.3 ps; flat -72.3 ps | missed |
| Scan shift | every chain | all chains of every level shift on the final netlists (scripts/scan_shift.sh) | met |
| Throughput | one column access every 2 cycles | `column_interval_cycles` 2.0 | met (bench, workload run) |
| Latency into empty queues | at most 9 cycles | `empty_latency_cycles` 8 | met (bench) |
| Cells | slice 21,000, batch former 20,000, top 9,000 (about 113,000) | 32,943, 18,552 and 10,981 after repair | slice over the estimate |
| Utilization | 54% slices, 50% batch former | 62.8% and 60.6% after routing (54.0% and 49.5% at the floorplan) | both over the +8 point window |
| Outline | about twice as wide as tall, fixed at RTL freeze | 318.816 x 167.184 um (1.91), 53,301 um² | met |
| Channels | at most 12 um | 9.936 um, south channel 11.664 um | met |
| SLVT share | at most 25% of cells | 0% at every level | met |
| Static IR drop | 2% per rail (0.6% partitions, 1.4% top) | slice 0.23%, batch former 0.24%, top 1.30% | met |
| Power | no limit | slice 13.98 mW, batch former 4.53 mW, top 8.76 mW (own cells) on the workload | measured |
| Port skew | within 62.5 ps of the mean | slice 34 ps, batch former 20 ps, top 142 ps | top missed |
| Routing, DRC, LVS | clean | detailed-router violations: slice 1,927, batch former 14,289, top 2,606 | missed |
| Coverage | 90% lines and branches | 100% and 100% (partitions' runs) | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 76.7% and 95%, batch former 76.7% and 60%; top 93.3% and 100% (CI of commit bc8a558) | partitions missed |
| Sign-off | SIGNOFF PASS at every level, flat timing at both corners | SIGNOFF FAIL at every level; flat timing FAIL at SS and FF | open |

Open items stand in signoff/pending. Besides the layout work, they include findings DR-25 to
DR-30 of doc/design_review.rst, which have no RTL fix yet, and a gate-level simulation that
stops at the first clock edge on a protocol assertion whose reset guard starts random.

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
