Run r13: SLVT tree cells on r12's placement
===========================================

Run r13 builds the clock tree and the global routes again on r12's placed database, with the tree's clock-gate
clones, tree buffers, root and repeaters in SLVT (flow of commit eeee353, tree stage of 8818129). The RTL (freeze
ca2bd44), the floorplan and the placement are r12's. The tree stage ran 60 minutes and global routing 17 minutes, at 3
threads beside the repair's routing of r12. The run folder is ``build/runH``.

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - r12
     - r13
   * - core clock sinks after the tree (placement estimate)
     - 410.0 to 439.8 ps
     - 360.0 to 390.5 ps
   * - setup after the tree (TNS)
     - -14.8 ps (-0.21 ns)
     - -12.6 ps (-0.11 ns)
   * - hold after the tree, at FF
     - +2.5 ps
     - +4.1 ps
   * - hold buffers of the tree stage
     - 1,724
     - 1,720
   * - setup at global routing before its repair (calibrated estimate)
     - -77.0 ps
     - -48.0 ps
   * - setup after global routing's repair (TNS)
     - -50.6 ps (-1.98 ns)
     - -52.2 ps (-2.03 ns)
   * - hold after global routing, at FF
     - +1.2 ps
     - -2.3 ps
   * - global routing overflow, wire length
     - 0, 896,640 um
     - 0, 888,954 um
   * - standard cells, hold share, SLVT share
     - 68,496, 1.86%, 2.40%
     - 68,270, 1.85%, 3.62%
   * - worst 10 um bin
     - 90.4%
     - 90.2%

.. code-block:: text

   cts: core clock sinks from 360.0 to 390.5 ps
   worst slack max -12.56
   worst slack min 4.12
   [INFO GRT-0018] Total wirelength: 888954 um
   worst slack max -52.19
   worst slack min -2.30

The SLVT cells take about 50 ps off the insertion delay, and global routing starts 29 ps better. Its repair then
ends 1.6 ps worse than r12's, and its hold repair leaves -2.3 ps at FF, which r12's did not. r13 was not routed in
detail. Its global-route checkpoint is the start of the next detailed routing, which takes the fixes of the repair
stage and the keep-out's halo named in the README.
