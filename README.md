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

**Both partitions end SIGNOFF PASS. The top ends SIGNOFF FAIL on one item, port skew on one
register: `u_grant_port.grant_valid` at 77.0 ps from the mean at SS against 62.5 ps. Flat
timing passes at both corners.** The top's miss stands in signoff/pending. Run 15
(runs/015_routing_slew_margin.rst) built every level from synthesis in one checkout with
`build/` linked to an empty folder, and its last `RECORD=1 make signoff THREADS=4 TOP_THREADS=7`
ran every sign-off run and own check at e55e02b, with every stage up to date. The run clears run
14's open items:

- The partitions' routing stage repairs slew 25% inside the limit (flow/route.tcl). The slice has
  no slew miss, and its pending row is gone.
- The hand-off gives every level an early timing model beside the late one (flow/early_model.tcl).
  Every port group of both partitions now reads within 10 ps of their sign-off runs at every
  corner; with the late models alone, output hold read up to 28.7 ps optimistic.

The top's miss: the tree stage gave `grant_valid`, which stands far from its leaf driver, a
buffer of its own, and that buffer's delay comes on top of the leaf's. This checkout is
release 1.4 of the block (doc/release_notes.rst).

## Targets and results

The figures come from run 15's last `RECORD=1 make signoff THREADS=4 TOP_THREADS=7` at e55e02b,
on the levels that the run built from synthesis in the same checkout at 79972ff
(runs/015_routing_slew_margin.rst).

| Target | Specification | Measured (run 15) | Status |
|---|---|---|---|
| clk setup at SS | 800 MHz, 0.63 V, 100 C | slice +21.6 ps, batch former +21.9 ps, top +21.6 ps; flat +21.6 ps | met |
| Hold at FF | met in func and shift | slice +5.5 ps, batch former +7.9 ps, top +10.0 ps, in func and shift; flat +9.2 ps | met |
| Scan shift | every chain | every chain of every level shifts on the final netlists (2, 2 and 11 chains) | met |
| Throughput | one column access every 2 cycles | `column_interval_cycles` 2.000, and 2.000 on a rank in REFsb | met |
| Latency into empty queues | at most 9 cycles | `empty_latency_cycles` 8 | met |
| Cells | slice 21,000, batch former 20,000, top 9,000 (about 113,000) | 30,430, 8,702 and 8,236 in sign-off's synth_cells figure; 31,541, 10,051 and 9,777 placed | each level within its locked ceiling |
| Utilization | 54% slices, 50% batch former, -2 to +8 points | 60.6% slice (final), 57.8% batch former (final) | met |
| Outline | about twice as wide as tall, fixed at RTL freeze | 318.816 x 167.184 um (1.91), 53,301 um² | met |
| Channels | at most 12 um | 11.664 um between partitions and at the west edge, 9.936 um between the slices of a side | met |
| SLVT share | at most 25% of cells | slice 0 of 31,541, batch former 0 of 10,051, top 3 of 9,777 cells | met |
| Static IR drop | 2% per rail (0.6% partitions, 1.4% top) | slice 0.24%, batch former 0.21%, top 0.82% | met |
| Power | no limit | slice 13.84 mW, batch former 3.11 mW, block 62.04 mW at the top, an estimate on the partitions' Liberty views and the SRAM's typical model, all on the workload run at TT | measured |
| Port skew | within 62.5 ps of the mean | slice 10.1 ps, batch former 12.9 ps, top 77.0 ps at SS and 65.0 ps at TT (`u_grant_port.grant_valid`), functional mode | top missed (signoff/pending) |
| Clock and data slew | 60 ps at clock pins (TT), 0.32 ns | every level passes both | met |
| Routing, DRC, LVS | clean | no router violation at any level; routing, DRC and LVS clean | met |
| Crossings at the top | at most 200 nets across the batch former (plan, Channels) | 152 (placed top) | met |
| Coverage | 90% lines and branches | slice and batch former 100% lines and branches, top 99.8% and 99.3% | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 100% and 100% in control, batch former 100% and 95%, top 96.7% and 100% | met |
| Sign-off | SIGNOFF PASS at every level, flat timing at both corners | queue_slice and batch_former SIGNOFF PASS; snipefish SIGNOFF FAIL on clocks (port skew) alone; flat timing passes at SS and FF (run 15) | top open (signoff/pending) |

Open items stand in signoff/pending with their figures and causes.

- **The top's port skew.** `u_grant_port.grant_valid` is clocked 77.0 ps after the mean of the
  177 port registers of `clk` at SS, and 65.0 ps at TT, against 62.5 ps (run 14: 55.9 ps). The
  tree stage gave it a buffer of its own, since it stands more than 40 um from its leaf driver,
  and that buffer and its wire take 66.4 ps behind the leaf driver. The ECO stage balanced only
  registers clocked early. Since run 15 the top's ECO stage moves such a register's own buffer
  one level up the tree (flow/top_eco.tcl).
  In a scratch build of run 15's top from its ECO stage, at 7 threads, this took `grant_valid` to 29.7 ps from the mean at SS, and the top's `signoff run` ended SIGNOFF PASS (30 checks) with setup +24.9 ps and hold +1.7 ps; flat timing passed (+21.6 ps at SS, +1.7 ps at FF). No whole `make signoff` has been made with it, so the figures above are run 15's.
- **Hand-off timing.** `make handoff RUN=15` built every file, and its read, reference, GDS, pin
  and flat timing checks pass. Its timing check passes at FF and misses 2 and 1 groups at SS and
  TT, all at the top. The top's `scan_out` hold reads up to 24.0 ps more pessimistic than the
  top's sign-off, which times a partition's early paths on its late view. The top's
  `credit_return` setup reads 11.7 ps optimistic, since the models are written with an ideal
  edge at the clock port.

## Layout

```
make gds-snipefish THREADS=4       # both partitions, their early views, then the top, to GDS
make views-queue_slice             # a partition's hand-off views (LEF, Liberty at SS, FF, TT)
make final-queue_slice             # one level; stages: synth floorplan macros pins pdn scan
                                   #   place cts route detail eco final, then gds
make signoff THREADS=4 TOP_THREADS=7
                                   # every level built and run whole in both modes, then own checks
make eco-queue_slice               # timing repair on the routed database (flow/eco.tcl)
make handoff RUN=15                # hand-off views of every level from the last run (build/handoff)
make check-pins                    # the top's pins against constraints/snipefish.pins
make flat                          # flat timing from the three sign-off folders
scripts/rebudget.py build/flat 6   # the partitions' rebudget set and sign-off port limits from that flat timing
scripts/rebudget.py build/flat 11 rst_n  # one group of it from a later flat timing, the rest kept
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
thread count: runs 6 to 10 built the slice at 8 threads, the batch former at 4 and the top at 7;
runs 12, 13 and 15 built both partitions at 4 threads inside `make signoff THREADS=4 TOP_THREADS=7`,
and run 14 by `make -j 2 THREADS=4` ahead of it.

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
| scripts/check_handoff_*.tcl, .py | hand-off views read with the top netlist, Liberty port timing against sign-off's port slack, GDS merged with every cell | scripts/check_handoff_bad.sh: a LEF pin dropped, a Liberty pin dropped, the slice's SS early model replaced by its late model, a GDS cell emptied |

## Tests

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on the top level, the flow of
`queue_slice` through placement, `signoff run --early` on every level, the floorplan and scan
target check with its bad-input run, and the four-state check. Routing, GDS and the whole
sign-off runs take hours and are not part of CI.
