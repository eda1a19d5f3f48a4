Run 13: partition clock leaves and repeaters after routing
=========================================================

Run 13 is one ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7`` from a clean checkout at
b1946b8, with ``build/`` linked to an empty folder. It was started at 09:01 and ended at 11:58 UTC.

Both partitions end SIGNOFF PASS. The top ends SIGNOFF OPEN on one pin's slew under its row in
signoff/pending (``side_buffer_50/A``, 0.3236 ns at SS against 0.32 ns), and flat timing fails
hold at FF by 7.1 ps on clk input ports. Every other own check passes. The miss of run 12,
``u_slice3/clk``, is cleared.

The partition clock pin's slew
------------------------------

Run 12's top missed one pin: ``u_slice3/clk`` at 0.336 ns at SS against 0.32 ns. Global routing
gives the clock layer range (M4 and up) only to clock nets that drive no sink, and routes those
first. A leaf net, which drives sinks, is routed as a signal on M2 and up. The tree builder put
``u_slice2/clk`` and ``u_slice3/clk`` on one BUFx8 leaf at (88.8, 84.6) um, west of the batch
former, so the wire to ``u_slice3/clk`` ran 218 um round the batch former, 217 um of it on M2
and M3.

1677c14 adds flow/top_clock.tcl, which only the top's tree stage reads (its make inputs list
it, so an edit of it rebuilds no partition). A partition clock pin farther than 40 um from its
leaf driver gets a copy of that driver beside it, on the driver's parent net, and the pin alone
on the copy's output. The long wire is then on the parent net, which drives only buffers: it is
routed first, on M4 and up, and its driver is the larger tree buffer. Four of the five pins
were copied; ``u_batch/clk`` stays on its driver, 20.9 um away.

Global routing alone on run 12's tree-stage database, with and without the copies, gave these
slews on global routing's parasitics, before the routing stage's repair:

.. list-table::
   :header-rows: 1

   * - Pin
     - Run 12's tree
     - With the copies
   * - ``u_slice3/clk``
     - 460.1 ps
     - 24.9 ps
   * - ``u_slice2/clk``
     - 333.9 ps
     - 22.9 ps
   * - the copies' inputs, worst (``clkbuf_partition_3/A``)
     -
     - 270.7 ps

A trial on run 12's partitions
------------------------------

The top was built again from its tree stage at 1677c14 in a scratch folder, at 7 threads, on
run 12's partitions and their sign-off folders. The copies cleared both partition clock pins.
The trial found two faults:

* The top's sign-off ended SIGNOFF OPEN on one pin's slew, ``side_buffer_56/A`` at 0.345 ns at
  SS (0.3315 at TT, 0.3247 at FF). Its net, ``net1561``, runs from a buffer at (149.3, 63.9) um
  in the channel west of the batch former over the north margin into the east channel: 157 um
  on M3 and 26 um on M2, where its placed pins are 70 um apart. The ECO stage's rerouting
  session had repaired 3 slew misses and rerouted 10 nets, and this pin rose over the limit in
  the reroute. Repair buffers a net by its own Steiner estimate of the wire, and a second round
  of repair and reroute left the net as it was.
* Flat timing missed hold at FF by 10.9 ps, on ``echo_data[22]`` into
  ``u_echo_fanout.record_row[10]``. In flat timing the port budgets count from the mean clock
  arrival over every register of the design, most of them inside the slices. The copies had
  taken the long wire off the weaker leaf and brought the slices' clocks earlier: on placement
  parasitics at SS, ``u_slice2/clk`` from 232.2 to 201.7 ps and ``u_slice3/clk`` from 239.1 to
  205.3 ps. The flat design's mean at FF fell from 354.8 ps (run 12's fourth pass) to 331.3
  ps, while the top's own port registers stayed near 355 ps, so the top's inputs arrived 23.5
  ps earlier against its registers.

Every other check of the top's sign-off passed: setup +21.7 ps, hold +9.9 ps, port skew 44.6
ps at SS.

Two commits fix them:

* 4c2afa5: each copied pin gets BUFx4 clock buffers between the copy and the pin, one at a
  time, while one more brings its arrival at the slow corner nearer to the one before the copy.
  On run 12's placement ``u_slice2/clk`` returns to 230.5 ps and ``u_slice3/clk`` to 234.4 ps
  with one buffer each. ``u_slice0/clk`` (229.5 against 234.8 ps) and ``u_slice1/clk`` (223.4
  against 235.5 ps) keep none, since one buffer adds about 29 ps.
* b1946b8: at the top, the ECO stage's rerouting session gives each pin over the slew limit on
  the extracted parasitics, whose path along its net's routed wire is longer than 60 um, a BUFx4
  repeater at the middle of that path, moved along the path off any partition. A miss left
  after the reroute starts another round on the database that the round wrote, up to three
  rounds. On the trial's routed top the session put three repeaters in (``credit_queue[16]`` at
  162.2 um along its wire, ``net1561`` at 182.9 um, ``credit_valid[3]`` at 168.0 um), rerouted
  14 nets, and ended its first round with setup +21.7 ps, hold +9.9 ps and no slew miss.

