============
Fretwork-ROE
============

Fretwork-ROE is the receive reorder engine of one port of the SmartNIC's reliable datagram transport, a flat ASAP7
block of about 50,000 cells and 11 SRAM macros that takes one descriptor per cycle at 1.125 GHz.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Specification <spec.html>`_
     - Function, units and pipeline, throughput, window width, clocks, resets, memories, floorplan and timing
       budgets.
   * - `Interface specification <interface.html>`_
     - Ports, record formats, classification, register ring and registers, resets, and the outcome wherever requests
       meet. The testbench is written from it.
   * - `Integration <integration.html>`_
     - Clocks, reset sequence, port timing, placement and keep-out, power, the ring, scan and the hand-off views.
   * - `Murphi models <models.html>`_
     - The message and pipeline models, what they cover and what they leave out.
   * - `Design review <design_review.html>`_
     - The plan review's findings, their fixes and the runs that cover them.
