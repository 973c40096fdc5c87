Run r10: a shared clock trunk, cloned gates and padded placement
================================================================

Run r10 places the frozen RTL again (synthesis and floorplan of run r07, RTL freeze 4537327) with every cell padded
by one site, and builds the core clock's tree by a new method. Placement ran with the flow of commit e682128 less
its comments, the tree stage with commit 408934a's ``flow/cts.tcl``, both with the platform's wire estimate, at 4
threads, into ``build/runE``. Global routing uses commit 408934a and the calibrated estimate of ``flow/rc.tcl``.

The tree
--------

The tree builder gave each of the 54 clock gates a tree of its own below a tree to the gates, so r08 and r09 put
the registers eight to ten stages and about 500 ps from the clock pin, with the branches parting near the root.
The tree stage now builds the core clock's tree itself:

* Each gate's registers are split by bisection into clusters of at most 24 within 40 um, and each cluster gets a
  clone of its gate (ICGx5, enable and test enable shared with the original). The free registers get a BUFx6f
  leaf buffer per cluster, and each SRAM a BUFx8 beside its clock pin.
* The 754 leaf drivers are joined by bisection with a buffer at depths 0, 2, 4 and 6 (BUFx16f, BUFx16f, BUFx12f,
  BUFx12f), which gives 64 taps. A BUFx24 at the clock pin drives the trunk to the depth-0 buffer.
* The trunk and the nets of depths 0 and 2, with the repeaters on them, are routed with double width and spacing
  on M4 to M7 (15 nets).
* Long clock nets get repeaters and the leaves are balanced with delay stages ahead of the gates and leaf drivers,
  as in r08.
* The scan chains visit the taps in the tree's order and, within a tap, go from each flop to the nearest one
  left.
* The tree stage's hold repair asks 20 ps more at the SRAM pins.

Tried on r07's placement first (tree only, platform estimate at SS), the method gave 24.0 ps of core skew between
386.7 and 410.7 ps and a worst clock edge of 65.9 ps. A first cut with clusters within 20 um made 1,079 gate
clones and overloaded the taps, and was dropped.

The first r10 tree stage stopped at setup repair: the clones of a gate share its enable net, which then reached
across the core unbuffered, and setup began at -457 ps at a clone's enable. ``repair_design`` now runs with the
scan controls free before setup repair (76 slew violations, 248 buffers).

Results after the tree stage
----------------------------

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - r09
     - r10
   * - core clock sinks, placement estimate at SS
     - 488.7 to 521.4 ps (32.7 ps)
     - 407.6 to 435.3 ps (27.7 ps), calibrated estimate
   * - worst clock pin, SS
     - 67.3 ps
     - 71.8 ps, none over 80 ps
   * - setup before repair
     - -111.4 ps, TNS -135.2 ns
     - -80.9 ps, 1,038 endpoints, TNS -37.7 ns (after slew repair)
   * - setup after setup repair
     - -35.9 ps, 51 endpoints
     - -27.4 ps, 277 endpoints, TNS -2.83 ns
   * - hold before repair
     - -73.6 ps, 1,807 endpoints
     - -58.4 ps, 1,148 endpoints, TNS -8.7 ns
   * - hold buffers (on scan inputs)
     - 2,183 (739)
     - 1,516 (376)
   * - hold share of cell area
     - 2.27%
     - 1.63%
   * - after hold repair
     - setup -58.4 ps, TNS -0.78 ns
     - setup -55.5 ps, TNS -3.23 ns, hold +4.5 ps
   * - cells, area
     - 68,215, 9,562.9 um2
     - 65,962, 9,177.2 um2
   * - local density, worst 10 um bin
     - 78.8%, 45 bins at or over 70%
     - 65.6%, none at or over 70%
   * - stage time
     - 56 minutes
     - 48 minutes

The tree figures come from ``scripts/check_clocks.tcl`` with ``PARASITICS=placement`` on ``4_1_tree.odb`` (which
now estimates with ``flow/rc.tcl``), the cell figures from ``scripts/check_cells.tcl`` on ``4_cts.odb``, and the
scan count from a trace of each hold buffer's chain to a flop's SI pin. Placement with padding reached a worst bin
of 58.9% before the tree (r07: 66.0%), at a cost in setup at placement: -23.8 ps after repair against r07's +0.2 ps.

Balancing took 1,737 delay stages. Before them the leaves spanned 317.5 to 414.1 ps, mostly by where they sit on
the trunk, since the bisection does not equalize wire lengths. The worst setup endpoints after the tree are the
enables of the delivery queue's gate clones, whose clock pins arrive one gate delay ahead of their registers.

.. image:: img/r10_tree.png
   :width: 600

The picture shows r10 after the tree stage: the macros in blue, the keep-out hatched, and standard cells shaded by
density. The cells now fill the centre band more evenly, and the south-west corner is still free.

Global routing
--------------

Global routing of r10 with the calibrated estimate of ``flow/rc.tcl`` (commit 408934a, 4 threads) found no
overflowing edge and 882,127 um of wire (r09: 67 edges and 938,354 um), with the 15 trunk nets under their
double-width rule. It read setup at -192.9 ps and hold at -2.5 ps before repair, where the tree stage's
platform estimate had read -55.5 ps: the calibration moves about 140 ps of the miss from sign-off to the flow.

The stage's setup repair on these parasitics then ran 53 minutes without leaving its first pass, and was stopped.
A copy of the tree stage's database (``build/runE2``) took the stage without setup repair (commit 9b19890), in 14
minutes: slew repair mended 404 nets with 706 buffers, hold repair added 57 buffers, and routing again after
legalization left no overflow. Setup then read -231.5 ps, TNS -67.1 ns, and hold +3.0 ps. The cells were 66,725
of 9,298.5 um2, the hold share 1.67% (1,573 cells), and the worst 10 um bin 66.8%, with none at or over 70%.

Detailed routing of ``build/runE2`` (``flow/route.tcl`` of 9b19890, 7 threads, fill placed first) counted 35,648
violations after its first pass, 8,155 after the second, 6,778 after the third and 525 after the fourth, then
fell to 16 after the fourteenth, with the router at 28.7 GB. That is where it stood when this record was written. No
extraction, sign-off check or own check has run on it.

What is open after the tree
---------------------------

* The latency is still about 410 ps with the estimate, against the 300 ps aimed at. The trunk's first 140 um
  from the west edge to the centre costs about 100 ps with the estimate's clock wire, which the double-width rule
  should lower once routed and extracted.
* A tree with equal wire lengths to the taps would need far fewer delay stages.
