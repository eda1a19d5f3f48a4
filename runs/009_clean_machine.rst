Run 9: M7 kept off partition edges, port balance on extracted parasitics
========================================================================

Run 9 builds every level from a clean clone at 19d96cd and a2e35df on an empty build folder
under /var/cache. The slice was built by its make targets at 8 threads; the batch former was
built at 4 threads inside ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7``, and the top was
placed at 3 threads on the partitions' early views while they were in detailed routing, then
built from its clock tree on at 7 threads.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in run 8
   * - At the top, M7 is obstructed over the outer 0.128 um inside each partition's vertical
       edges before global routing (19d96cd). The GDS is not affected.
     - One M6 short: net380's via to M7 on the track 16 nm inside u_slice0's east edge lands in
       the slice's M6 obstruction
   * - The ECO stage measures the port registers' clock arrivals on the extracted tree, as
       sign-off takes them (midway between early and late, against the mean over all
       registers), and buffers a leaf more than 3% of the period early in its rerouting session
       (flow/clock_balance.tcl, a2e35df)
     - Top port skew 75.1 ps at SS: the intake's ``input_source`` leaf, within the tree
       stage's 25 ps on placement parasitics, came 75 ps early on extraction

Partitions
----------

Both partitions give the same figures as run 8 at the same thread counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Violations after each iteration
     - Time
   * - queue_slice
     - 15,007, 2,612, 2,236, 81, 3, 3, 0
     - 54 min at 8 threads
   * - batch_former
     - 6,762, 1,824, 1,559, 74, 27, 10, 9, 9, 0
     - 27 min at 4 threads

::

    queue_slice extracted: setup 10.1 ps, hold 8.1 ps, 0 slew and 0 capacitance misses
    batch_former extracted: setup -21.2 ps, hold 8.5 ps, 1 slew and 0 capacitance misses
    batch_former vt_swap: setup 30.4 ps, hold 8.5 ps, 0 slew and 0 capacitance misses

The top
-------

The placed top counts 149 nets across the batch former (limit 200). The routing stage
obstructed M7 inside the vertical edges of five partitions. Global routing closed with no
overflow after extra iterations, with the non-default rule dropped on two clock leaves
(GRT-0273). After its repair rounds::

    legalized_round2  setup +20.1 ps   hold +10.2 ps   10,003 cells

Detailed routing converged to no violation in 9 iterations, 55 min at 7 threads (run 8: 53
iterations and one short, 86 min)::

    6,635, 1,192, 963, 104, 54, 38, 1, 1, 0

The ECO stage found setup -0.7 ps, hold -10.6 ps and six slew misses on extraction, and the
intake's leaf early::

    port registers of clk, round 0: 862, mean arrival 552.8 ps at slow, 1 leaf nets before it by more than 37.5 ps, the earliest by 79.0 ps
    port registers of clk, round 1: 862, mean arrival 553.0 ps at slow, 1 leaf nets before it by more than 37.5 ps, the earliest by 50.9 ps
    port registers of clk, round 2: 862, mean arrival 553.2 ps at slow, 0 leaf nets before it by more than 37.5 ps
    port registers: 2 clock buffers inserted

Repair then resized 25 cells (24 VT swaps) and inserted 3 hold buffers (setup +21.6 ps, hold
+10.3 ps). The reroute of 11 nets converged to no violation (264, 2, 1, 0; 21 min at 7
threads).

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
     - 14.4 ps
     - 14.50 mW
     - 0.25%
   * - batch_former
     - SIGNOFF PASS, 26 checks
     - +30.4 ps
     - +8.4 ps
     - 9.5 ps
     - 3.40 mW
     - 0.26%
   * - snipefish
     - SIGNOFF PASS, 29 checks
     - +20.7 ps
     - +10.3 ps
     - 50.3 ps
     - 65.10 mW (block, estimate)
     - 0.67%

The top's run inside ``make signoff`` failed only on the two pending rows of run 8's misses,
under which nothing failed any more::

    fail pending/port_skew/*: nothing fails under the pending row snipefish:clocks:port_skew/*: remove the row
    fail pending/rules/Short/M6: nothing fails under the pending row snipefish:routing:rules/Short/M6: remove the row

With the two rows removed and nothing else changed, ``signoff run signoff/snipefish.toml -j 14
--record`` on the same build ended::

    SIGNOFF PASS snipefish: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst port register is now the grant port's ``grant_valid``, 50.3 ps late at SS.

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
     - FLAT PASS at SS (setup +10.1 ps, hold +22.6 ps) and at FF (setup +323.9 ps, hold
       +8.2 ps)

Worst port slack of each instance in flat timing (ps)::

    ports (ps)   in setup  out setup    in hold   out hold   (SS)
    u_slice0        276.3      190.2      147.6      130.3
    u_slice1        352.6      161.9      186.2      119.4
    u_slice2        305.3      279.7      161.0      142.1
    u_slice3        208.6       64.8      181.3      160.6
    u_batch         448.1      100.6       87.6      118.8
    ports (ps)   in setup  out setup    in hold   out hold   (FF)
    u_slice0        700.6      436.9       70.3       52.7
    u_slice1        735.7      395.4      100.0       49.9
    u_slice2        719.4      435.0       33.4       85.5
    u_slice3        654.7      323.9       32.4      105.2
    u_batch         792.6      376.5       34.9       32.4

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
     - 54 min at 8 threads
   * - batch_former
     - 10,926
     - 61.6%
     - 0
     - 27 min at 4 threads
   * - snipefish
     - 10,008
     - 79.2%
     - 0
     - 55 min at 7 threads, and 4 iterations of the ECO stage's reroute

Layout pictures of each level are in doc/images (``make images`` from this build).

What was not run
----------------

One ``make signoff`` ran on this build. A first attempt of the batch former's make target,
started beside the slice's, stopped at once when both makes stamped the slice's floorplan
inputs at the same moment; the batch former was then built inside ``make signoff``. The top's
sign-off was repeated once, after the two rows were removed, on unchanged databases. The
whole ``make signoff`` was not repeated with the rows removed.

Hand-off
--------

``make handoff RUN=9`` ran after sign-off in the same checkout and built all 49 files. The
read, GDS and pin checks pass. The timing check's misses are on output groups, as in run 8,
and the hand-off ends HANDOFF INCOMPLETE::

    MISS SS: queue_slice output hold: 263 of 263 ports beyond 10 ps, worst write_count[4] at +21.9 ps
    MISS SS: batch_former output hold: 142 of 142 ports beyond 10 ps, worst force_bank[3] at +29.5 ps
    MISS SS: snipefish output setup: 2 of 100 ports beyond 10 ps, worst credit_return at +11.7 ps
    MISS SS: snipefish output hold: 56 of 100 ports beyond 10 ps, worst grant_data[35] at +21.9 ps

A model holds one clock-to-output delay, the late one, and the level above derates it early.
