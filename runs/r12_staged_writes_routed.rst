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

The changed nets are routed with every other net's wires held fixed as special wires. The router went from 5,908
violations after its first pass to 148 after its seventeenth, and then stayed between about 150 and 250 (229 after the 52nd of its 64 passes, when this record was written), mostly
M2 shorts and end-of-line spacing against the held wires, which it may not move. A repair that keeps every other
wire fixed cannot clear those, so this way of routing does not give a clean layout on r12.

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

The whole sign-off, the own clock check on extracted wires and the B0 change were not run on r12. The next run
takes the SLVT tree cells of commit 8818129 (sinks 360.0 to 390.5 ps on r12's placement, tree stage only), spreads
the repair buffers of the north row's write bus, and routes the repair's changed nets so that the router may move
the wires around them, as the first detailed routing does.
