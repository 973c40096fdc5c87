Run r11: the flow with the calibrated wire estimate
===================================================

Run r11 builds the frozen RTL (synthesis of run r07, RTL freeze 4537327) from the floorplan on with the flow of
commit 408934a, which estimates wires with ``flow/rc.tcl`` in every stage, pads placement by one site and builds
the clock tree of run r10, at 4 threads into ``build/runF``. Global routing used commit 9b19890. It shows what the
repairs in placement and in the tree stage do once they see wires close to sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (platform estimate to the tree)
     - r11 (calibrated estimate throughout)
   * - setup after placement repair
     - -23.8 ps
     - -121.9 ps, TNS -90.7 ns
   * - placement stage time (global, repair, detailed)
     - 28 minutes
     - 19 minutes
   * - core clock sinks at SS, calibrated placement estimate
     - 407.6 to 435.3 ps (27.7 ps)
     - 418.3 to 443.0 ps (24.7 ps)
   * - worst clock pin at SS
     - 71.8 ps
     - 78.3 ps, none over 80 ps
   * - balancing stages
     - 1,737
     - 1,671
   * - setup before the tree stage's setup repair
     - -80.9 ps (platform estimate)
     - -182.8 ps, 3,140 endpoints, TNS -236.1 ns
   * - setup after the tree stage
     - -55.5 ps, TNS -3.23 ns (platform estimate)
     - -138.8 ps, TNS -158.6 ns
   * - hold buffers (on scan inputs), share
     - 1,516 (376), 1.63%
     - 1,057 (431), 1.11%
   * - cells, area after the tree
     - 65,962, 9,177.2 um2
     - 68,688, 9,520.1 um2
   * - worst 10 um bin after the tree
     - 65.6%, none at or over 70%
     - 70.8%, 2 bins at or over 70%
   * - tree stage time
     - 48 minutes
     - 50 minutes
   * - global routing, before repair
     - 0 edges over, 882,127 um, setup -192.9 ps
     - 0 edges over, 890,510 um, setup -166.4 ps

The figures come from the stage logs, ``scripts/check_clocks.tcl`` with ``PARASITICS=placement`` on
``4_1_tree.odb``, ``scripts/check_cells.tcl`` on ``4_cts.odb`` and a trace of the hold buffers to SI pins.

With the calibrated estimate, placement repair ended at -121.9 ps where it had ended near zero, and the tree
stage's setup repair took 2,978 endpoints only from -182.8 to -138.8 ps. The repairs now see the misses that
sign-off found on r07, and show that sizing and buffering alone do not close them. After placement the worst
classes are:

.. code-block:: text

   endpoints  worst (ps)  class (r11 placement, ideal clocks, calibrated estimate)
        168     -121.9    commit_context -> delivery queue entries
         24     -113.7    commit_context -> dlv_data head register
          7      -99.6    u_wheel.now -> u_wheel.ticks_pending
        192      -87.2    commit_context -> u_window.wb_bypass
        192      -86.0    ex_op -> u_window.fz_onehot
         24      -83.7    u_park.state -> u_wb_buffer.drain_select
         50      -78.6    rd_op -> ex_stored_bitmap
          7      -77.4    lookup_sources -> bank 0 address and enable
         24      -55.8    u_wb_buffer.drain_select -> bank 7 write data

The write-back buffer's drain to bank 7, r07's worst path, reads -55.8 ps here. The delivery record path from
the commit register to the delivery queue at the east edge, the window's bypass and find-first-zero paths, and the
issue stage's lookups now lead. Each needs a change at its source, in the RTL or in where the logic sits, rather
than more repair.

Hold repair needed fewer buffers than in r10 (1,057), since the slower estimated wires already delay the short
paths. Two bins in the west end of the centre band reached 70.8%.

The global-route stage (17 minutes) then mended 224 slew violations with 359 buffers, added 153 hold buffers and
routed again without overflow, and read setup -177.8 ps (TNS -136.8 ns) and hold -6.2 ps with the calibrated
global-route estimate. Hold repair had reached zero before the second routing, so the remaining hold miss comes
from the new routes of the nets it changed.

What was not run: detailed routing and extraction of r11.
