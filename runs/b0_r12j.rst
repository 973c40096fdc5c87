B0 on run r12j: the hold and slew change on the signed-off A0
=============================================================

The B0 change ran on A0's signed-off layout, run r12j (``build/runQ/5_3_vt.odb`` with its extraction), as
``make eco`` runs it, with the stage scripts of commit 0565994 and nine threads beside A0's whole sign-off
(``build/eco_q/run_b0.sh``: ``make eco ECO_START=build/runQ/5_3_vt ECO_OUT=build/eco_q``). B0's constraints
(``eco/func.sdc``, ``eco/shift.sdc``) set 10 ps of hold uncertainty and a 100 ps data transition limit for both
clocks. Every figure below comes from the stage logs in ``build/eco_q/logs`` unless the line names another source.
B0 was not signed off in this run.

First half: repair on r12j's extraction
---------------------------------------

.. code-block:: text

   repair: before at SS: setup 5.4 ps (TNS 0.00 ns), hold 10.3 ps, 1796 pins over the slew limit (worst 129.8 ps)
   repair: before at FF: setup 189.6 ps (TNS 0.00 ns), hold 0.1 ps, 123 pins over the slew limit (worst 129.5 ps)
   repair: resize round 1: 5142 pins over 90 ps, 1073 drivers sized up, 352 at their largest (1.9 min)
   repair: resize round 8: 1527 pins over 90 ps, 0 drivers sized up, 464 at their largest (2.6 min)
   repair: 1080 drivers sized up for slew (2.6 min)
   repair: resized at SS: setup 0.3 ps (TNS 0.00 ns), hold 10.3 ps, 599 pins over the slew limit (worst 174.6 ps)
   [INFO RSZ-0034] Found 438 slew violations.
   [INFO RSZ-0038] Inserted 520 buffers in 293 nets.
   [INFO RSZ-0051] Resized 32 instances: 7 up, 0 up match, 0 down, 25 VT
   repair: setup at SS: setup -9.6 ps (TNS -0.01 ns), hold -0.6 ps, 82 pins over the slew limit (worst 118.0 ps)
   repair: setup at FF: setup 189.7 ps (TNS 0.00 ns), hold -3.4 ps, 74 pins over the slew limit (worst 118.7 ps)
   [INFO RSZ-0046] Found 1728 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1729 hold buffers.
   repair: 73048 cells locked, 3504 free (7.6 min)
   repair: 2249 cells added, 1255 resized, 542 moved, 0 removed
   repair: 6699 nets to route again (7.8 min)

The legalizer moved 542 cells by the repair's own count (largest move 36.4 um); B0 may move 2,082.

Second half: routing among the kept wires
-----------------------------------------

.. code-block:: text

   repair: try 1 stopped at u_wheel.u_insert_queue.g_store\[4\].entry\[5\]$_DFF_P_/SI, which has no access point,
           so _03746_ is routed again (47.2 min)
   [INFO DRT-0199]   Number of violations = 34144.   (try 2, first pass)
   [INFO DRT-0199]   Number of violations = 1888.    (try 2, fifth pass)
   [INFO DRT-0199]   Number of violations = 1875.    (try 2, last of 65 passes)
   repair: routed in 2 tries (139.3 min)
   repair: 6700 nets routed again, 1875 router violations
   repair: after at SS: setup -38.0 ps (TNS -0.45 ns), hold 6.6 ps, 253 pins over the slew limit (worst 204.9 ps)
   repair: after at FF: setup 185.6 ps (TNS 0.00 ns), hold -3.8 ps, 85 pins over the slew limit (worst 194.0 ps)
   vt_swap: 177 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup -10.4 ps (TNS -0.03 ns), hold 6.6 ps, 250 pins over the slew limit (worst 204.9 ps)
   repair: after at FF: setup 185.6 ps (TNS 0.00 ns), hold -3.8 ps, 85 pins over the slew limit (worst 194.0 ps)

