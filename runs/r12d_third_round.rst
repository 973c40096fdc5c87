Run r12d: slew on the extraction and the trunk narrowed, on r12c
================================================================

Run r12d starts from r12c's final database (``build/runG6/5_3_vt.odb``) and tries the two fixes that r12c's
sign-off called for: the data slew on detoured nets, and the M4.W.3 markers on the trunk's double-width wires. It
was built into ``build/runG7`` with the stage scripts of commit 909053a and the trunk procedure of a70b79d
(``build/runG7/chain.sh`` and ``resume.sh``). Every figure below comes from the stage logs unless the line names
another source.

What ran
--------

- First half on r12c's extraction (``REPAIR_PARASITICS=spef``, ``REPAIR_SPEF=build/runG6/5_3_vt.spef``, extracted
  with the platform's cut resistance), steps slew and hold, slew margin 20%.
- The steps of ``REPAIR_NARROW_TRUNKS`` on the first half's checkpoint, by a scratch script: the trunk rule's width
  set to each layer's minimum on M4 to M7 (48 to 24 dbu on M4 and M5, 64 to 32 on M6 and M7), the wires of its 15
  nets taken off and the nets routed globally again.
- Routing at 14 threads with only the two ``ring_clk`` nets of the tree builder's own rule held, then the swap.

The first routing attempt was killed by the kernel when memory ran out (two detailed routers and a sign-off run
side by side, about 26 GB each for the routers); it ran again alone.

Figures
-------

.. code-block:: text

   repair: before at SS: setup 0.0 ps (TNS 0.00 ns), hold 15.3 ps, 108 pins over the slew limit (worst 233.6 ps)
   [INFO RSZ-0034] Found 348 slew violations.
   [INFO RSZ-0038] Inserted 392 buffers in 339 nets.
   [INFO RSZ-0033] No hold violations found.
   repair: 392 cells added, 36 resized, 18 moved, 0 removed
   repair: 773 nets to route again (3.4 min)
   [INFO DRT-0199]   Number of violations = 12869.        (first pass, 787 nets)
   repair: 787 nets routed again, 0 router violations   (57.2 min)
   repair: after at SS: setup -73.5 ps (TNS -0.87 ns), hold 15.3 ps, 99 pins over the slew limit (worst 287.9 ps)
   repair: after at FF: setup 182.4 ps (TNS 0.00 ns), hold -0.8 ps, 36 pins over the slew limit (worst 227.2 ps)
   vt_swap: 410 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup -26.1 ps (TNS -0.03 ns), hold 15.3 ps, 99 pins over the slew limit (worst 288.2 ps)

Both fixes made timing worse, and r12c stays A0's best layout.

- **Slew.** The repair saw every slew miss on the extraction and buffered 339 nets, but the nets it created carry no
  wire in its view, and the router detoured some of them again. The worst path after the swap runs through two of
  them: ``wire38183`` and ``wire38182``, BUFx2 wire buffers that the repair added, drive 19.1 and 34.2 fF after
  routing, with a 151 ps transition into ``_62862_`` (139.6 ps of cell and wire delay). Slew misses fell from 108 to
  99 pins, the worst rose from 233.6 to 288.2 ps.
- **Trunk.** At minimum width the trunk's resistance doubles. ``clock_tree_buffer_0`` took 57.2 ps against 41.8 on
  r12c and ``clock_repeater32412`` 67.0 against 32.2, and the worst path's launch clock arrives at 411.3 ps against a
  capture at 367.8 ps (setup -26.1 ps, no LVT cell left on it). Hold at FF fell to -0.8 ps. A width from the
  layers' width tables (0.120 um on M4 and M5, five times the minimum) would keep the resistance below r12's, but
  was not tried.

The detours come from the density of the centre band (93.5% in the worst bin beside the north row's staging
register on r12c): the router leaves the crowded rows through M5 to M7 and back. A repair that adds buffers there
without the router's view of congestion only moves the miss. The next attempt at the slew class belongs at
placement, with the density fixed there.

Sign-off
--------

``signoff run signoff/fretwork_roe.toml -D flow=build/runG7 --only routing,drc,lvs,parasitics,slack,electrical
--out build/signoff/r12d_layout -j 4``, beside B0's routing:

.. list-table::
   :header-rows: 1

   * - Check
     - r12c (whole run)
     - r12d
   * - setup at SS
     - +0.014 ps
     - -26.1 ps, 1 endpoint (``rd_op[1]`` to ``ex_stored_bitmap[68]``)
   * - hold at FF
     - +5.0 ps
     - -0.8 ps, 2 endpoints (``u_window.fz_in_window`` to ``u_commit.wb_in_window``)
   * - data slew over 150 ps (SS, TT, FF)
     - 108, 46, 37
     - 99, 50, 36 (worst 288.2 ps at ``_62862_/B``)
   * - routing
     - 1 corner-spacing fault against the held trunk
     - clean (the pending row has no miss left)
   * - LVS, parasitics
     - pass
     - pass
