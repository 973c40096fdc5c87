Run r07: the frozen RTL through routing
=======================================

RTL freeze is commit 4537327 (W = 192): the wheel offers its due check from registers, and a queue entry's
clock gate opens from the write pointer and held flag alone. The whole flow ran from synthesis with the clock-tree,
global-routing and GDS stages of commits dc88cd6 and 8b094a5 (``make gds FLOW_OUT=build/runB``), 7 threads to the
tree and 14 from global routing on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Note
   * - synthesis
     - 
     - 
     - 
     - 56,593
     - 51,674 after buffers are removed; scan netlist 7,532.6 um2 of cells, 9,313 flops
   * - detailed placement
     - +0.8
     - 0
     - not timed
     - 60,784
     - 8,544.5 um2, SLVT 0.5%; resize 406 s
   * - clock tree, after setup repair
     - -39.9
     - -0.14
     - 
     - 
     - 6 endpoints, led by the issue credits
   * - clock tree, after hold repair
     - -80.0
     - -0.29
     - +4.6
     - 67,374
     - 3,743 hold buffers (4.05% of cell area), SLVT 2.5%
   * - global route, after repair
     - -81.8
     - -1.24
     - -23.9
     - 
     - global-route parasitics; 14 overflowing edges of one track

Clock tree
----------

The tree builder clocked each clock gate's pin rather than the registers below it, so the free registers came out
50 ps ahead of the gated ones (median 350.8 against 399.9 ps at SS). Two BUFx12f stages at the free tree's root
brought them to 384.5 and 401.1 ps. Leaf nets whose sinks lay up to 135 um apart were split onto 48 buffers. With
placement parasitics the register clock pins then spread from 364.6 to 463.8 ps at SS, 99 ps against the 80 ps of
core skew, and 22 pins, all inputs of split buffers fed from the level above, have 81 to 91.5 ps of slew. The
SRAM clock pins have 38 ps of slew.

.. code-block:: text

   cts: median latency 399.9 ps behind gates, 350.8 ps on free branches, 2 delay stages
   cts: median latency 401.1 ps behind gates, 384.5 ps on free branches
   check_clocks: FAIL clock_slew/clk/SS/func (worst 91.5 ps at clock_split_buffer_1425771/A, 22 of 13419 pins over 80.0 ps)
   check_cells: PASS hold_share (4.05%, 3743 hold cells of 379.3 um2, limit under 8.0%)
   check_cells: FAIL local_density (worst 77.4% over 242 bins of 9.99 x 9.99 um, 32 at or over 70.0%)

Setup lost 40 ps through the tree and 40 more in hold repair, whose legalization moved cells up to 18 um. The
worst paths start at registers behind the intake's clock gate and end at free registers, so they carry the skew
between the two kinds.

Global routing
--------------

With the tree builder's double-spacing rule on 125 upper clock nets and an adjustment of 0.25 on every layer,
global routing left 274 overflowing edges, 270 of them horizontal, in a strip at x 110 to 135 um across the centre
band, where the west bank pairs' buses meet the pipeline. Overall usage was 28%. Dropping the rule and leaving 0.15
on M2, M4 and M6 brought the overflow to 14 edges of one track each (M4 and M6), which the detailed router was left
to clear.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              854317        301171           35.25%             0 /  0 /  0
   M4              847330        282946           33.39%             1 /  0 /  7
   M6              811206        211522           26.08%             1 /  0 /  7
   Total          5151176       1272498           24.70%             2 /  0 / 14

Detailed routing started at 05:58 on 14 threads from the global-routing checkpoint; its result, the GDS and
the whole sign-off are recorded here once they finish.

.. image:: img/r07_grt.png
   :width: 600