Try 1 reached 2,121 violations in its second pass before it stopped on a pin of an untouched net (DRT-1231), and
try 2 started the router again from the first half's database with that net's wires taken off too. From the fifth
pass on, no pass cleared more than a few of the violations. The router's report (``build/eco_q/reports/
b0_route_drc.rpt``) holds 1,875: end-of-line keep-out 646, shorts 592, cut spacing 218, end-of-line spacing 150 and
metal spacing, on M2 to M7, between signal nets (3,028 net sources, 44 on VDD and 28 on VSS, 26 obstructions, 12
instances), and they crowd the centre band: 130 in the 20 um square at x 120, y 80 um, 112 at x 120, y 40 and 109
at x 120, y 60. The changed nets were routed globally without the first routing's capacity adjustments
(``REPAIR_GRT_ADJUSTMENT`` 0), which served A0's repairs of up to 782 nets; with 6,699 nets, most of them in the
band where the hold buffers and the sized drivers went, the kept wires leave the router too little room inside the
guides. The slew misses after routing sit on the new wires (``_62710_/B`` 204.9 ps at SS), and the hold miss at FF
is that of nets that the router left unfinished.

Second routing try: every signal net laid afresh
------------------------------------------------

``REPAIR_ROUTE_ALL=1`` (``flow/repair_route.tcl``, commit d8aaeff) takes the wires off every signal net that has
guides, so that the router lays all of them afresh inside their guides, while the clock nets keep their wires and
the trunk nets stay held. ``build/eco_q2`` ran it on eco_q's first half (the same ECO placement, ``run_route.sh``)
at 14 threads, then B0's swap.

.. code-block:: text

   repair: 6699 nets to route, 130672 fill cells to put back (0.4 min)
   repair: 64650 more signal nets taken off to be routed afresh, 71349 in all (0.5 min)
   repair: 14 clock nets held as fixed wires (ndr) (0.5 min)
   [INFO DRT-0199]   Number of violations = 39964.   (first pass)
   [INFO DRT-0199]   ... 4974, 3198, 448, 95, 27, 27, 20, 7, 3, 2, ... 1 (from the 20th pass to the 51st)
   repair: routed in 1 tries (84.3 min)
   repair: 71349 nets routed again, 1 router violations
   repair: after at SS: setup -34.8 ps (TNS -0.34 ns), hold 5.0 ps, 406 pins over the slew limit (worst 196.6 ps)
   repair: after at FF: setup 185.0 ps (TNS 0.00 ns), hold -4.5 ps, 80 pins over the slew limit (worst 179.1 ps)
   vt_swap: 175 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup 4.0 ps (TNS 0.00 ns), hold 5.0 ps, 407 pins over the slew limit (worst 196.6 ps)
   repair: after at FF: setup 185.0 ps (TNS 0.00 ns), hold -4.5 ps, 80 pins over the slew limit (worst 179.1 ps)

The router cleared the centre band: the one violation left is an M3 spacing between ``net38172`` and the
obstruction of ``u_ctx_banks.u_ctx_bank5.u_macro`` at 109.91, 50.04 um. Routing every signal net afresh took 84
minutes, against 139 for the incremental try. The new wires are not those that the first half repaired on, so 407
pins are over 100 ps at SS (worst 196.6 ps at ``_63870_/B``, which read 204.6 ps after the incremental try) and hold
misses 4.5 ps at FF: a second round of B0's repair on this extraction is the next step (``build/eco_q3``).

Layout checks of the routed-afresh try: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D
eco=build/eco_q2 --only lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc,goals --out
build/signoff/b0_q2_layout -j 6``:

