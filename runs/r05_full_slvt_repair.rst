Run r05: SLVT repair on every failing endpoint
==============================================

RTL of commit 0aaa602 (W = 192), restarted from run r04's global placement with the one change to
``flow/resize.tcl`` named there: the SLVT pass of ``repair_timing`` takes every failing endpoint
(``-repair_tns 100``) instead of the worst fifth. The bench is unchanged, so the netlist is r04's.

.. code-block:: text

   resize: 60881 cells, 703 SLVT (1.2%)
   worst slack max -42.31
   tns max -275.90
   place: 60881 standard cells, 8549.4 um2
   Design area 22907 um^2 55% utilization.
   worst slack max -39.40
   tns max -251.83

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Placed standard cells
     - 60,865
     - 60,881
   * - Standard-cell area (um2)
     - 8,547.2
     - 8,549.4
   * - SLVT share of cells
     - 1.3%
     - 1.2%
   * - WNS (ps)
     - -45.3
     - -39.4
   * - TNS (ns)
     - -2.90
     - -0.25
   * - Resize stage time
     - 857 s
     - 932 s

The placed design now lies within 5% of the period (WNS no worse than -44 ps), the bar for this stage.
The full pass cost 75 s and 16 cells. Thirteen endpoints still fail. The worst path runs from a due
timer check through issue to the bank inputs:

.. code-block:: text

   u_wheel.due_valid[5]/QN                64.6
   fan-out buffers                       134.6
   issue priority, four OA211 stages     319.7
   source select and fan-out             476.9
   in-flight source compare (XNOR, OR4)  601.3
   miss decision (AND4, AND5, AND4)      674.4
   bank enable, buffer                   761.4
   wire to u_ctx_bank4 in the south row  851.3
   required (setup 50, uncertainty 27)   811.9   slack -39.4

Issue decides the source, compares it with the operations in flight and launches the bank enable in
one cycle, and bank 4 lies in the south row about 90 ps of wire away. The next RTL change moves the
timer check's source into a register a cycle before it competes at issue. Clock tree, hold repair and
routing have not run on this design, and the SRAM timing rests on the typical-only Liberty, so these
figures are estimates.

.. image:: img/r05_place.png
   :width: 600
