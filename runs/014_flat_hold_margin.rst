Run 14: repeaters on every branch, and a hold margin on the top's clk inputs
============================================================================

Run 14 was built in one checkout with ``build/`` linked to an empty folder. The checkout was
cloned at 14f759e at 12:43 UTC, and ``make -j 2 THREADS=4`` built both partitions and their views
there (12:43 to 14:22). At 13:54, while the slice was in detailed routing, the checkout was moved
on to be57e0a, which changes only files that no partition stage reads (flow/top_eco.tcl,
constraints/snipefish.func.sdc and signoff/pending). ``RECORD=1 make signoff THREADS=4
TOP_THREADS=7`` then ran from 14:22 to 15:28. It found both partitions up to date, since a stage's
stamp is the content of its inputs, and it built the top from synthesis. Every stage that it ran
used be57e0a.

* The batch former ends SIGNOFF PASS. Its databases are byte for byte run 13's up to final.odb.
* The slice ends SIGNOFF FAIL on six pins' slew, 0.3217 ns at FF against 0.32 ns, all on one net.
  Run 13's slice had no slew miss. The slice's tree stage does not repeat from run to run, and
  the new slice differs from run 13's from that stage on.
* The top fails only its ``levels`` check, on the slice's verdict. Every check of its own passes,
  electrical included: setup +24.2 ps at SS, hold +9.9 ps at FF, port skew 55.9 ps at SS.
* Flat timing passes at both corners for the first time since run 12: setup +22.3 ps at SS and
  hold +7.8 ps at FF (run 13: -7.1 ps).
* Every own check passes.

Both of the top's open items from run 13 are cleared. The slice's slew miss is new. It stands in
signoff/pending, and the sign-off reruns below give the verdicts under that row.

The repeater procedure
----------------------

Run 13's ECO stage left ``side_buffer_50/A`` at 0.3236 ns, through two faults of its repeater
procedure. 14f759e moves the procedure into flow/top_eco.tcl, which only the top's ECO stage
reads, so that later edits of it leave the partitions' ECO stage as it is. be57e0a mends it.

* **Branches inside a segment.** The router can start a branch inside a straight segment of the
  wire rather than at one of its ends. ``net1560``'s branch to ``side_buffer_50/A`` left the M2
  segment from (148.725, 109.701) to (149.157, 109.701) um at x = 148.761 um. The procedure's
  graph had no node there, so the pin had no path from the driver, and the empty path was
  measured as 0.0 um. The graph now splits each segment at every node that lies inside it. On
  run 13's ECO database the pin's path is then 184.2 um long, against 71 um between the placed
  pins: the wire runs north to y = 165.7 um and back.
* **Pin names.** The report names pins without the database's escapes, and the procedure looked
  them up in the database by that name. It now finds each pin in the timing graph, by the name
  as reported and else with its brackets escaped. A driver over the limit is left to
  repair_design.

A pin that has no path along its wire is now reported as such, not as 0.0 um.

The hold margin on the clk inputs
---------------------------------

Run 13's flat timing missed hold at FF by 7.1 ps, on ``scan_in[3]`` into
``u_register_file.hash_mask[83]``. The top's own sign-off met the same path by 13.9 ps. The path
is the same in both analyses, and so is the capture clock (407.6 ps at FF). Only the reference
of the budgets differs:

* the top's sign-off takes a register near the mean clock arrival over the top's own registers,
  ``u_echo_fanout.echo_row[13]``: 331.3 ps at FF, early;
* flat timing takes one near the mean over every register of the block,
  ``u_slice3/...slot_signature[3]``: 310.2 ps.

The partitions' registers, nine in ten of the block's, are clocked earlier than the top's.
be57e0a therefore sets the minimum input delay of ``desc_*``, ``echo_*`` and ``scan_in[0]`` to
``scan_in[9]`` to -30 ps in the flow only: the 21.0 ps measured, and 9 ps for the slice's tree,
which differs from run to run. Sign-off reads the constraints with ``SIGNOFF_MODE`` set and
keeps the budget of 0. The hold repair now leaves those inputs with margin at the top:

