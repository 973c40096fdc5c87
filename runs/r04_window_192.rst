Run r04: W = 192 with the drain, credit and wheel paths registered
===================================================================

RTL of commit 0aaa602 (W = 192), flow as in run r03, 6 threads. Since r03 the drain choice is made a
cycle ahead from registered state, credits return from registers, write-back fields and the wheel's
placement start from flops, and EX forms the low bits of the distance earlier. The bench passes all
twelve runs on this RTL (1,000 descriptors per 1,000 cycles, latency 6).

.. code-block:: text

   floorplan: cells 7499.8 um2, macros 14214.4 um2, keep-out 576.0 um2, core 41546.3 um2
   floorplan: core 275.292 x 150.930 um, die 279.612 x 155.250 um (1.8010:1), utilization 53.00%
   resize: 60865 cells, 781 SLVT (1.3%)
   place: 60865 standard cells, 8547.2 um2
   worst slack max -45.27
   tns max -2904.35

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (W = 128)
     - r04 (W = 192)
   * - Synthesized cells, buffers and ties aside
     - 43,784
     - 51,389
   * - Placed standard cells
     - 52,598
     - 60,865
   * - Standard-cell area (um2)
     - 7,410
     - 8,547
   * - SLVT share of cells
     - 2.9%
     - 1.3%
   * - WNS (ps)
     - -134.2
     - -45.3
   * - TNS (ns)
     - -258.8
     - -2.9

.. image:: img/r04_place.png
   :width: 600

The bar for this stage is a WNS no worse than -44 ps (5% of the period), missed by 1.3 ps. The worst
paths:

.. code-block:: text

   u_wheel.due_valid[5] -> u_ctx_bank4 macro input      -45.3 ps
   u_wheel.due_valid[5] -> u_ctx_bank0 macro input      -41.7 ps
   commit_source[5]     -> u_wb_buffer.drain_select      -38.7 ps

A due timer check selects the bank address and enable in the same cycle as issue, and the bank inputs
sit up to the far corners, so these paths carry the issue decision and the wire. The drain choice is
still formed from WB's source compare in one cycle. Both are RTL paths of a few gates too many.

The resize stage repairs only the worst fifth of the failing endpoints in each pass, a limit set while
the design was hundreds of picoseconds short. With 2.9 ns of TNS left and SLVT at 1.3% of cells against
the 25% limit, the next run (r05) lets the SLVT pass repair every failing endpoint.
