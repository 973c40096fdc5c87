Run r12c: a second repair round and the threshold swap on r12b
==============================================================

Run r12c starts from r12b's final database (``build/runG5/5_2_repair.odb``: r12's layout, repaired and routed again
with the clock nets held) and runs the repair stage a second time, then the new threshold-swap stage. It was built
into ``build/runG6`` with the flow of commit 909053a by ``build/runG6/chain.sh``, which runs the stage scripts as
``make`` would, with the parameters below. Sign-off ran on its final database with
``signoff run signoff/fretwork_roe.toml -D flow=build/runG6 --out build/signoff/r12c_full -j 7 --record``
(105 minutes). Every figure below comes from these stage logs and that run unless the line names another source.

What changed against r12b
-------------------------

- **Extraction.** ``flow/extract.tcl`` sets every cut layer to the platform's resistance before extracting. The
  checkpoints carry the raised V2 and V3 values of the global-route estimate, with which the flow's extraction of
  r12b gave 1.42 times sign-off's resistance and read setup -99.9 ps against sign-off's -61.6 ps. With the
  platform's cuts the flow's timer reads r12b at -61.55 ps, TNS -0.504 ns, 37 endpoints, as sign-off does
  (``runs/r12_rc_correlation.rst``, first section).
- **Repair on the global-route estimate** (``REPAIR_PARASITICS=global_route``). The first half sets every net's
  detailed wire aside, routes all nets globally with the stage's layers and adjustments, and repairs on the
  estimate of ``flow/rc.tcl``, which routes each changed net again, so that no changed net is read without a
  wire. The wires go back on the nets that keep their pins. Steps: slew and hold (``REPAIR_STEPS="slew hold"``),
  slew margin 10%.
- **Only the trunk held** (``REPAIR_HOLD_NETS=ndr``). The 16 nets with the trunk's non-default rule are held as
  fixed wires while routing. The leaf and branch nets are routed among the router's own nets, since on r12b, with
  every clock net held, the router left 85 corner-spacing and 3 end-of-line faults against them, which it doesn't
  judge against a special wire.
- **Threshold swap** (``flow/vt_swap.tcl``, stage ``5_3_vt``). On the extracted wires, both corners loaded, every
  LVT cell that drives a point of a path under +3 ps at SS in the functional mode is swapped for its SLVT twin,
  worst paths first, until no path is under or none has a cell left. Swaps on any path that then misses hold at SS
  or FF (scan controls free) are taken back. A cell and its twin share layout and pins, so no wire moves and the
  extraction stays exact.

Stages
------

.. code-block:: text

   repair: 71261 detailed wires set aside (0.4 min)
   repair: routed globally (4.7 min)
   repair: before at SS: setup -29.3 ps (TNS -0.39 ns), hold 12.3 ps, 131 pins over the slew limit (worst 295.2 ps)
   repair: before at FF: setup 186.5 ps (TNS 0.00 ns), hold 1.9 ps, 65 pins over the slew limit (worst 274.0 ps)
   [INFO RSZ-0038] Inserted 271 buffers in 190 nets.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   repair: 302 cells added, 3 resized, 2 moved, 0 removed
   repair: 71038 of 71261 wires given back (9.5 min)
   repair: 525 nets to route again (9.5 min)
   repair: 16 clock nets held as fixed wires (ndr) (0.5 min)
   [INFO DRT-0199]   Number of violations = 6413.          (first pass)
   repair: 525 nets routed again, 0 router violations
   repair: after at SS: setup -60.2 ps (TNS -0.57 ns), hold 15.3 ps, 108 pins over the slew limit (worst 233.6 ps)
   repair: after at FF: setup 189.9 ps (TNS 0.00 ns), hold 5.0 ps, 37 pins over the slew limit (worst 197.5 ps)
   repair: setup round 1: 53 paths under 3 ps, 232 cells swapped, worst setup -18.0 ps (1.8 min)
   repair: setup round 6: 3 paths under 3 ps, 1 cells swapped, worst setup 0.0 ps (1.9 min)
   repair: hold round 1: 0 paths under 0 ps, 0 swaps taken back (2.3 min)
   vt_swap: 261 cells swapped to SLVT, 0 kept for hold