.. list-table::
   :header-rows: 1

   * - Ports
     - Hold at FF, run 13
     - Hold at FF, run 14
     - Setup at SS, run 13
     - Setup at SS, run 14
   * - ``desc_data``
     - 23.3 ps
     - 45.9 ps
     - 114.2 ps
     - 30.5 ps
   * - ``echo_data``
     - 16.7 ps
     - 40.9 ps
     - 255.1 ps
     - 167.7 ps
   * - ``scan_in``
     - 13.9 ps
     - 24.4 ps
     - 286.0 ps
     - 206.4 ps

These are the top's own sign-off figures, the worst over each group's ports in functional mode.
The ``scan_in`` hold figure includes chain 10 on ``reg_clk``, which has no margin. ``desc_data``'s
setup slack at SS fell by 83.7 ps, to 30.5 ps; its paths were not read.

Trials on run 13's partitions
-----------------------------

The top was built from placement at be57e0a's flow in a scratch folder, at 7 threads, on run
13's partitions and their sign-off folders. In that trial the pin lookup still escaped every
name.

* The ECO stage put in four repeaters and ended its first round with no slew miss.
* The top's sign-off failed only on the stale slew row of signoff/pending ("nothing fails
  under the pending row"). Setup was +19.8 ps and hold +9.7 ps.
* Flat timing passed: setup +19.8 ps at SS and hold +8.7 ps at FF.

The ECO stage alone was then run again on the same routed database at 4 threads, with the lookup
by reported name. It also found ``u_slice2``'s two ``config_data`` pins, which the escaped names
had missed, and put in six repeaters. It ended its first round with no slew miss, setup +20.0 ps
and hold +9.7 ps.

The slice's slew miss
---------------------

The slice's ECO stage read 20 slew misses on extraction. Its threshold-voltage swaps took the
driver ``place2698`` (BUFx6f) to SLVT and left six loads of ``net2695`` over the limit, up to
321.7 ps. A partition keeps its routing for slew misses alone, so they went to sign-off, which
measured 0.3217 ns at FF on ``_32267_/A2``.

``net2695`` has 49 loads, most of them OA211x2 and OA222x2 inputs, spread over 44 x 8 um. Its driver sits at
the east end, 42 um from the far loads, and its wire is 131 um long: 52 um on M3, 44 um on M2,
28 um on M4. The slew is the wire's. On the ECO stage's extraction it is 78.8 ps at the driver's
output and 321.7 ps at ``_32267_/A2``. On placement parasitics the same pin reads 122.7 ps, so no
repair before detailed routing saw the net.

Three fixes were tried in scratch sessions on the slice's routed database:

* **SLVT on the driver's own driver** (``_32074_``, AOI22x1) sharpens ``place2698``'s input slew
  from 55.6 to 54.9 ps. The far pin moves from 321.73 to 321.66 ps.
* **The ECO stage's rerouting session for the slice**, at 4 threads. The first session kept the
  misses; its rule was set aside here. repair_design repaired the net, hold repair put in 2
  cells, and 5 nets were rerouted. The router stopped once with DRT-1231 on a pin without an
  access point, and the stage removed that net's wire and started it again. Its first iteration
  then ended with 1,004 violations, 456 of M1 and 526 of M2 metal spacing, across the slice
  rather than at the changed nets. That is run 7's figure (1,037), and the session was stopped.
* **The driver's swaps in the flow**, R to LVT to SLVT, had already taken the misses from 20 to 6.

The fix that the cause calls for is to split such a net before detailed routing: a fanout limit
at placement, or a routing-stage repair that sees the detailed wire's resistance. Neither was
run; each rebuilds the slice, and with it the top. The slice's routing stage was run again in a
scratch folder with a probe of this net after global routing. On global routing's parasitics
``_32267_/A2`` reads 248.1 ps and the driver's output 131.6 ps. That is inside the 288 ps that
the stage repairs to, 10% inside the limit, and detailed routing then added 30%. A routing-stage
margin would need about 25% to catch this net, and its cost over the whole slice was not
measured.

Partitions
----------

