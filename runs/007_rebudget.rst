Run 7: the partitions on the rebudget set, and the top's run 6 misses at their causes
=====================================================================================

Run 7 is the first layout built on the rebudget set. It also carries the cause fixes of the
top's four misses in run 6 and of the flat hold miss, and it builds every level again in a clean
clone with ``build/`` linked to an empty folder under /var/cache. The partitions were built by
their make targets, the slice at 8 threads and the batch former at 4, and the top was placed on
their early views at 3 threads while they were in detailed routing. ``RECORD=1 make signoff
THREADS=4 TOP_THREADS=7`` then built the top from its clock tree on at 7 threads while the
partitions' sign-off runs went at 4 each. Two faults came up on the way and were fixed by
commits 3f8e437 and b0991ba (below), and the make was started again on commit ace810d. Its build
step found every partition stage up to date except the ECO stages, whose script had changed, and
which wrote the same databases again.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in run 6
   * - Port budgets of both partitions from the rebudget set (``constraints/budgets/``), with 10 ps
       taken off the earliest delivered delay rather than 20
     - Flat timing, and the first set's guessed minimum of 0. With 20 ps, the slice's enqueue
       inputs ended the clock tree stage at -15.6 ps of hold once setup repair had taken back
       its margin
   * - A clock buffer beside each partition's clock pin, driving both trees
     - Flat hold -14.2 ps inside the slices, from 173 and 210 ps of top wire to the two roots
       that no common path covered
   * - Port registers whose leaf arrives more than 2% of the period before the mean get a buffer
     - Top port skew 74.9 ps, from 27 intake registers behind one clock gate
   * - One tie cell for each load (``repair_tie_fanout``)
     - Six pins of one TIEHI net at 0.699 ns
   * - The top's M5-to-M8 stacks at 6 rows and M6-to-M9 stacks at 4 columns
     - DRC M6.W.2 and M7.W.2, from stack pads up to 1.6 um across
   * - Abstracts without obstructions on implant layers
     - The batch former's hand-off LEF against its early view
   * - The setup pass after hold repair keeps its buffers
     - (new in this run, with the rebudget's earlier minimum delays)

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Violations after each iteration
     - Time
   * - queue_slice
     - 15,081, 2,744, 2,312, 77, 6, 6, 0
     - 59 min at 8 threads (15, 19 and 12 min for the first three)
   * - batch_former
     - 6,939, 1,722, 1,471, 61, 11, 9, 9, 0
     - 35 min at 4 threads

The slice routed 22 minutes faster than in run 6, with about as many hold cells (571 against
570 at the clock tree). The batch former took 763 hold cells at the clock tree against 914, and
ends at 61.6% utilization against 62.3%.

Both ECO stages kept the routing::

    queue_slice extracted: setup 6.5 ps, hold 7.9 ps, 10 slew and 0 capacitance misses
    queue_slice vt_swap: setup 20.3 ps, hold 7.9 ps, 6 slew and 0 capacitance misses
    batch_former extracted: setup -9.1 ps, hold 9.0 ps, 5 slew and 0 capacitance misses
    batch_former vt_swap: setup 22.6 ps, hold 9.0 ps, 0 slew and 0 capacitance misses

The slice's six pins are the scan enable pins of candidate registers on one net, which a BUFx16f
drives and which the stage had already made SLVT. Their slew is 0.324 ns at FF against 0.32 ns.
Only a split of the net helps, and that needs rerouting (below).

Faults of the flow
------------------

A preview sign-off of the batch former failed only its ``sdc`` check, whose port limits in
signoff/batch_former.toml still held the first set's 0 and 900 ps. scripts/rebudget.py now also
writes signoff/LEVEL.budgets.toml beside the SDC set, with the loosest bounds of all groups under
``*`` and each group's own, and each partition's configuration includes it (3f8e437).

The top came out of detailed routing at hold -2.8 ps on extraction, which threshold-voltage
swaps cannot mend, so its ECO stage took the rerouting path. That path had stalled on both
levels before: rerouting the slice's one split net gave 1,037, 987 and 986 violations of M1 and
M2 spacing away from the two nets it had changed, and the top had 919 after its first
iteration. Extraction rewrites every wire of the session, and the wires that the stage puts
back from copies are not the router's own. The stage now writes its swaps and starts a second
session, which opens the routed database as the router left it, applies the swaps, reads the
first session's parasitics, and repairs and reroutes from there (b0991ba). On the top that
inserted 10 hold cells, rerouted 20 nets and converged in three iterations::

    65, 2, 0 (about 17 min at 7 threads)
    snipefish rerouted: setup 21.9 ps, hold 10.4 ps (the flow's own extraction)

The slice's split net, rerouted in the same fresh session, still went from 1,037 to 987
violations, so slew and capacitance misses alone still keep the routing and go to sign-off.

The top
-------

The top was placed on the early views at 3 threads, with 172 nets across the batch former
against the limit of 200 (185 in run 6), and one tie cell beside each of its nine tie loads. The
tree stage added 428 hold cells and 8 buffers for the port registers' balance::

    port registers of clk, round 0: 862, mean arrival 623.0 ps at slow, 2 leaf nets before it by more than 25.0 ps
    port registers of clk, round 6: 862, mean arrival 629.6 ps at slow, 0 leaf nets before it by more than 25.0 ps

Global routing read setup at -1,114 ps before repair, which its repair brought to +20.7 ps with
190 cells, and detailed routing converged in 41 minutes at 7 threads::

    5,752, 713, 580, 20, 1, 1, 0

Extraction found hold at -2.8 ps and 39 slew misses. The swaps took the slew misses down to one
and left hold, so the stage rerouted in its second session (above).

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
     - SIGNOFF OPEN, 26 passed
     - +20.3 ps
     - +7.9 ps
     - 29.6 ps
     - 14.50 mW
     - 0.25%
   * - batch_former
     - SIGNOFF PASS, 26 checks
     - +22.6 ps
     - +8.7 ps
     - 13.5 ps
     - 3.40 mW
     - 0.25%
   * - snipefish
     - SIGNOFF OPEN, 26 passed
     - +21.9 ps
     - +10.4 ps
     - 112.5 ps
     - 65.11 mW (block, estimate)
     - 0.80%

Both partitions caught 30 of 30 mutants (control 20 of 20 in the slice, 19 of 20 in the batch
former) and covered every line and branch. The top caught 29 of 30 and 20 of 20, with 99.8% of
lines and 99.3% of branches, with the new watermark and credit-held window cases in its bench.
Every level's routing, DRC and LVS are clean; the top's DRC passes in all its windows, where
run 6 had 238 markers.

The slice's run is open on its six scan enable pins::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/FF: 6 pins over; worst gen_group[1].u_group.u_select.cand[4]$_DFF_P_/SE 0.3241 ns (at most 0.32)

The top's run within ``make signoff`` ended SIGNOFF FAIL: its DRC now passes, so the pending row
for it failed as a row under which nothing fails, and three misses were new. With the rows
brought up to date (16a8f7a), the top's run was repeated with nothing else changed::

    SIGNOFF OPEN snipefish (not signed off): 26 passed; open: clocks, electrical, levels
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place1321/A 0.3235 ns (at most 0.32)
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.11248 ns (at most 0.0625), u_intake.input_source[12]$_DFFE_PP_/CLK at 0.6689, mean 0.5564; 27 of 177 port registers over
            fail slew/func/TT: 79.486 ps (at most 60), u_grant_port.grant_valid$_SDFF_PN0_/CLK; 1 of 1608 pins over
    OPEN  levels       1 of 2 items passed
            fail queue_slice: build/signoff/queue_slice/report.json says OPEN

The port skew is the tree stage's doing. Its balance buffers a leaf net whose port registers
come early, and it took the net ahead of the clock gate of the intake's ``input_source``
registers for such a leaf, since a clock gate counts as sequential. The one early register on
that net took a buffer in each of six rounds, and each also delayed the 27 registers behind the
gate, which came 75 ps early in run 6 and now come 112 ps late::

     1    0.6   11.3   25.6  539.4 ^ clkbuf_port_skew1719/Y (BUFx4_ASAP7_75t_L)
     2   11.3   43.2   40.9  580.3 ^ clkbuf_port_skew1720/Y (BUFx4_ASAP7_75t_L)
     1    2.3   39.0   45.5  625.8 ^ _14241_/GCLK (ICGx1_ASAP7_75t_R)
    15   10.2   39.2   39.2  714.1 ^ clkbuf_port_skew1713/Y (BUFx4_ASAP7_75t_L)
                39.5    1.8  715.9 ^ u_intake.input_source[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The fix is to take only nets whose loads are all registers, and to give each inserted buffer
and net a name of its own, since ``insert_buffer`` finds the net by name. The grant port register's
clock pin sits 25.8 ps of wire from its BUFx8 leaf, whose seven other registers stand elsewhere,
and wants a leaf of its own.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_floorplan.tcl
     - slice and top pass; batch former misses utilization, 61.6% against 50% (-2 to +8)
   * - scripts/scan_shift.sh
     - every chain shifts clean: slice 2 chains of 2,582 flops, batch former 2 of 1,037, top
       11 chains with the partitions inside
   * - scripts/flat_timing.sh
     - FLAT PASS at FF (setup +208.8 ps, hold +7.9 ps); FLAT FAIL at SS (setup -87.5 ps, TNS
       -272.5 ps, hold +21.4 ps)

Flat hold now passes at FF, with at least 20.1 ps at every partition port. The clock buffer
beside each partition's pin took out run 6's -14.2 ps inside the slices.

The flat setup miss is on the slices' ``config_data`` inputs. Each bit leaves the register file
through one BUFx6f that drives all four slices over 103.7 fF::

     4  103.7   35.9   50.2  843.2 ^ place1037/Y (BUFx6f_ASAP7_75t_L)
     1    1.1   82.7  927.1 1770.3 ^ u_slice1/input4269/Y (BUFx2_ASAP7_75t_R)
                           -87.5   slack (VIOLATED)

The top's own run reads the same path at +191.6 ps, with a slew of 1.94 ns at ``u_slice1``'s
pin, which lies far beyond the slice view's tables. Neither level's run limits the slew at a
partition's pin, since the views carry no limit there. A maximum transition in the top's
constraints would let the top's repair buffer these nets and its sign-off hold them, and needs
the top built again. The rebudget set gave the slices' ``config_*`` inputs a minimum of 73 ps,
so the slice has no hold cell there any more, which was the run 6 path's first cell.

The port slack of the rebudget set in flat timing (ps, the worst of each group)::

    ports (ps)   in setup  out setup    in hold   out hold   (SS)
    u_slice0        -53.0      271.7      141.9      121.2
    u_slice1        -87.5      168.0      202.0      124.5
    u_slice2         -8.1      272.6      168.6      135.1
    u_slice3        -79.3       63.8      156.5      155.9
    u_batch         293.7      147.5       92.6      111.3
    ports (ps)   in setup  out setup    in hold   out hold   (FF)
    u_slice0        235.4      482.1       68.1       50.1
    u_slice1        208.8      404.1       84.1       52.5
    u_slice2        293.5      447.3       39.9       79.7
    u_slice3        262.4      333.9       20.1       99.9
    u_batch         697.5      396.8       38.6       20.1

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
     - 32,063
     - 61.8%
     - 0
     - 59 min at 8 threads
   * - batch_former
     - 10,924
     - 61.6%
     - 0
     - 35 min at 4 threads
   * - snipefish
     - 9,597
     - 79.1%
     - 0
     - 41 min at 7 threads

What was not run
----------------

``make handoff RUN=7`` ran on the build after the top's repeated sign-off. It built all 49
files, and the read, GDS and pin checks pass. Its timing check finds the Liberty views up to 54.5
ps more optimistic than sign-off at the ports (the top's input hold at SS), since they leave out
the 5% derates, so it ends HANDOFF INCOMPLETE as in run 6 (handoff/checks.txt). Its manifest
names the build's commit with "+changes", which is runs/signoff.csv as the recorded runs renewed
it. The partitions were not built again inside ``make signoff``, which found them
up to date apart from their ECO stages, and their thread counts differ from the ``THREADS`` that
it was given. The slice's slew repair in a fresh session was stopped after two iterations
(1,037, 987), in a scratch folder, and the same stage's first attempt on restored wires after
three (1,037, 987, 986). No top was built with the fixes named above. Both were committed after
this run and tried only on its placed top, through the clock tree and routing stages: the
balance then put 3 buffers on the one early leaf (8 in the run), and the 320 ps limit made the
routing stage's repair buffer 229 nets with 539 cells, which left setup at +20.8 ps and hold at
+10.2 ps before legalization and -1.5 and +5.6 ps after it.
