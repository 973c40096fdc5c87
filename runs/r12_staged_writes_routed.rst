Run r12: the staged row writes, routed and repaired
===================================================

Run r12 is the first layout of the RTL of freeze ca2bd44, which launches each macro row's write bus from a
staging register. It was built into ``build/runG``: synthesis to global routing with the flow of commit 8025ccf at
7 threads (``make grt THREADS=7``), then detailed routing, extraction, the repair on the routed database and the
GDS with the flow of commit 590b8b0 at 12 threads. The two commits differ only in ``flow/flow.mk`` and
``flow/repair_routed.tcl``, which the earlier stages do not read. Every figure below comes from the stage logs of
this run unless the line names another source.

Placement, tree and global routing
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (freeze 4537327)
     - r12 (freeze ca2bd44)
   * - setup after placement repair, ideal clocks
     - -122.96 ps
     - +0.06 ps, 0.6% SLVT
   * - setup after detailed placement
     - -121.9 ps, TNS -90.7 ns
     - -45.2 ps, TNS -0.67 ns
   * - core clock sinks at SS, placement estimate
     - 418.3 to 443.0 ps
     - 410.0 to 439.8 ps (29.8 ps)
   * - setup before the tree stage's setup repair
     - -182.8 ps, 3,140 endpoints
     - -92.0 ps, 1,644 endpoints
   * - setup and hold after the tree stage
     - -138.8 ps, TNS -158.6 ns
     - -14.8 ps, TNS -0.21 ns; hold +2.5 ps
   * - hold buffers at the tree stage
     - 1,057
     - 1,724
   * - global routing
     - 0 edges over, 890,510 um
     - 0 edges over, 896,640 um
   * - setup after global routing, calibrated estimate
     - -177.8 ps
     - -77.0 ps before the stage's slew and hold repair, -50.6 ps (TNS -1.98 ns) after it
   * - cells, hold share, SLVT share after global routing
     - 68,688 after the tree
     - 68,496, 1.86%, 2.40%
   * - worst 10 um bin after global routing
     - 70.8% after the tree
     - 90.4% (3 bins at or over 70%)
   * - stage times (placement, tree, global routing)
     - 19, 50, 17 minutes
     - 12.5, 38.5, 14.4 minutes

None of r11's leading classes fails any more at placement. The change touched the write-back drains, the banks and
issue, so the delivery-record and bypass paths that led r11 gained through a different placement, which was not
traced further. Placement repair now ends at zero with ideal clocks, and the worst paths after global routing are
the RD stage's choice of the stored copy and the write-back buffer's choice select:

.. code-block:: text

   endpoints  worst (ps)  class (r12 after global routing, calibrated estimate)
          5      -50.6    rd_op -> ex_stored
         27      -48.8    rd_op -> ex_stored_bitmap
         24      -38.8    commit_source -> u_wb_buffer.choice_select
          2      -28.9    commit_source -> u_issue.buffer_credits
          2      -25.4    u_commit.wb_op -> u_wheel insert queue count
         75      -19.1    u_wheel.placed_slot -> u_wheel.occupancy

The worst bin, 90.4% at 129.9 um by 89.9 um from the core's corner, holds 148 wire buffers that repair placed on
the north row's write bus where it leaves the staging register (``u_ctx_banks.stage_word``), and the register's
own bits. The bins around it are under 76%.

Detailed routing
----------------

Detailed routing took 139 minutes at 12 threads (36,444 violations after the first pass, 8,746 after the second)
and ended with one violation and no antenna violation:

.. code-block:: text

   violation type: Short
           srcs: obstruction:  obstruction:  net:net24051
           bbox = (173.4840, 13.9600) - (173.5020, 13.9730) on Layer M3

It lies on the south edge of the keep-out's M3 routing halo, where an M3 wire's end overlaps the halo by 13 nm, the
same kind of violation that r07 left on the north edge without the halo.

Repair on the routed database
-----------------------------

.. code-block:: text

   repair: before at SS: setup -101.7 ps (TNS -14.75 ns), hold 11.8 ps, 707 pins over the slew limit (worst 422.6 ps)
   repair: before at FF: setup 181.9 ps (TNS 0.00 ns), hold -5.5 ps, 415 pins over the slew limit (worst 381.0 ps)
   repair: 437 cells added, 261 resized, 32 moved, 0 removed
   repair: 1650 nets to route again (9.3 min)

