Run r09: scan chains in clock-leaf order
=======================================

Run r09 repeats run r08's clock-tree stage on the same placement (run r07's ``3_place.odb``, RTL freeze 4537327)
with one step added, at commit 592a88c (``make cts FLOW_OUT=build/runD``, 5 threads). After the tree is balanced,
the eight core scan chains are stitched again: the flops of each clock leaf follow each other, the leaves follow a
serpentine through bands of the core, the chains keep equal lengths (1,131 flops) and none ends on a synchronizer's
first stage. The 198 buffers that only fed the old scan inputs are removed. The ring chain is unchanged.

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - r07
     - r08
     - r09
   * - setup before repair
     - -101.0 ps, 1,939 endpoints, TNS -61.5 ns
     - -99.4 ps, 2,183 endpoints, TNS -86.2 ns
     - -111.4 ps, 2,395 endpoints, TNS -135.2 ns
   * - setup after setup repair
     - -39.9 ps, 6 endpoints
     - -35.3 ps, 205 endpoints, TNS -0.97 ns
     - -35.9 ps, 51 endpoints, TNS -0.30 ns
   * - hold before repair
     - -89.3 ps, 3,884 endpoints, TNS -30.6 ns
     - -73.6 ps, 6,486 endpoints, TNS -53.6 ns
     - -73.6 ps, 1,807 endpoints, TNS -16.5 ns
   * - hold buffers (of them on scan inputs)
     - 3,743 (2,796)
     - 6,382 (5,364)
     - 2,183 (739)
   * - hold share of cell area
     - 4.05%
     - 6.46%
     - 2.27%
   * - after hold repair
     - setup -80.0 ps, TNS -0.29 ns, hold +4.6 ps
     - setup -64.3 ps, TNS -8.0 ns, hold +0.2 ps
     - setup -58.4 ps, TNS -0.78 ns, hold +0.8 ps
   * - cells, area
     - 67,374, 9,372.5 um2
     - 72,546, 10,009.8 um2
     - 68,215, 9,562.9 um2
   * - local density, worst 10 um bin
     - 77.4%, 32 bins at or over 70%
     - 84.5%, 66 bins
     - 78.8%, 45 bins
   * - stage time
     - 35 minutes
     - 102 minutes
     - 56 minutes

The figures come from the stage logs, from ``scripts/check_cells.tcl`` on each ``4_cts.odb``, and from a count of
the hold buffers whose chain of hold cells ends on a flop's SI pin. The tree itself is r08's: the own clock check
with placement estimates at SS reads 32.7 ps of core skew (488.7 to 521.4 ps) and a worst clock edge of 67.3 ps,
with no clock pin over 80 ps, and 25.6 ps of skew on ``ring_clk``.

Setup before repair is worse than r08's, by 49 ns of TNS, for a cause that was not traced. Setup repair took it
back to 51 failing endpoints. Hold repair still
inserts 739 buffers on scan inputs, where a chain passes from one leaf to the next, and 1,140 on functional paths
between branches. The worst setup paths after the tree are the issue credits and the write-back buffer's drain
selects, as in r07.

Global routing of r09 (``flow/grt.tcl`` of commit 1a483e3, 6 threads) found 67 overflowing edges and 938,354 um of
wire, against none and 883,599 um for r08, and read setup -220.6 ps and hold -66.3 ps before repair (r08: -170.2
and -36.2 ps). The chains are the only change from r08, and the wire grew by 55 mm. The likely cause is the order
itself: inside a leaf the flops follow a serpentine of their own, and the leaves are ordered by their buffers'
places rather than their flops', so a chain can jump at every leaf boundary. An order that follows the flops'
positions across leaves is the next change to this step.

The repair that follows, now without the incremental router, mended 464 slew violations with 1,006 buffers and
32 resized cells in ``repair_design``, which took about 15 minutes. Setup repair then began at -212.7 ps with 2,079
failing endpoints (TNS -59.6 ns), led by bank 7's write data, and had not ended when this record was written. Its
result is not part of this record.

.. image:: img/r09_tree.png
   :width: 600

The picture shows r09 after the tree stage (``make picture FLOW_OUT=build/runD PICTURE_DB=build/runD/4_cts.odb``):
the SRAMs in blue, the keep-out hatched in red, and the standard cells shaded by density, with the densest band
across the middle where the buses from the banks meet the pipeline.
