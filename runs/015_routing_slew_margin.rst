Run 15: a 25% slew margin in the partitions' routing stage
==========================================================

Run 15 was built in one checkout with ``build/`` linked to an empty folder. The checkout was
cloned at 79972ff, which holds be0e940: the partitions' routing stage now repairs slew 25% inside
the limit, and the top's stays at 10%. ``RECORD=1 make signoff THREADS=4 TOP_THREADS=7`` ran
twice in that checkout:

* **First call, 17:55 to 20:58 UTC.** It built both partitions, their views and the top from
  synthesis, and signed off both partitions. The slice's sign-off failed on one item only:
  "nothing fails under the pending row queue_slice:electrical:slew/*: remove the row". The
  batch former's passed. The call was stopped as the top's sign-off began, since that sign-off
  would have failed on the slice's verdict alone.
* **The checkout moved.** At 20:27 the checkout was moved on to e55e02b, while the top was in
  detailed routing. The two new commits change no input of any stage: 589e85a changes the
  hand-off scripts, and e55e02b removes the slice's slew row from signoff/pending.
* **Second call, 21:02 to 21:52 UTC.** Every stage was up to date, since a stage's stamp is the
  content of its inputs. The call ran the three sign-off runs and the own checks, all at e55e02b.

The results of the second call:

* ``queue_slice``: **SIGNOFF PASS**, 27 checks. It has no slew miss.
* ``batch_former``: **SIGNOFF PASS**, 26 checks.
* ``snipefish``: **SIGNOFF FAIL**, 28 passed, failed: clocks. Port skew reads 77.0 ps at SS and
  65.0 ps at TT against 62.5 ps, on one register, ``u_grant_port.grant_valid``. Run 14 had
  55.9 ps on the same register. Every other check of the top passes.
* **Flat timing** passes: setup +21.6 ps at SS and hold +9.2 ps at FF.
* **Own checks.** The floorplan check and scan shift pass at every level.

The slice's routing stage
-------------------------

Run 14's slice missed slew at six loads of ``net2695``, at 0.3217 ns at FF. On global routing's
parasitics that net read 248.1 ps, inside the 288 ps that the routing stage repaired to, and
detailed routing added about 30%. With the margin at 25% the stage repairs to 240 ps:

* it found 24 slew misses on global routing's parasitics and ended with 31,541 cells;
* setup after legalization was +13.0 ps, the same as in the scratch build of run 14;
* detailed routing converged in 7 iterations (14,650, 2,568, 2,243, 50, 5, 5, 0);
* the ECO stage read 2 slew misses on extraction and none after its threshold-voltage swaps,
  and kept the routing.

The batch former takes the same margin. Its setup at SS fell from +29.2 ps (run 14) to +21.9 ps.
Its paths were not read.

Partitions
----------

.. list-table::
   :header-rows: 1

   * -
     - queue_slice
     - batch_former
   * - Cells placed, final; utilization
     - 31,541; 60.6%
     - 10,051; 57.8%
   * - Detailed routing, violations by iteration
     - 14,650, 2,568, 2,243, 50, 5, 5, 0
     - 5,584, 1,329, 1,181, 41, 2, 2, 0
   * - Setup at SS, hold at FF (sign-off)
     - +21.6 ps, +5.5 ps
     - +21.9 ps, +7.9 ps
   * - Port skew, functional, SS
     - 10.1 ps
     - 12.9 ps
   * - Power, IR drop
     - 13.84 mW, 0.24%
     - 3.11 mW, 0.21%
   * - Slew
     - passes
     - passes
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks

Global routing ended with no overflow at every level. The slice's hold slack is 2.6 ps below run
14's, on ``enq_entry`` inputs into their registers. The batch former's mutant run left one
control mutant alive, as in run 14: ``rtl/age_matrix.sv:126``, ``~rst_n`` stuck at 0 in the
logic of ``u_age.order_enable``.

The top
-------

Detailed routing converged in 8 iterations (4,682, 834, 778, 24, 7, 2, 2, 0). The ECO stage read
setup -11.1 ps, hold +3.1 ps and 12 slew misses on extraction, and 3 slew misses after its swaps.
Its rerouting session put in three repeaters: on ``net1237`` at 234.1 um along its wire, on
``credit_queue[18]`` at 160.6 um and on ``net461`` at 152.1 um. It ended its first round with
setup +21.6 ps, hold +10.0 ps and no slew or capacitance miss.

.. list-table::
   :header-rows: 1

   * -
     - snipefish
   * - Verdict
     - SIGNOFF FAIL, 28 passed, failed: clocks
   * - Setup at SS, hold at FF
     - +21.6 ps, +10.0 ps
   * - Port skew, functional
     - 77.0 ps at SS, 65.0 ps at TT, 56.2 ps at FF (limit 62.5 ps), all on
       ``u_grant_port.grant_valid``
   * - Slew
     - passes at every pin in both modes (worst ``place1433/A``, 0.3172 ns at SS)
   * - Power, IR drop
     - 62.04 mW (block, estimate), 0.82%
   * - Cells placed, final; utilization
     - 9,777; 79.1%

