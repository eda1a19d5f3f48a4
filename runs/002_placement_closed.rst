Run 2: placement with the restructured pick loop and intake
============================================================

Flow of commit dad4c0a (timing repair at placement) on the RTL of commits fe15598 (batch
former) and 0ee192d (intake), run as ``make -j2 THREADS=4 place-snipefish`` in the main build
folder. Timing is at SS with 5% derates, 38 ps of setup uncertainty, scan flops and ideal
clocks, with estimated placement parasitics.

Every level now meets setup at placement, without SLVT cells. The repair step swapped RVT
cells to LVT where it helped and never needed its SLVT pass. From each level's
``7_place.report``::

    queue_slice   timing repair (step, wns_ps, tns_ps, cells, slvt)
                  before        -36.9      -96.6  29624      0
                  rvt_lvt        20.3        0.0  29660      0
    batch_former  before        -40.1     -115.6  16522      0
                  rvt_lvt        24.4        0.0  16522      0
    snipefish     before         69.6        0.0   8918      0
                  rvt_lvt        69.6        0.0   8918      0

The worst remaining paths are port paths: the slice's candidate register to its ``cand``
pins (+17.2 ps), the batch former's eligibility input register to its scan output through the
chain order (+24.8 ps), and the top's held hash into the FIFO fill count (+63.3 ps). The
partitions' port paths rest on the first budget set (900 ps outside each port).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Flops
     - Outline (um)
     - Utilization
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - queue_slice
     - 29,660
     - 5,136
     - 127.008 x 71.712
     - 0.570
     - -36.9
     - +17.2
     - 0
     - 0%
   * - batch_former
     - 16,522
     - 3,500
     - 32.832 x 153.360
     - 0.552
     - -40.1
     - +24.8
     - 0
     - 0%
   * - snipefish
     - 8,918
     - 1,755
     - 318.816 x 167.184
     - 0.822 (with partitions)
     - +69.6
     - +63.3
     - 0
     - 0%

Against run 1 the batch former gained 171 ps before repair and the top 161 ps. The block
places 29,660 x 4 + 16,522 + 8,918 = 154,080 cells, against the estimate of about 113,000: the
slice is 41% over its 21,000 and the batch former 17% under its 20,000 (``AGE_WIDTH`` 64, the
largest allowed).

Not run: clock tree, routing, hold (ideal clocks), the whole sign-off run. The top was placed
on partition views written from the placed partitions, so its slack is an estimate until the
views are written from routed partitions.