.. code-block:: text

   PASS  lock, equiv (B0 against A0's final netlist, 6 of 6), frozen (6 of 6), parasitics, lvs
   FAIL  electrical   slew over 100 ps: 407 pins at SS, 112 at TT, 80 at FF in both modes; worst _63870_/B 196.6 ps
   FAIL  slack        hold -4.5 ps at FF (2 of 22,669 endpoints), -0.4 ps at TT (1), u_window.fz_bitmap[157] to
                      commit_bitmap[158]/SI; setup +4.0 ps at SS
   FAIL  routing      Corner_Spacing on M3 (9) and M2 (1) between new signal wires and the held trunk nets
                      clock_tree_64, clock_repeater32401, clock_repeater32410 and clock_trunk, among them
                      _29454_ at 223.983, 99.979 um again; Metal_Spacing M3 between net38172 and u_ctx_bank5
   FAIL  drc          M3.S.6 (8) and M2.S.6 (1), the same corners; the deck ran on 90 of 448 windows
   ERROR goals        cells_moved 542 (at most 2,082) passes; the other goals need checks that this run left out
   cells: 2,249 added, 1,421 resized, 542 moved, 0 removed (sign-off's frozen count)

Sign-off's slew and slack equal the flow timer's. The corner faults are the router's known blind spot beside a
held special wire, which routing every signal net afresh meets all along the trunk: r12j's own blockage for
``_29454_`` was not given to this routing. The next step keeps the router off the held trunk's corners wherever it
routes, for example by obstructions a few nanometres wider than each held shape while the router runs, rather than
net by net.

Second repair round on the new wires
------------------------------------

``build/eco_q3`` (``run_b0.sh``) runs B0's repair again with the recipe's parameters on eco_q2's final and its
extraction, routes the nets that it changes among the kept wires (REPAIR_ROUTE_ALL off), and swaps, at nine
threads; ``make eco`` now chains the two rounds in the same way.

.. code-block:: text

   repair: before at SS: setup 4.0 ps (TNS 0.00 ns), hold 5.0 ps, 441 pins over the slew limit (worst 196.6 ps)
   repair: before at FF: setup 185.0 ps (TNS 0.00 ns), hold -4.5 ps, 112 pins over the slew limit (worst 179.1 ps)
   repair: 564 drivers sized up for slew (1.9 min)
   repair: setup at SS: setup 5.1 ps (TNS 0.00 ns), hold 5.0 ps, 54 pins over the slew limit (worst 126.2 ps)
   repair: 277 cells added, 569 resized, 336 moved, 0 removed
   repair: net38172 routed again
   repair: 1592 nets to route again (4.5 min)
   [INFO DRT-0199]   Number of violations = 14433.   (first pass) ... 655, 312, 20, 0
   repair: 1592 nets routed again, 0 router violations   (38.3 min)
   repair: after at SS: setup -35.5 ps (TNS -0.16 ns), hold 9.8 ps, 136 pins over the slew limit (worst 194.4 ps)
   repair: after at FF: setup 183.3 ps (TNS 0.00 ns), hold -2.6 ps, 25 pins over the slew limit (worst 147.3 ps)
   vt_swap: 108 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup -34.4 ps (TNS -0.04 ns), hold 9.8 ps, 130 pins over the slew limit (worst 194.4 ps)
   repair: after at FF: setup 183.3 ps (TNS 0.00 ns), hold -2.6 ps, 25 pins over the slew limit (worst 147.3 ps)

Routing 1,592 changed nets among the kept wires converged this time. The round cut the slew misses from 441 to
130 pins at SS and the hold miss from -4.5 to -2.6 ps at FF, while setup fell from +5.1 ps in the repair's view to
-35.5 ps after routing; the repair reads the nets that it creates without wires (EST-0027), and the worst paths
after routing were not read further in this run. The slew left over sits on the new wires too (``_62361_/B`` 194.4
ps, then wire buffers from placement's repair at 163 to 167 ps). eco_q3 was not signed off; its wires beside the
held trunk nets are those of eco_q2, so its routing and drc checks would show the same corner faults.
