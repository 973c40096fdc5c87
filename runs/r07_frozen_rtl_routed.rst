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
   * - detailed routing
     - -81.8
     - -1.26
     - +15.7
     - 70,298
     - global-route parasitics; 1 router violation; 9,694.5 um2
   * - sign-off, extracted
     - -139.2
     - -12.97
     - -10.8
     - 70,298
     - func at SS and FF; see below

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

Detailed routing
----------------

Detailed routing took 117 minutes on 14 threads and 32 GB. The router's count fell from 41,291 after the first
pass to 26 by the eighth, and one violation remained after all 64 passes. The layout was then filled, streamed
to GDS with the platform's KLayout technology (the SRAM cells empty, as the kit has no layout for them), and
judged by the whole ``signoff`` run and the own checks.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41291.   (pass 0)
   [INFO DRT-0199]   Number of violations = 26.      (pass 8)
   [INFO DRT-0199]   Number of violations = 1.       (pass 64)
   check_cells: PASS hold_share (6.28%, 6065 hold cells of 609.2 um2, limit under 8.0%)
   check_cells: PASS slvt_share (3.83%, 2689 of 70298 cells (3.11% of the area), limit 25.0%)
   check_cells: FAIL local_density (worst 79.0% over 242 bins of 9.99 x 9.99 um, 53 at or over 70.0%)
   check_clocks: FAIL clock_slew/clk/SS/func (worst 237.7 ps at clock_split_buffer_1425771/A, 54 of 13419 pins over 80.0 ps)
   check_clocks: FAIL core_skew/clk/SS/func (173.7 ps from 407.2 to 580.9 ps, limit 80.0 ps)

Sign-off on the routed layout
-----------------------------

A first whole run (``signoff run signoff/fretwork_roe.toml -D flow=build/runB --record``, 12 jobs) judged every
check but ``rtl``, ``goals`` and ``record``, and was stopped while ``rtl`` was still proving after 55 minutes. A
second whole run of the same layout, with ``patience = 4`` and 5 jobs, then ended in 102 minutes, ``rtl`` taking
most of it, and wrote ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL only because the pending list still held
rows for ``rtl`` and ``record``, which both passed. Those two rows are now removed, and each failure that remains
stands under a pending row, so the run should give SIGNOFF OPEN; it was not repeated to show that. Lock, design, bench, coverage and mutants passed, and so did every check not named below (the first run's
pending list also held rows for checks that then passed, which failed them as stale rows).

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 6112 s
           fail pending/*: nothing fails under the pending row fretwork_roe:rtl: remove the row
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fretwork_roe:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fretwork_roe (not signed off): 23 passed; failed: rtl, record; open: routing, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - slack
     - setup -139.2 ps in func at SS (669 endpoints, TNS -12.97 ns), drain select to bank 7 write data; hold
       -10.8 ps in func at FF (28 SRAM write-data endpoints); in shift, setup -4.455 ns from ``rst_n`` into the
       functional inputs and hold -30.0 ps from ``ring_rst_n`` to its synchronizer
   * - electrical
     - data slew over 150 ps on 938 pins at SS, worst 447.7 ps
   * - clocks
     - register clock slew over 60 ps at TT on 7 pins (86.3 ps); 9 of 274 port registers more than 44.4 ps
       from the mean arrival (71.8 ps at SS)
   * - routing
     - one M3 spacing violation at 176.949, 38.166 um, the one the router left

Passed on the routed layout: size, structure, equivalence of the synthesized and routed netlists, crossings,
gate-level simulation of all twelve runs on both netlists from three random starts and from all ones,
the routed netlist against the RTL, placement, macros, grid, antennas (the kit has none), parasitics, corners, power
(51.5 mW in the cells and the SRAMs' Liberty, 70.5 mW with the 19 mW that the specification adds for the SRAMs), static IR drop
(1.71% on VDD and 1.73% on VSS), DRC (90 of 448 windows; 56,717 markers in 17 rules that stock blocks break),
LVS (metal traced to every pin; the SRAMs are black boxes), sdc, constrained and exceptions. Of the own
checks, the four-state simulation and the scan flush through all nine chains passed on the routed netlist, and
every bad-input case failed as it must.

The worst setup path runs from a write-back buffer drain select to bank 7's write data in the south-east corner.
The clock arrives at the registers over a spread of 174 ps at SS once the wires are extracted, against 99 ps with
placement estimates: the split buffers fed from the level above sit at the end of long, unshielded upper nets,
and the clock nets lost their double-spacing rule. The shift-mode misses are the reset pins timed as data into
the functional inputs at the 10 ns scan period, and the data-slew misses are long nets that no repair has seen
since global routing. The next run keeps the tree's rule on the upper nets, clusters the leaves tighter instead of
splitting them afterwards, lowers the placement density in the centre band, and adds a repair stage on the routed
database.

.. image:: img/r07_route.png
   :width: 600

The picture shows the routed layout with its rows filled, so the standard-cell area reads as uniform.

After the run
-------------

The shift constraints of commit d32e8a0 hold both resets high by case analysis, since the tester keeps them
inactive while the chains shift. ``signoff run signoff/fretwork_roe.toml --only slack -D flow=build/runB`` on this
layout then passed shift setup, and left shift hold with the functional SRAM write-data miss:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 594 s
           fail setup/func/SS: -0.13916 ns (at least 0), ... 669 of 21010 endpoints miss, by 12.97 ns in all
           fail hold/func/FF: -0.010837 ns (at least 0), ... 28 of 20997 endpoints miss, by 0.1293 ns in all
           fail hold/shift/FF: -0.010837 ns (at least 0), ... 28 of 20997 endpoints miss, by 0.1293 ns in all