The extracted wires read 51 ps worse than the global-route estimate of the same layout (-101.7 against -50.6 ps).
Slew repair inserted 288 buffers on 318 nets. Setup repair took all 811 failing endpoints from -101.6 to +0.06 ps
at SS, by 342 resizes, 8 clones and 78 pin swaps, and hold repair added 141 buffers for +5.0 ps at both corners.

The first try routed the changed nets with every other net's wires held fixed as special wires. The router went
from 5,908 violations after its first pass to 148 after its seventeenth, and then stayed between about 150 and 250,
mostly M2 shorts and end-of-line spacing against the held wires, which it may not move. That try was ended after
52 of its 64 passes.

The second try (flow of commit eeee353, from the same legalized checkpoint ``5_2_repair_placed``) let the router
move the other nets' wires. It took 143 minutes at 12 threads and ended with two violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13733.     (first pass)
   [INFO DRT-0199]   Number of violations = 780.       (second pass)
   [INFO DRT-0199]   Number of violations = 16.        (sixth pass, then 7 to 21 up to the 53rd)
   repair: 1650 nets routed again, 2 router violations
   repair: after at SS: setup -121.7 ps (TNS -21.08 ns), hold 10.2 ps, 272 pins over the slew limit (worst 331.3 ps)
   repair: after at FF: setup 205.4 ps (TNS 0.00 ns), hold -15.7 ps, 165 pins over the slew limit (worst 274.0 ps)

Both violations are M3 shorts with the keep-out's routing halo, at (173.484, 13.960) um on its south edge and at
(166.572, 38.209) um on its north edge. The first is on net24051, the net that the route before the repair left
there and that the repair routed again. Of the 70,895 nets that both databases hold, 2,203 have different wires
(1,650 changed by the repair and about 550 neighbours). The router's first pass still visits the whole die, so
this routing costs about as much as the first one.

The repair's +0.06 ps did not survive, for two reasons found afterwards. With only the SPEF loaded, every net
that the repair creates or changes carries no wire in its view (``EST-0027``, wire-load fallback), and the
placement estimate cannot be loaded beside the SPEF (``EST-0104``). The router also moved two nets of the clock
tree next to changed nets and left them open (below), and the repair stage now holds the clock nets fixed.

Whole sign-off
--------------