The top was built again from its tree stage at b1946b8 on run 12's partitions (a second scratch
folder). Its ECO stage put in two repeaters and ended its first round with no slew miss, and
the only item that failed in its sign-off was the stale slew row of signoff/pending ("nothing
fails under the pending row"): setup +21.4 ps, hold +9.8 ps, port skew 47.1 ps at SS. Flat
timing still missed hold at FF, by 8.4 ps, on the same kind of path, an input port into one of
the top's first registers. The mean register clock arrival by instance at FF (flat timing, on
sign-off's parasitics) shows why:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run 12, fourth pass
     - Trial at 1677c14
     - Trial at b1946b8
   * - the top's own (1,489)
     - 350.6 ps
     - 355.2 ps
     - 351.3 ps
   * - ``u_slice0`` (5,168)
     - 318.9 ps
     - 314.8 ps
     - 312.5 ps
   * - ``u_slice1``
     - 327.8 ps
     - 328.4 ps
     - 323.2 ps
   * - ``u_slice2``
     - 347.4 ps
     - 327.4 ps
     - 331.7 ps
   * - ``u_slice3``
     - 433.2 ps
     - 341.8 ps
     - 345.9 ps
   * - ``u_batch`` (2,074)
     - 337.2 ps
     - 346.2 ps
     - 341.4 ps

The slices' registers come 5 to 39 ps before the top's own even with the arrivals restored at
the tree stage, since the tree stage balances on placement parasitics. Run 12 passed flat hold
only because ``u_slice3``'s detoured leaf made its clock 80 ps late, which lifted the mean over
all registers. The fix is not in this run: either the partitions' clocks are balanced to the
top's registers on routed parasitics, or the top's flow repairs its clk inputs' hold against a
minimum below the budget's by that offset.

A first start at 1677c14, stopped
---------------------------------

``make signoff`` was first started at 07:15 from a clean checkout at 1677c14, beside the trial.
It had built both partitions and placed the top when the trial's faults were found, and it was
stopped at 09:01, before the top's tree stage. Its slice differed from run 12's from the tree
stage on (``cmp``), as the slice's tree-stage database has before when built again from the
same placement; the batch former's databases were byte for byte run 12's. Run 13 then started
again from an empty folder at b1946b8.

Partitions
----------

Both were built side by side at 4 threads. The slice's databases differ from run 12's from the
tree stage on, as before; the batch former's are byte for byte run 12's.

.. list-table::
   :header-rows: 1

   * -
     - queue_slice
     - batch_former
   * - Cells placed, final; utilization
     - 31,527; 60.5%
     - 10,051; 57.8%
   * - Setup at SS, hold at FF (sign-off)
     - +22.7 ps, +8.6 ps
     - +29.2 ps, +7.9 ps
   * - Port skew, functional, SS
     - 10.0 ps
     - 13.1 ps
   * - Power, IR drop
     - 13.84 mW, 0.24%
     - 3.11 mW, 0.21%
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks

The top
-------

The tree stage copied the leaf drivers of the four slice clock pins and gave ``u_slice2/clk``
and ``u_slice3/clk`` one BUFx4 each (230.5 and 234.4 ps at SS on placement parasitics, against
232.2 and 239.1 ps before the copies). Detailed routing converged in 5 iterations (4,763, 882,
573, 28, 0). The ECO stage found setup -3.8 ps, hold +5.5 ps and 18 slew misses on extraction,
and 7 after its swaps. Its rerouting session put in three repeaters (``_00741_``,
``credit_queue[17]`` and ``credit_valid[3]``) and left three misses to repair:

* ``u_intake.input_data[4]$_DFF_P_/SI`` and ``u_intake.input_data[2]$_DFF_P_/QN`` were "not
  found in the database": the procedure looks pins up by their name in the report, with its
  escapes, and the second is an output pin. This is a fault of the procedure;
* ``net1560`` was left because the procedure found its longest path along the routed wire to be
  0.0 um, which cannot be right for a net that misses on slew; its load ``side_buffer_50/A`` is
  the pin that sign-off failed. This fault was not studied.

.. list-table::
   :header-rows: 1

   * -
     - snipefish
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open: electrical
   * - Setup at SS, hold at FF
     - +21.2 ps, +10.1 ps
   * - Port skew, functional, SS
     - 51.1 ps (limit 62.5 ps)
   * - Slew
     - ``side_buffer_50/A`` 0.3236 ns at SS, in both modes; every clock pin passes
   * - Power, IR drop
     - 62.02 mW (block, estimate), 0.73%
   * - Cells placed, final; utilization
     - 9,734; 79.1%

Own checks
----------

The floorplan check passes at every level (60.5%, 57.8% and 79.1%; SLVT 0, 1 and 4 cells) and
every scan chain of every level shifts clean. Flat timing::

    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (SS)
    snipefish        21.2          0.0       15.9          0.0
    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (FF)
    snipefish       374.8          0.0       -7.1        -15.8

The hold miss is ``scan_in[3]`` into ``u_register_file.hash_mask[83]`` (SI, timed in
functional mode), from the reference register that flat timing takes in ``u_slice2``. A
flat-timing row goes back into signoff/pending.

What was not run
----------------

The hand-off was not run on this build. The two faults of the repeater procedure and the
partitions' early clocks are open. The session's time ran out after the run, so no further
pass was made.