The port skew miss
------------------

At SS, sign-off puts ``u_grant_port.grant_valid``'s clock at 0.657 ns against a mean of 0.580 ns
over the 177 port registers of ``clk``. The ECO stage measured the same register 77.6 ps after
its mean on its own extraction. The register's clock path at SS, late:

* ``clkbuf_3_5_0_clk_regs``, 570.3 ps;
* the leaf driver ``clkbuf_leaf_29_clk_regs`` (BUFx8), 620.2 ps;
* ``clkbuf_far_02075`` (BUFx4) and its wire, 66.4 ps more, into the register's clock pin.

The tree stage gives a register its own buffer when it stands more than 40 um from its leaf
driver (flow/cts.tcl). This register stands on the south edge at (262.4, 4.3) um, beside its
output pin, and in run 7 it read 79.5 ps of clock slew at TT without such a buffer. The buffer
adds its own delay behind the leaf driver's. The ECO stage balances only port registers that are
clocked early (flow/clock_balance.tcl), so nothing moved this one. Run 14 had 55.9 ps on the
same register (0.633 ns against 0.577 ns).

Own checks
----------

* **Floorplan.** The check passes at every level.
* **Scan shift.** Every chain of every level shifts clean.
* **Flat timing**::

    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (SS)
    snipefish        21.6          0.0       25.3          0.0
    (ps)        setup WNS    setup TNS   hold WNS     hold TNS   (FF)
    snipefish       373.2          0.0        9.2          0.0

  At FF the least port hold slack is 14.4 ps, at ``u_slice0``'s outputs and at ``u_batch``'s
  inputs.

The fix for the port skew, tried from the ECO stage
---------------------------------------------------

flow/top_eco.tcl now takes late port registers in the top's ECO stage. A port register more
than 3% of the period after the mean, on the stage's extraction, sends the stage to its
rerouting session. There the register's own buffer takes its input from the net ahead of its
leaf driver, one level up the tree, before early leaf nets are buffered. The register must be
the only load of a buffer; any other late register is reported and left. The two port register
procedures of flow/eco.tcl are wrapped in flow/top_eco.tcl, so the partitions' ECO stage keeps
its inputs.

The top was built from its ECO stage in a scratch folder, at 7 threads, on run 15's routed
database and partitions:

* ``clkbuf_far_02075`` moved from ``clknet_leaf_29_clk_regs`` to ``clknet_3_5_0_clk_regs``.
  With the rest of the round, 24 nets were rerouted, and detailed routing converged.
* The round ended with setup +24.9 ps, hold +1.7 ps and no slew or capacitance miss.
* The top's ``signoff run`` ended **SIGNOFF PASS**, 30 checks. ``grant_valid`` reads 29.7 ps
  from the mean at SS (0.610 ns against 0.581 ns), 28.3 ps at TT and 25.9 ps at FF. Setup is
  +24.9 ps and hold +1.7 ps.
* Flat timing passed: setup +21.6 ps at SS and hold +1.7 ps at FF.

This trial used a first form of the change, which called the new procedures from flow/eco.tcl.
The committed form, with the wrapped procedures, was run again from the same database at 7
threads and wrote a byte-identical 11_eco.odb. Hold fell from +10.0 to +1.7 ps, and that path was
not read. No whole ``make signoff`` has been made with the change.

The hand-off
------------

``make handoff RUN=15`` ran on this build after the last ``make signoff``, at e55e02b. It built
all 58 files, with the early timing models that 589e85a adds (``LEVEL.CORNER.min.lib``). The
read, reference, GDS, pin and flat timing checks pass. The timing check passes at FF and misses
2 and 1 groups at SS and TT, all at the top (run 14: 5, 3 and 3), so the hand-off ends HANDOFF
INCOMPLETE (handoff/checks.txt):

* every port group of both partitions reads within 10 ps of their sign-off runs at every
  corner, from -4.6 to +7.2 ps;
* the top's ``scan_out`` hold reads up to 24.0 ps more pessimistic than the top's sign-off at
  SS, and 14.8 ps at TT. These ports are driven from the partitions, whose early paths the top's
  sign-off times on their late views;
* the top's ``credit_return`` setup reads 11.7 ps optimistic at SS.

The manifest names the commit as e55e02b with "+changes", since the run had renewed
runs/signoff.csv in the checkout.

What was not run
----------------

* No whole ``make signoff`` with the late port register move.
* The batch former's setup paths, which lost 7.3 ps against run 14, were not read.
* Neither were the paths behind the trial's hold of +1.7 ps.