The whole sign-off ran on the database of the second routing try (``signoff run signoff/fretwork_roe.toml -D
flow=build/runG -j 7 --record``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r12
   * - size, placement, design, structure, crossings, equiv, grid, corners, power, macros, ir, exceptions,
       constrained, sdc, bench, coverage, gatesim, mutants
     - pass
   * - clocks (tree slew, register clock pins at TT, port registers near the mean arrival)
     - pass, so the pending row of r07 goes
   * - slack
     - setup -76.9 ps in func at SS (135 endpoints, TNS -3.07 ns, ``u_window.fz_onehot`` to ``commit_context``),
       hold -1.9 ps at FF (one endpoint, ``u_window.fz_below`` to ``commit_bitmap``)
   * - electrical
     - data slew over 150 ps on 135 pins at SS (worst 317.7 ps), 52 at TT and 39 at FF
   * - lvs, parasitics
     - two open tree nets, ``clock_tree_43`` and ``clock_repeater32411_net``
   * - routing
     - the same opens, 174 M4 and 26 M5 spacing faults, 169 of them between a signal wire and a tree net, four
       minimum-area faults on the open nets, and the two M3 shorts on the halo
   * - drc
     - 16 M4.W.3 markers near (158.9, 70.0) um

.. code-block:: text

   fail opens: 2 of 71335 nets open: clock_tree_43 (clock_tree_buffer_54/A on M1 at 192.753 62.990 um does not
     reach clock_tree_buffer_43/Y), clock_repeater32411_net (clock_repeater32421/Y on M1 at 182.882 90.486 um does
     not reach clock_tree_buffer_65/A)
   fail setup/func/SS: -0.076919 ns (at least 0), u_window.fz_onehot[97]$_DFF_P_/QN to commit_context[31]$_DFF_P_/D;
     135 of 22682 endpoints miss, by 3.065 ns in all

The route before the repair passes ``lvs`` (``--only lvs`` on ``5_route`` and its GDS), so the opens come from the
repair's routing, which moved tree nets beside the changed ones. The own checks read the same layout:
``check_cells`` hold buffers 2.00% of cell area, SLVT 3.09% of cells, worst bin 93.2% (4 bins at or over 70%);
``check_clocks`` core skew 93.7 ps at SS (356.9 to 450.6 ps), 79.7 ps at TT and 72.4 ps at FF, and 124.5 ps of
slew at ``clock_repeater32412/A`` at SS, behind the open repeater net. The gate simulations did not compile, since
the repair's fill was named ``5_2_repair_fill_*``, which Verilog refuses.

The repair stage as make now runs it (r12b)
-------------------------------------------

The repair ran again from r12's routed database with the flow of commit e5a2948, which holds every clock net's wires
fixed while it routes and names the fill so that Verilog accepts it (``build/runG5``). The first half is unchanged
and gave the same 437 added, 261 resized and 32 moved cells, with 1,651 nets to route. The second half held 2,650
clock nets and routed the rest in 36 minutes at 14 threads, to no violation after its seventh pass. A first try
with the held nets' pins left on them crashed at the end of routing, while the router wrote their access points
back (``dbITerm::setAccessPoint``). The repair stage now takes those pins off while it routes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13274.    (first pass, 24 minutes)
   [INFO DRT-0199]   Number of violations = 12.       (fourth pass)
   repair: 1651 nets routed again, 0 router violations
   repair: after at SS: setup -99.9 ps (TNS -10.07 ns), hold 12.9 ps, 233 pins over the slew limit (worst 278.2 ps)
   repair: after at FF: setup 182.4 ps (TNS 0.00 ns), hold 4.5 ps, 138 pins over the slew limit (worst 269.9 ps)

Sign-off ran ``--only parasitics,lvs,routing,slack,electrical,clocks`` on it (``build/signoff/r12b_timing``).

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r12b
   * - setup in func at SS
     - -76.9 ps, 135 endpoints, TNS -3.07 ns
     - -61.6 ps, 37 endpoints, TNS -0.50 ns (``lookup_sources`` to ``u_issue.buffer_credits``)
   * - hold at FF
     - -1.9 ps
     - pass
   * - data slew over 150 ps at SS, TT, FF
     - 135, 52, 39 pins
     - 108, 47, 39 pins (worst 233.0 ps)
   * - lvs, parasitics
     - two open tree nets
     - pass
   * - routing
     - two opens, 200 spacing faults against tree nets, 4 minimum-area faults, two M3 shorts on the halo
     - no open and no short; 85 corner-spacing faults on M2 to M4 and 3 M4 end-of-line faults, each between a signal wire and a held clock net
   * - clocks
     - pass
     - pass

The own checks on r12b: ``check_cells`` as on r12 (the same cells), the four-state and scan-flush gate simulations
and both bad-input cases pass, and so does ``check_clocks``: core skew 51.6 ps at SS (354.2 to 405.8 ps), 41.9 ps at
TT and 36.9 ps at FF, worst tree pin 69.8 ps at SS.

Logic checks
------------

Sign-off's logic checks, run on the repaired netlist before its rerouting (the netlist the routing leaves as it
is), passed: ``size`` (55,572 synthesized cells), ``structure``, ``equiv``, ``crossings``, ``gatesim`` (24 of 24
bench runs on the synthesized and the repaired netlists) and ``rtl`` (56 minutes at 3 jobs beside the router). On
the tree stage's netlist ``rtl`` passed in 30 minutes at 4 jobs, against 100 minutes on r07. The first try of that check stopped on a net and a repeater of the tree that shared a
name (``clock_repeater32411``), which a Verilog netlist cannot hold. The repair stage now renames such nets.

.. image:: img/r12_route.png

The picture shows r12 after detailed routing and fill, before the repair.

What was not run, and what the next run changes
-----------------------------------------------

The B0 change was not run on r12, and the whole sign-off (``drc``, ``rtl`` and the rest) was not run on r12b. The next detailed routing starts from r13's global
routes (SLVT tree cells). It needs a repair that sees the wires of the nets it changes (the calibrated global-route
estimate of ``runs/r12_rc_correlation.rst``, or a second round on the new extraction), a last routing pass that
judges corner spacing against the held clock nets, and cells kept back from the keep-out's edges.