.. list-table::
   :header-rows: 1

   * -
     - queue_slice
     - batch_former
   * - Cells placed, final; utilization
     - 31,527; 60.5%
     - 10,051; 57.8%
   * - Setup at SS, hold at FF (sign-off)
     - +22.3 ps, +8.1 ps
     - +29.2 ps, +7.9 ps
   * - Port skew, functional, SS
     - 10.3 ps
     - 13.1 ps
   * - Power, IR drop
     - 13.84 mW, 0.24%
     - 3.11 mW, 0.21%
   * - Slew
     - six loads of ``net2695`` at 0.3217 ns at FF
     - passes
   * - Verdict in ``make signoff``
     - SIGNOFF FAIL, 26 passed, failed: electrical
     - SIGNOFF PASS, 26 checks

The top
-------

The tree stage copied the leaf drivers of the four slice clock pins (43.4, 46.7, 96.0 and 140.3
um from their leaf drivers). Detailed routing converged in 7 iterations (5,034, 917, 658, 33,
10, 10, 0).

The ECO stage read setup -14.3 ps, hold -6.0 ps and 13 slew misses on extraction, and 2 slew
misses after its swaps. Its rerouting session put in two repeaters: ``credit_queue[19]`` at
167.1 um along its wire, and ``net1199``, a ``u_slice2`` pin's net, at 171.9 um. It rerouted 12
nets and ended its first round with setup +24.2 ps, hold +9.9 ps and no slew or capacitance miss.

.. list-table::
   :header-rows: 1

   * -
     - snipefish
   * - Verdict in ``make signoff``
     - SIGNOFF FAIL, 28 passed, failed: levels (the slice's report says FAIL)
   * - Setup at SS, hold at FF
     - +24.2 ps, +9.9 ps
   * - Port skew, functional, SS
     - 55.9 ps (limit 62.5 ps)
   * - Slew
     - passes at every pin in both modes
   * - Power, IR drop
     - 62.03 mW (block, estimate), 0.73%
   * - Cells placed, final; utilization
     - 9,770; 79.1%

The clk inputs' delay cells raised the top's cell count from 9,734 to 9,770. Port skew rose from
51.1 to 55.9 ps, on ``u_grant_port.grant_valid`` at 632.8 ps against a mean of 576.9 ps.

Own checks
----------

* **Floorplan.** The check passes at every level: 60.5%, 57.8% and 79.1%, with SLVT on 1, 1 and
  0 cells.
* **Scan shift.** Every chain of every level shifts clean.
* **Flat timing**::

    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (SS)
    snipefish        22.3          0.0       23.5          0.0
    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (FF)
    snipefish       370.6          0.0        7.8          0.0

  The worst hold path at FF is ``u_slice0``'s ``bank_aged[1]`` into ``u_batch``'s
  ``bank_aged_q[5]``. The worst input-port hold no longer binds.

Sign-off under the pending row
------------------------------

The slice's miss was added to signoff/pending at e9d8c36, and runs/signoff.csv, renewed by the
run, was committed at 0d25087. The checkout was moved on to 0d25087, and the slice's and then the
top's ``signoff run`` were run again on the same build (15:52 to 16:25), without ``--record``:

* ``queue_slice``: SIGNOFF OPEN, 27 passed, open: electrical (the record check now passes);
* ``snipefish``: SIGNOFF OPEN, 29 passed, open: levels (the slice's open verdict).

The hand-off
------------

``make handoff RUN=14`` ran on this build after ``make signoff``, at be57e0a. It built all 49
files, and the read, reference, GDS, pin and flat timing checks pass. The timing check misses 5,
3 and 3 groups at SS, FF and TT (run 8: 4, 3 and 3), so it ends HANDOFF INCOMPLETE
(handoff/checks.txt):

* output hold reads up to 28.7 ps optimistic, at the batch former's ``force_bank[7]`` at SS;
* the top's ``credit_return`` setup reads 11.5 ps optimistic;
* the top's ``scan_in[4]`` hold reads 10.3 ps optimistic at SS.

The manifest names the commit as be57e0a with "+changes", since the run had renewed
runs/signoff.csv in the checkout.

What was not run
----------------

No fix of the slice's miss was built into a run. A scratch build of the slice from its routing
stage, with the stage's slew margin at 25% rather than 10%, repaired ``net2695`` at that stage
(97.2 ps at ``_32267_/A2`` on global routing's parasitics) with 14 cells more, 31,541 in all, and
the same setup after legalization (+13.0 ps). Its detailed routing had not ended when this record
was written, and nothing of it is in the flow.
