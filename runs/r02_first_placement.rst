Run r02: first placement of the full netlist
============================================

The first full RTL (W = 128) was taken through synthesis, floorplan, power grid, scan flop swap,
global placement, repair and detailed placement by the project's flow (``make place``, 8 threads).
Timing is the SS corner with placement parasitics, ideal clocks, 5% OCV, 10% on the SRAMs, 27 ps
uncertainty and scan flops in, in the functional mode.

.. code-block:: text

   place: 48018 standard cells, 7093.0 um2
   Design area 21455 um^2 55% utilization.
   worst slack max -688.83
   tns max -1222394.50

The worst 128 endpoints (``commit_bitmap``, ``u_window.wb_bypass``) end a path of 30 OR5 and OR4
gates in series through FZ. The RTL wrote the first-zero position as a running OR over 128 indices,
which the front end kept as a chain, and the default ABC script did not rebalance the log-depth
prefix tree either. The next families were the bank write bus (-469 ps, 1,660 macro pins), fed by the
same-cycle issue decision through the drain select, and the write-back buffer's allocation (-454 ps).

Fixes for the next run:

* the position encoders and buffer selects written as balanced reductions
  (``roe_first_one``, ``roe_select``);
* synthesis balances the AIG before mapping and maps ``roe_prefix_and``, ``roe_first_one`` and
  ``roe_select`` as separate modules before flattening;
* the drain no longer waits for the arbitration result, and credits are counters.

Not run: clock tree, routing and sign-off, which this bar does not need.