The first half took 10.4 minutes at 8 threads, the routing 34.1 minutes at 14 threads (peak 30.7 GB), the swap
3.1 minutes. The same swap on r12b alone (``build/vt_r12b``, r12b's extraction with the platform's cuts) took setup
from -61.5 to -1.8 ps with 228 swaps; that run is not a sign-off candidate, as it keeps r12b's routing faults.

The estimate read setup 31 ps better than sign-off on this layout (-29.3 against -61.6 ps), and it did not see the
data slew that the extraction finds: the 108 pins over 150 ps after routing are loads of long nets that the router
detoured, such as ``net37410`` (a BUFx2 wire buffer to one load 59 um away, routed 134.2 um over M2 to M7, 28.2 fF),
``net37485`` (145.4 um for 67 um) and ``net37650`` (141.8 um for 71 um). Their global routes are near the shortest
path, and the estimate puts the detailed wires of untouched nets aside, so the repair never sees them.

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass; ``slack`` fails only on its pending row, which no longer has a miss; ``routing``,
``drc`` and ``electrical`` stay open under their pending rows.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r12b
     - r12c
   * - setup at SS, func
     - -61.6 ps, 37 endpoints, TNS -0.50 ns
     - +0.014 ps (``lookup_sources[9]`` to ``u_issue.buffer_credits[3]``), 0 endpoints
   * - hold, worst corner
     - +4.8 ps at FF
     - +5.0 ps at FF (``u_wb_buffer.entry_bitmap[404]`` to ``u_ctx_banks.stage_word[355]``, a scan path)
   * - data slew over 150 ps (SS, TT, FF)
     - 108, 47, 39 pins
     - 108, 46, 37 pins (worst 233.6 ps at SS)
   * - routing faults
     - 85 corner spacing, 3 end-of-line, against held clock nets
     - 1 corner spacing on M3 (``_29454_`` against the held trunk ``clock_tree_64``)
   * - drc
     - not run
     - 16 M4.W.3 on trunk wires, 1 M3.S.6 at the routing fault (90 of 448 windows)
   * - LVS, parasitics, equiv, gatesim, clocks
     - pass (LVS, parasitics, clocks)
     - pass
   * - port registers, clk at SS
     - 
     - 21.3 ps from the mean arrival of 335.1 ps (limit 44.4), 0 of 274 over
   * - register clock pins at TT
     - 
     - 49.0 ps worst (limit 60)
   * - IR drop, power
     - 
     - 1.69% VDD, 1.70% VSS; 73.5 mW
   * - wire length
     - 769,991 um
     - 774,770 um

The 16 M4.W.3 markers lie on short M4 pieces of the trunk nets ``clock_tree_0``, ``clock_tree_43`` and
``clock_tree_64`` (for example ``NEW M4 ( 158844 70332 24 ) ( 158985 * 24 )`` of ``clock_tree_0`` in the DEF,
at the marker at 158.82 70.33 um), which carry the tree stage's double width. No layer's width table holds twice
its minimum, and the router doesn't check a rule's width against the table. The tree stage now keeps the minimum
width with double spacing (commit a70b79d), and ``REPAIR_NARROW_TRUNKS`` narrows the rule of an older tree and routes
its nets again, which run r12d tries.

Own checks (``post.sh`` in ``build/runG6``, ``CHECK_OUT=build/checks_r12c``): ``check_cells`` fails on local
density (93.5% in the bin at 129.9 89.9 um, 4 of 242 bins at or over 70%) and passes the hold share (2.03%, 1,983
cells) and SLVT share (3.45% of 69,235 cells); ``check_clocks`` on its own extraction passes with core skew 47.9 ps at
SS (336.9 to 384.8 ps) and the worst tree pin at 67.1 ps; the gate-level four-state run (1,470 samples, none unknown)
and the scan flush (9 chains, 12,330 bits) pass; and each of the four checks' bad-input cases fails where it must.

Layout
------

.. image:: img/r12c_vt.png

The picture (``make picture`` on ``5_3_vt``) shows the macros in blue and the keep-out hatched; the swap moved no
cell, so it is the placement of r12b with r12c's 302 added cells.

What the next run changes
-------------------------

- Data slew: repair on the extraction of the routed database, which holds the detours (r12d, slew and hold on
  r12c's extraction with a 20% slew margin).
- The trunk rule at minimum width, its nets routed again (r12d, ``REPAIR_NARROW_TRUNKS`` steps).
- Density beside the north row's staging register stays as placement left it; the repair only adds cells there.
