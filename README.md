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

**Both partitions end SIGNOFF PASS, flat timing passes at SS and FF, and the top misses on one
clock pin's slew** (`u_slice3/clk`, 0.336 ns at SS against 0.32 ns), a listed miss. Run 12
(runs/012_reset_budget.rst) built every level from a clean checkout with `RECORD=1 make signoff
THREADS=4 TOP_THREADS=7`, run three times on the same build folder as two faults of the top
were fixed: at ab5a2ff (the partitions' reset gets a budget group of its own), at fe3d7fa (the
top's clock nets lose the flow's spacing rule, under which global routing stopped) and at
1ce17f5 (the top's ECO stage reroutes for slew misses). The partitions and the top up to its
tree stage are the first pass's. In the last pass every check of every level passes except the
top's slew at that one pin, and every own check passes. The whole sequence at 1ce17f5 has not
run from one empty build folder. This checkout is release 1.2 of the block
(doc/release_notes.rst); runs 9 to 12 are newer than that release.

## Targets and results

The figures come from run 12's last `RECORD=1 make signoff THREADS=4 TOP_THREADS=7` at 1ce17f5,
on the build described above.

| Target | Specification | Measured (runs 10 and 11) | Status |
|---|---|---|---|
| clk setup at SS | 800 MHz, 0.63 V, 100 C | slice +21.7 ps, batch former +29.2 ps, top +27.6 ps; flat +21.4 ps | met |
| Hold at FF | met in func and shift | slice +7.0 ps, batch former +7.9 ps, top +9.8 ps, in func and shift; flat +8.7 ps | met |
| Scan shift | every chain | every chain of every level shifts on the final netlists (2, 2 and 11 chains) | met |
| Throughput | one column access every 2 cycles | `column_interval_cycles` 2.000, and 2.000 on a rank in REFsb | met |
| Latency into empty queues | at most 9 cycles | `empty_latency_cycles` 8 | met |
| Cells | slice 21,000, batch former 20,000, top 9,000 (about 113,000) | 30,430, 8,702 and 8,236 in sign-off's synth_cells figure; 31,527, 10,051 and 9,718 placed | each level within its locked ceiling |
| Utilization | 54% slices, 50% batch former, -2 to +8 points | 60.5% slice (final), 57.8% batch former (final) | met |
| Outline | about twice as wide as tall, fixed at RTL freeze | 318.816 x 167.184 um (1.91), 53,301 um² | met |
| Channels | at most 12 um | 11.664 um between partitions and at the west edge, 9.936 um between the slices of a side | met |
| SLVT share | at most 25% of cells | slice 0, batch former 1 of 10,051, top 3 of 9,718 cells | met |
| Static IR drop | 2% per rail (0.6% partitions, 1.4% top) | slice 0.24%, batch former 0.21%, top 0.67% | met |
| Power | no limit | slice 13.84 mW, batch former 3.11 mW, block 62.01 mW at the top, an estimate on the partitions' Liberty views and the SRAM's typical model, all on the workload run at TT | measured |
| Port skew | within 62.5 ps of the mean | slice 9.8 ps, batch former 13.1 ps, top 49.3 ps, functional mode at SS (this table gave the partitions' shift-mode figures before, 31.6 and 13.8 ps in run 10, whose limit is 0.5 ns) | met |
| Clock and data slew | 60 ps at clock pins (TT), 0.32 ns | the partitions pass both; at the top, every register clock pin passes and one partition clock pin, `u_slice3/clk`, reads 0.336 ns at SS | top missed (signoff/pending) |
| Routing, DRC, LVS | clean | no router violation at any level; routing, DRC and LVS clean | met |
| Crossings at the top | at most 200 nets across the batch former (plan, Channels) | 152 (placed top) | met |
| Coverage | 90% lines and branches | slice and batch former 100% lines and branches, top 99.8% and 99.3% (run 12) | met |
| Mutants | 85% of 30, 70% of 20 in control | run 12: slice 100% and 100% in control, batch former 100% and 95%, top 96.7% and 100% | met |
| Sign-off | SIGNOFF PASS at every level, flat timing at both corners | queue_slice and batch_former SIGNOFF PASS, snipefish SIGNOFF FAIL on electrical alone (one pin's slew), flat timing passes at both corners (run 12) | top open (signoff/pending) |

Open items stand in signoff/pending with their figures and causes. The top's one slew miss is
at `u_slice3/clk`: the tree builder put `u_slice2/clk` and `u_slice3/clk` on one leaf west of
the batch former, and the wire to `u_slice3` runs 218 um round through the south channel,
almost all of it on M2 and M3. The fix is at the tree stage, a leaf of its own for each
partition clock pin on its side of the batch former. A buffer added by the ECO stage cleared the
pin in a trial but pushed a neighbouring slice output over the limit, and a fourth pass with
such a buffer at the routing stage cleared it but missed port skew by 0.26 ps and another pin's
slew by 0.5 ps, so it was reverted (runs/012_reset_budget.rst). The hand-off was not run
on runs 10 to 12. On run 9's build, `make handoff RUN=9` built every hand-off file, and its
read, GDS and pin checks passed. Its timing check read the output groups up to 29.5 ps
optimistic, since a model holds one clock-to-output delay and the level above applies its early
derate to the late value.

## Layout

```
make gds-snipefish THREADS=4       # both partitions, their early views, then the top, to GDS
make views-queue_slice             # a partition's hand-off views (LEF, Liberty at SS, FF, TT)
make final-queue_slice             # one level; stages: synth floorplan macros pins pdn scan
                                   #   place cts route detail eco final, then gds
make signoff THREADS=4 TOP_THREADS=7
                                   # every level built and run whole in both modes, then own checks
make eco-queue_slice               # timing repair on the routed database (flow/eco.tcl)
make handoff RUN=9                 # hand-off views of every level from the last run (build/handoff)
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
run 12 built both partitions at 4 threads inside `make signoff THREADS=4 TOP_THREADS=7`.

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
