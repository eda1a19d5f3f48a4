Run 11: top repair rounds on slew
=================================

Run 11 rebuilds the top from its routing stage at 141e92f, on run 10's build. The only change is
the top's routing stage, whose repair rounds after legalization now also run while slew misses.
Both partitions' routing stages were rebuilt under the new script at their own thread counts
(8 and 4) and gave byte-identical databases, so nothing below them was rebuilt. The top's
routing stage ran once in a scratch folder, from this build's tree-stage database with the
committed script at 7 threads, and its database was taken into the build. ``RECORD=1 make
signoff THREADS=4 TOP_THREADS=7`` then built the top from detailed routing on at 7 threads and
ran every sign-off and own check. The build folder was not emptied for this run.

The top
-------

The routing stage counted 14 slew misses after legalization (run 10 went on to detailed routing
with them). Three repair rounds ran. The first found 9 slew misses and inserted 10 buffers in 9
nets, and later rounds found none::

    legalized         setup +25.6 ps   hold +10.1 ps   9,679 cells
    legalized_round3  setup +25.3 ps   hold +10.1 ps   9,694 cells

Detailed routing converged to no violation in 7 iterations, 46 min at 7 threads::

    5,954, 1,075, 870, 62, 1, 1, 0

The ECO stage found setup +15.8 ps, hold -11.0 ps and 3 slew misses on extraction (2 after its
VT swaps). Its repair and reroute (218, 4, 1, 0) left setup +19.7 ps and hold +10.1 ps, and the
final report has no slew miss.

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
     - SIGNOFF PASS, 29 checks
     - +19.7 ps
     - +10.1 ps
     - 58.9 ps
     - 62.03 mW (block, estimate)
     - 0.69%

The partitions' figures are run 10's, from unchanged databases. The slew row of run 10 was
removed before the run, and every level ended SIGNOFF PASS inside the one ``make signoff``.

Own checks
----------

The floorplan check passes at every level (60.5%, 57.9% and 79.1%; SLVT 0, 1 and 2 cells), and
every scan chain shifts clean. Flat timing fails at SS and passes at FF::

    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (SS)
    snipefish       -11.4        -11.4       16.2          0.0
    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (FF)
    snipefish       341.7          0.0        2.6          0.0

The failing path is the reset into ``u_slice3``::

    609.7   clock network delay (propagated)
    719.3 ^ u_core_reset_sync.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
   1404.0 v wire2346/Y (BUFx12_ASAP7_75t_R)
   1620.2 v u_slice3/hold4827/Y (HB4xp67_ASAP7_75t_R)
   1739.4 v u_slice3/input4174/Y (HB4xp67_ASAP7_75t_R)
   1739.5 v u_slice3/rst_n_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -11.4   slack (VIOLATED)

Inside the slice, ``rst_n`` passes two HB4xp67 cells, which take 335 ps at SS. The tree stage
made the port buffer a delay cell and hold repair added the second, both against the slice's
minimum input delay for ``rst_n``. The top's path from the synchronizer's output to the slice
pin takes 685 ps, and with both cells the path misses by 11.4 ps. The same path had +3.0 ps in
run 10. It was not studied further in this run.

What was not run
----------------

The run did not start from an empty build folder, and its top routing stage came from a scratch
run of the same script and database. The hand-off was not run.
