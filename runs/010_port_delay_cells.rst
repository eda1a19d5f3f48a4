Run 10: port delay cells, a light scan enable tree, no dummy clock loads
========================================================================

Run 10 builds every level from a clean clone on an empty build folder under /var/cache, since
the machine had been replaced again. The build is at 2801685 (the flow changes of ea8e315 and
2801685 on top of run 9's commit). The slice was built by its make targets at 8 threads and the
batch former by its make targets at 4 threads, side by side. The top was placed at 7 threads on
the partitions' early views while the slice was in detailed routing. ``RECORD=1 make signoff
THREADS=4 TOP_THREADS=7`` then built the top from its clock tree on at 7 threads and ran every
sign-off and own check.

The batch former was first built on the flow of run 9 in this run's folder, and gave run 9's
figures again at every stage (61.5% utilization at the tree stage, 61.6% final, setup +30.4 ps
and hold +8.5 ps in the final report). That build showed where the area goes.

Cause
-----

The batch former's outline is sized at 50% on the logic area of the floorplan stage (49.9%).
The run 9 flow took it to 61.6% final. The cells that each stage added, from the databases of
the first build (um²; core 2,808.7 um²):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Area
     - Points
   * - placement: a BUFx2 behind every input port (``buffer_ports``)
     - 1,073
     - 78.2
     - 2.8
   * - placement: the scan enable's tree, built by timing-driven placement's repair
     - 78 BUFx16f and 5 BUFx12f
     - 26.3
     - 0.9
   * - placement: other electrical repair and the output port buffers
     - 541
     - 46.0
     - 1.6
   * - tree stage: clock buffers
     - 214
     - 42.3
     - 1.5
   * - tree stage: dummy clock loads
     - 156
     - 21.2
     - 0.8
   * - tree stage: hold repair (HB4xp67)
     - 763
     - 77.9
     - 2.8

733 of the 763 hold cells stood behind the port buffer of a slice input (586 on ``cand``, 55
``head_changed``, 52 ``bank_aged``, 40 on the counts and eligibility), each between the
port's BUFx2 and the input register's D pin, so each of these inputs paid for two cells. The
minimum input delay of these ports is 14 ps after the mean register clock arrival (the rebudget
set: 24.2 ps delivered in run 6's flat timing, less 10 ps), and before repair the worst such
path missed hold by 24.2 ps.

Changes
-------

The gains of the first three changes were measured in a scratch folder on the first build's
databases, adding one change at a time: the first two by running the tree stage again on its
placement, the third by placing again. The fourth was measured in this run's build against the
same build with the first three alone.

.. list-table::
   :header-rows: 1

   * - Change
     - Gain, batch former at the tree stage
   * - A port buffer whose single load misses hold becomes the smallest HB delay cell that
       gives its path the hold margin that repair works to, before hold repair, and not where
       that costs setup margin (``hold_port_buffers`` in flow/repair.tcl, tree stage, ea8e315)
     - hold cells 763 to 29, with 742 port buffers swapped; utilization 61.5% to 59.0%
   * - The tree builder places no dummy loads (``-dont_use_dummy_load``, ea8e315)
     - 156 cells and 21.2 um² fewer (ea8e315's message says 148 and 20 um², a miscount); the largest skew report of the tree stage 186.2 to 185.4 ps;
       59.0% to 58.3%
   * - scan_en is held at 0 through timing-driven placement and the other nets' repair, and
       its tree is then built from buffers up to BUFx4f (flow/place.tcl, ea8e315). It
       switches only under the 10 ns shift clock.
     - 82 BUFx4f (9.6 um²) for 78 BUFx16f and 5 BUFx12f (26.3 um²); 58.3% to 57.7%
   * - The routing stage runs the same swap on global routing's parasitics before its hold
       repair, where a port's delay cell may become a larger one (2801685)
     - after routing repair, 57.9% with 14 hold cells added, where the tree-stage swap alone
       left 58.3% with 156 added (each a second cell behind a port)

The flow comment on the scan enable's tree in flow/place.tcl counts 79 BUFx16f, which is every
``load_slew`` BUFx16f of the first build; 78 of them were on the scan enable's tree.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Violations after each iteration
     - Time
   * - queue_slice
     - 14,870, 2,616, 2,024, 46, 1, 1, 0
     - 46 min at 8 threads
   * - batch_former
     - 5,962, 1,376, 1,293, 66, 2, 2, 0
     - 22 min at 4 threads

::

    queue_slice extracted: setup 6.7 ps, hold 4.2 ps, 4 slew and 0 capacitance misses
    queue_slice vt_swap: setup 20.0 ps, hold 4.2 ps, 0 slew and 0 capacitance misses
    batch_former extracted: setup -21.1 ps, hold 9.5 ps, 1 slew and 0 capacitance misses
    batch_former vt_swap: setup 21.3 ps, hold 9.5 ps, 0 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Batch former
     - Run 9
     - Run 10
   * - Cells placed, final
     - 10,926
     - 10,052
   * - Hold cells, tree and routing stages
     - 763 at the tree stage
     - 29 at the tree stage (764 port buffers swapped), 14 at routing (142 port cells swapped)
   * - Utilization after placement, tree, final
     - 56.5%, 61.5%, 61.6%
     - 55.9%, 57.7%, 57.9%
   * - Setup at SS, hold at FF (sign-off)
     - +30.4 ps, +8.4 ps
     - +21.3 ps, +9.5 ps
   * - Port skew at SS (sign-off)
     - 9.5 ps
     - 13.8 ps
   * - Power, IR drop (sign-off)
     - 3.40 mW, 0.26%
     - 3.12 mW, 0.21%

.. list-table::
   :header-rows: 1

   * - Slice
     - Run 9
     - Run 10
   * - Cells placed, final
     - 32,064
     - 31,525
   * - Utilization, final
     - 61.8%
     - 60.5%
   * - Setup at SS, hold at FF (sign-off)
     - +10.1 ps, +8.1 ps
     - +20.0 ps, +6.0 ps
   * - Port skew at SS (sign-off)
     - 14.4 ps
     - 31.6 ps
   * - Power, IR drop (sign-off)
     - 14.50 mW, 0.25%
     - 13.84 mW, 0.24%

The slice's port skew grew from 14.4 to 31.6 ps (limit 62.5 ps) and its hold at FF in sign-off
fell from +8.1 to +6.0 ps. The flow's final report gives its worst hold path as the input port
path ``pop_dir[1]`` into ``pop_dir_q[1]`` (+4.2 ps), whose delay cell was sized on global
routing's parasitics. The dummy loads that the tree builder no longer
places are the likely cause of the skew. Neither was studied further in this run.

The top
-------

The placed top counts 152 nets across the batch former (limit 200; 149 in run 9). At the tree
stage, hold repair added 292 cells (hold -139.5 ps after the tree, as in run 8), and 103 port
buffers became delay cells. Global routing closed with no overflow after extra iterations, with
the non-default rule dropped on 11 clock nets (GRT-0273; 2 in run 9). The routing stage's
repair::

    routed           setup -342.4 ps   hold  +1.4 ps    9,391 cells
    legalized        setup  +25.6 ps   hold +10.1 ps    9,679 cells

Detailed routing converged to no violation in 8 iterations, 49 min at 7 threads::

    5,824, 905, 771, 40, 9, 8, 8, 0

The ECO stage found setup +7.1 ps, hold -14.7 ps and 15 slew misses on extraction, 6 slew misses
after its VT swaps, and no port register leaf early. Its repair inserted 2 buffers in 5 nets for
slew and 9 hold buffers, and the reroute converged (193, 5, 0). The final report still shows
four slew misses::

    u_batch/write_high[5]                 320.00  975.46 -655.46 (VIOLATED)
    _12834_/B                             320.00  923.70 -603.70 (VIOLATED)
    _12869_/A2                            320.00  783.40 -463.40 (VIOLATED)
    place1510/Y                           320.00  342.50  -22.50 (VIOLATED)

Each of the three nets is driven by a placement buffer in the south channel at about x = 52 um,
about 98 um from its load, and the final database gives them 387, 360 and 362 um of wire on M2
to M7 (``report_wire_length -detailed_route``). The detours are already in global routing:
the routing stage's database holds 122 guide boxes for ``net1542``, which run west from the
driver at x = 52 um to x = 32 um before turning east. The routing stage repeats its repair
after legalization only while setup or hold misses, so a detour made by the incremental
routing there goes uncorrected into detailed routing. We have not established whether the
first global routing or the incremental one made them, nor why the ECO stage's repair, which
estimates the nets it changes from placement, left them.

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
     - +20.0 ps
     - +6.0 ps
     - 31.6 ps
     - 13.84 mW
     - 0.24%
   * - batch_former
     - SIGNOFF PASS, 26 checks
     - +21.3 ps
     - +9.5 ps
     - 13.8 ps
     - 3.12 mW
     - 0.21%
   * - snipefish
     - SIGNOFF FAIL in ``make signoff``, then SIGNOFF OPEN, 28 passed
     - +21.8 ps
     - +8.9 ps
     - 60.6 ps
     - 62.03 mW (block, estimate)
     - 0.69%

The top's run inside ``make signoff`` failed on slew alone::

    fail slew/func/SS: 4 pins over; worst u_batch/write_high[5] 0.9755 ns (at most 0.32), _12834_/B 0.9237 ns (at most 0.32)
    SIGNOFF FAIL snipefish (not signed off): 28 passed; failed: electrical; ...

With the row ``snipefish:electrical:slew/*`` added to signoff/pending, and nothing else
changed, ``signoff run signoff/snipefish.toml -j 14 --record`` on the same build ended::

    SIGNOFF OPEN snipefish (not signed off): 28 passed; open: electrical; ...

The top's port skew at SS is 60.6 ps against 62.5 ps (run 9: 50.3 ps), on ``grant_valid`` of
the grant port. Its mean clock arrival at the port registers is 568.0 ps at SS, 426.3 ps at TT
and 347.0 ps at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_floorplan.tcl
     - pass at every level: utilization 60.5% slice, 57.9% batch former (run 9: 61.6%, a
       miss), 79.1% top; SLVT 0, 1 and 5 cells
   * - scripts/scan_shift.sh
     - every chain shifts clean at every level
   * - scripts/flat_timing.sh
     - FLAT PASS at SS (setup +3.0 ps, hold +14.3 ps) and at FF (setup +340.0 ps, hold
       +4.7 ps)

Worst port slack of each instance in flat timing (ps)::

    ports (ps)   in setup  out setup    in hold   out hold   (SS)
    u_slice0        146.8      261.5      181.2       64.7
    u_slice1        132.8      187.0      200.5       85.1
    u_slice2        108.1      200.2      190.7       80.6
    u_slice3          3.0      135.5      153.9      121.6
    u_batch          73.0      179.3       64.7      103.4
    ports (ps)   in setup  out setup    in hold   out hold   (FF)
    u_slice0        578.2      475.8       96.0       11.2
    u_slice1        567.2      418.3      100.5       27.3
    u_slice2        572.5      453.3       66.9       46.6
    u_slice3        493.6      340.0       34.9       74.6
    u_batch         545.6      429.9       11.2       34.9

Flat setup at SS fell from +10.1 to +3.0 ps, on an input of ``u_slice3``, and flat hold at FF
from +8.2 to +4.7 ps. Both still pass, with less margin than run 9.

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
     - 31,525
     - 60.5%
     - 0
     - 46 min at 8 threads
   * - batch_former
     - 10,052
     - 57.9%
     - 0
     - 22 min at 4 threads
   * - snipefish
     - 9,690
     - 79.1%
     - 0
     - 49 min at 7 threads, and 3 iterations of the ECO stage's reroute

Layout pictures of each level are in doc/images (``make images`` from this build).

What was not run
----------------

One ``make signoff`` ran on this build, and the top's sign-off was repeated once with the slew
row added. The hand-off (``make handoff``) was not run on this build, so the hand-off timing
row still gives run 9's figures. The causes of the slice's larger port skew and of the top's
detours were not studied.
