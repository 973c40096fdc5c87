Run r08: a tree balanced to its latest register
=============================================

Run r07's placement (RTL freeze 4537327, ``build/runB/3_place.odb``) went through the clock-tree stage of commit
d32e8a0 and on to global routing (``make grt FLOW_OUT=build/runC``, 6 threads). Only the tree changed. Run r07's
routed tree had shown 174 ps of register skew and 238 ps of clock slew once extracted, against 99 ps and 91.5 ps
with the placement estimate that it had been built to, so this run judges the tree with the platform's clock-wire
estimate, which had come within about 25 ps of the extracted latencies.

What the tree stage now does
----------------------------

The tree builder's tree is left as it is. Clock nets whose edge is slower than 65 ps at SS get a BUFx12f repeater
halfway towards each far group of sinks (111 repeaters over four passes). The registers on the 936 nets that also
fed buffers or clock gates get a leaf buffer of their own. Delay stages then balance the latencies to the latest
register, first ahead of the 54 clock gates (86 stages in three rounds) and then ahead of the 1,231 leaf drivers
(1,605 stages in four rounds). Each round timed the tree, measured each stage's delay (BUFx2 about 19 ps, HB1 to
HB4 about 30, 35, 50 and 78 ps at SS) and legalized the new cells.

The same estimate, the same corner and the own clock check (``scripts/check_clocks.tcl`` with
``PARASITICS=placement``) on both trees:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core skew, SS
     - Worst clock edge, SS
     - Clock pins over 80 ps
   * - r07 (``build/runB/4_1_tree.odb``)
     - 133.1 ps (385.8 to 518.9 ps)
     - 168.1 ps at a split buffer
     - 69 of 13,419
   * - r08 (``build/runC/4_1_tree.odb``)
     - 30.3 ps (488.7 to 519.0 ps)
     - 67.3 ps at a leaf buffer
     - 0 of 18,526

At TT the r08 tree gave 28.7 ps of skew and a worst edge of 63.1 ps, at a leaf buffer's input. The register clock
pins themselves stay under 35 ps.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r07
     - r08
   * - setup, before repair
     - -101.0 ps, 1,939 endpoints, TNS -61.5 ns
     - -99.4 ps, 2,183 endpoints, TNS -86.2 ns
   * - setup, after repair
     - -39.9 ps, 6 endpoints
     - -35.3 ps, 205 endpoints, TNS -0.97 ns
   * - hold, before repair
     - -89.3 ps, 3,884 endpoints
     - -73.6 ps, 6,486 endpoints
   * - hold buffers
     - 3,743 (4.05% of cell area)
     - 6,382 (6.46%)
   * - after hold repair
     - setup -80.0 ps, TNS -0.29 ns, hold +4.6 ps
     - setup -64.3 ps, TNS -8.0 ns, hold +0.2 ps
   * - stage time
     - 35 minutes
     - 102 minutes

The balanced tree costs hold. Its sinks arrive within 30 ps of each other, but about 500 ps after the clock pin,
and the branches part close to the root, so the 5% derates leave some 45 ps between a launch and a capture on
different branches. Of r08's 6,382 hold buffers, 5,364 sit on scan inputs, where the chains stitched by location
before the tree pass from one leaf to another at almost every flop (2,796 of r07's 3,743). Cells, local density
and the hold share after the tree (``scripts/check_cells.tcl`` on ``4_cts.odb``):

.. code-block:: text

   r07: 67374 standard cells, 9372.5 um2; hold_share 4.05%; slvt_share 2.48%; local_density 77.4% worst, 32 bins >= 70%
   r08: 72546 standard cells, 10009.8 um2; hold_share 6.46%; slvt_share 2.31%; local_density 84.5% worst, 66 bins >= 70%

Global routing
--------------

Global routing found no overflowing edge (r07: 14), and read setup -170.2 ps and hold -36.2 ps before repair
(r07: -198.5 ps and -46.0 ps). The repair that followed stopped in the incremental router (GRT-0229, a vertical edge usage of 65535
against a limit of 3,400 at grid cell 282, 141) in the first pass of setup repair, after
``repair_design`` had inserted 498 buffers on 303 nets. The global-route stage now repairs on the routes as they
stand and routes the design afresh after the repair. The run was not taken further, since run r09 had by then
removed most of the hold buffers that the tree had cost.

No picture is kept of this run, since nothing past global routing was used.
