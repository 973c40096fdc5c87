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

Third round: stronger buffers, a halo round the held trunk
----------------------------------------------------------

eco_q3's leftovers were read on its final with the flow timer (extracted wires, SS): 80 of the 130 pins over 100 ps
sat on nets driven by buffers that the second round had added (``wire40576`` to ``wire40692``), BUFx2 and BUFx3
driving 70 to 95 um; the worst setup path (-34.4 ps, ``lookup_sources[9]`` to ``u_ctx_bank0``'s ``addr_in[1]``)
ran through one of them, a BUFx2 driving 17.6 fF at 103 ps and 137 ps at its load. The repair reads the nets it
creates without wires (EST-0027) and picked the weakest buffer. The hold miss was a scan path
(``u_window.fz_bitmap[184]`` to ``commit_bitmap[184]/SI``, -2.6 ps at FF).

``build/eco_q4`` (``run_b0.sh``, then ``run_route.sh``) repairs on eco_q3's final and extraction with
``REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_*"`` (no BUFx2 or BUFx3 added by ``repair_design``), drivers sized to 85 ps,
a 15% slew margin and an 8 ps hold margin, and routes again the ten signal nets of eco_q2's corner faults. Two
things were tried in it and are not kept: a lumped net load (``set_load``) on each changed net, which changed no
slew beside the SPEF (0 drivers sized on it), and a first routing with halo strips on M2 and M3 placed round every
held shape, which stayed at 1,171 violations from the fourth pass to the fourteenth and was stopped: strips over the
neighbouring track meet the kept wires that A0 laid there, which the router can't clear. The routing that was kept
places a strip only where it keeps the layer's spacing to every kept wire (M3 only: 1,482 strips placed, 430 left
out).

.. code-block:: text

   repair: 429 drivers sized up for slew (2.0 min)
   [INFO RSZ-0038] Inserted 220 buffers in 117 nets.
   [INFO RSZ-0032] Inserted 1452 hold buffers.
   repair: 1672 cells added, 430 resized, 220 moved, 0 removed
   repair: 4085 nets to route again (9.0 min)
   repair: halo on M3: 1482 strips placed, 430 left out beside kept wires (0.7 min)
   [INFO DRT-0199]   Number of violations = 12842.   (first pass) ... 0
   repair: 4085 nets routed again, 0 router violations   (31.7 min, 14 threads)
   repair: after at SS: setup -2.2 ps (TNS -0.01 ns), hold 23.2 ps, 85 pins over the slew limit (worst 190.9 ps)
   repair: after at FF: setup 183.2 ps (TNS 0.00 ns), hold 7.8 ps, 29 pins over the slew limit (worst 187.2 ps)
   vt_swap: 40 cells swapped to SLVT, 0 kept for hold

Layout checks: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q4 --only
lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc --out build/signoff/b0_q4_layout -j 4``:

.. code-block:: text

   PASS  lock, equiv (6 of 6), frozen (6 of 6), lvs (7 of 7), parasitics
   FAIL  slack        setup -2.2 ps at SS (1 of 22,682 endpoints), lookup_sources[9] to u_ctx_bank0 addr_in[1];
                      hold passes at SS, TT and FF with 10 ps uncertainty (worst +6.1 ps)
   FAIL  electrical   slew over 100 ps: 85 pins at SS, 43 at TT, 29 at FF; worst _63470_/B 190.9 ps
   FAIL  routing      1 Corner_Spacing on M2: _18635_ and clock_repeater32401 at 126.570, 80.631 um
   FAIL  drc          M2.S.6, the same corner; the deck ran on 90 of 448 windows
   cells: 4,198 added, 2,142 resized, 882 moved (of 2,082), 0 removed

.. image:: img/b0_r12j_round3.png
   :alt: B0 round 3 on r12j (build/eco_q4, b0_vt), drawn by make picture

The halo cleared the nine M3 corner faults; the M2 one came back where it was, at ``_18635_``'s pin: its M2 via pad
ends 8 nm left of and 18 nm below the pad of clock_repeater32401 (19.7 nm corner to corner), and M2 had no halo.
Hold now passes at every corner. The slew left over is again on new buffers (BUFx4f driving 65 to 95 um).

Fourth round: a wire estimate on the changed nets
-------------------------------------------------

``build/eco_q5`` repairs on eco_q4's final with round 3's parameters and ``REPAIR_CHANGED_NET_RC="0.035 0.2"``:
each net whose pins change gets a pi model and Elmore delays (``sta::set_pi_model``, ``sta::set_elmore``) for a
wire of its half-perimeter at 0.035 kohm and 0.2 fF per um, its driver is sized to 80 ps on it, and setup is
repaired on the same view. A first try gave the estimate to every net with a resized driver too, which replaced
their extracted wires and hid a -6.0 ps path from the setup repair (it read +4.1 ps); it was stopped before routing
and the estimate is now given only to nets whose pins changed.

.. code-block:: text

   repair: 179 drivers sized up for slew (2.5 min)
   [INFO RSZ-0038] Inserted 51 buffers in 64 nets.
   repair: 101 changed nets given a wire estimate of 0.035 kohm and 0.2 fF per um (3.0 min)
   repair: resize round 1: 3322 pins over 80 ps, 0 drivers sized up, 0 at their largest (3.0 min)
   [WARNING RSZ-0062] Unable to repair all setup violations.          (-6.0 ps, sizing only)
   repair: 59 cells added, 179 resized, 124 moved, 0 removed
   repair: 433 nets to route again (4.8 min)
   repair: 433 nets routed again, 0 router violations
   repair: after at SS: setup -20.7 ps (TNS -0.08 ns), hold 23.2 ps, 73 pins over the slew limit (worst 181.8 ps)
   repair: after at FF: setup 182.7 ps (TNS 0.00 ns), hold 7.9 ps, 37 pins over the slew limit (worst 158.8 ps)

The estimate sized no driver, and the new buffers again ended over the limit. Their extraction shows why: the 60
distinct nets over 100 ps on eco_q5's final carry a median 0.29 fF and 0.042 kohm per um of half-perimeter (for
example ``net42527``, 74.4 um, 24.8 fF and 4.49 kohm), against the estimate's 0.2 and 0.035 and the placement
estimate's 0.236 and 0.037 that ``repair_design`` spaces its buffers by; such a wire alone puts some 56 ps of Elmore
delay between a driver and its load, so no driver size serves and the net must be split. The worst setup path is the
same as round 3's: seven buffers from ``place19729`` to ``place19728``, of which ``wire40576`` (added by round 2,
BUFx24 since round 3) sits beside ``wire38140`` and drives the whole 26 ps wire to ``wire37838``.

Fifth round: the estimate from the extraction
---------------------------------------------

``build/eco_q6`` repairs on eco_q5's final with round 3's parameters, ``REPAIR_CHANGED_NET_RC="0.045 0.30"`` and
``REPAIR_WIRE_RC="0.045 0.30"`` (the signal wire that ``repair_design`` spaces and sizes its buffers by), both from
eco_q5's extraction above, and routes ``_18635_`` again.

.. code-block:: text

   repair: before at SS: setup -20.7 ps (TNS -0.08 ns), hold 23.2 ps, 107 pins over the slew limit (worst 181.8 ps)
   repair: 102 drivers sized up for slew (1.6 min)
   [INFO RSZ-0038] Inserted 56 buffers in 55 nets.
   repair: 108 changed nets given a wire estimate of 0.045 kohm and 0.30 fF per um (2.4 min)
   repair: estimated at SS: setup -22.3 ps (TNS -0.08 ns), hold 23.2 ps, 37 pins over the slew limit (worst 125.9 ps)
   repair: 1 drivers sized up on the estimate (2.5 min)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   repair: setup at SS: setup -6.1 ps (TNS -0.02 ns), hold 23.2 ps, 37 pins over the slew limit (worst 125.9 ps)
   repair: 60 cells added, 107 resized, 76 moved, 0 removed
   repair: 303 nets to route again (4.0 min)

The flow timer's "before" count at SS (107) holds 34 scan-enable pins of clock gates (``SE``), which the sign-off
timer leaves out, since ``scan_en`` is a constant in both modes; the count after the threshold swap of each round
and sign-off's own count don't hold them. With the estimate, setup read -22.3 ps where it had read -5.8 ps without,
and the setup repair, by sizing only, brought it to -6.1 ps.

The first routing of this round also kept a halo on M2 (1,094 strips placed, 78 left out). It stopped once on
``DRT-1231`` at ``remainder_tail_entry[4]$_DFFE_PP_/D`` (net ``_10872_``, not changed by the round), as the third
round's first routing had, and its second try stayed at 474 violations from the eleventh pass to the seventeenth,
where it was stopped. The router's report of those violations was not written, since the run was stopped; strips
beside the trunk's M2 pads lying over access points of neighbouring pins would explain it, which is not shown. The
routing
was started again from the saved first half with the halo on M3 only (``run_route.sh``, 10 threads).

.. code-block:: text

   repair: halo on M3: 1556 strips placed, 356 left out beside kept wires (0.8 min)
   [INFO DRT-0199]   Number of violations = 4355.   (first pass) ... 79, 5, 2, 2, 0
   repair: 303 nets routed again, 0 router violations   (34.2 min, 10 threads)
   repair: after at SS: setup -25.1 ps (TNS -0.09 ns), hold 23.2 ps, 23 pins over the slew limit (worst 165.0 ps)
   repair: after at FF: setup 182.8 ps (TNS 0.00 ns), hold 7.8 ps, 12 pins over the slew limit (worst 148.1 ps)
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

.. image:: img/b0_r12j_round5.png
   :alt: B0 round 5 on r12j (build/eco_q6, b0_vt), drawn by make picture

The slew misses fell from 73 to 23 pins at SS (flow timer); 16 of the 23 are still on buffers that rounds 4 and 5
added (BUFx4f driving their nets), the rest on A0 buffers at their largest size. Setup fell to -25.1 ps on a new
path class, ``reentry_valid`` to ``u_issue.buffer_credits[1..4]`` (-15.2 to -25.1 ps): its start runs through four
BUFx24 and a BUFx12f in a row, ``wire42566`` added by round 4 and ``wire42625`` by round 5, about 25 ps each, which
the sizing-only setup repair can't win back. The lookup path of rounds 3 and 4 reads -5.4 ps. Slew repair by
buffers on paths near the setup limit costs setup at each round; a repair that weighs both is the next step.

Layout checks: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q6 --only
lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc --out build/signoff/b0_q6_layout -j 10``:

.. code-block:: text

   PASS  lock, equiv (6 of 6), frozen (6 of 6), lvs (7 of 7), parasitics
   FAIL  slack        setup -25.1 ps at SS (5 of 22,682 endpoints), reentry_valid to u_issue.buffer_credits[3];
                      hold passes at SS, TT and FF with 10 ps uncertainty (worst +6.5 ps)
   FAIL  electrical   slew over 100 ps: 23 pins at SS, 14 at TT, 12 at FF; worst _62173_/B 165.0 ps
   FAIL  routing      1 Corner_Spacing on M2: _18635_ and clock_repeater32401 at 126.570, 80.631 um
   FAIL  drc          M2.S.6, the same corner; the deck ran on 90 of 448 windows
   cells: 4,317 added, 2,208 resized, 927 moved (of 2,082), 0 removed

Round 5 is the try with the fewest slew misses and round 3 the one with the best setup; neither is signed off.

Sixth round: buffers put back on their wires
--------------------------------------------

``build/eco_q7`` repairs on eco_q6's final. The two path classes over the setup limit after round 5 each run through
a B0 buffer in the wrong place. On ``reentry_valid`` to ``u_issue.buffer_credits``, round 4's ``wire42566`` (BUFx24)
stood 9 um from its driver ``wire38467`` and 9 um north of the line to the loads, and round 5's ``wire42625``
(BUFx12f, at 114.5 um) left 46 um of wire to ``place29820``; on ``lookup_sources[9]`` to ``u_ctx_bank0``
``addr_in[1]``, round 2's ``wire40576`` (BUFx24) stood beside ``wire38140`` and drove the whole 79 um wire to
``wire37838``. ``REPAIR_BUFFER_EDITS`` (new in ``flow/repair_routed.tcl``) removes ``wire42566`` and moves
``wire42625`` to x 126.0 um and ``wire40576`` to x 136.7 um, the middles of their wires, before the repair; the
moved cells are legalized with the repair's other free cells (the lock of unchanged cells now checks the place as
well as the master), and the nets of a moved cell get the changed nets' estimate. The round's other parameters:
drivers sized to 85 ps on the extraction, new nets laid out and estimated on 0.055 kohm and 0.33 fF per um (above
the 0.042 and 0.29 median of round 4's over-limit nets, since the misses sit above the median), drivers sized to
75 ps on that estimate, no BUFx4 or BUFx4f added for slew (round 5's misses sat on BUFx4f nets), and ``_18635_`` and
``net31352`` routed again with an M2 blockage at 126.536 to 126.560, 80.604 to 80.622 um while routing: the track
where ``_18635_``'s pin pad on ``place23685/A`` came 20 nm corner to corner from ``clock_repeater32401``'s VIA23 pad.
The pin's other three M2 tracks were taken by ``_08247_``, ``net27793`` and ``net31352``.

Two first tries were stopped before routing. With the slew margin at 20% (80 ps) beside an 85 ps sizing target,
``repair_design`` found 630 pins between the two and inserted 1,299 buffers in 576 nets (setup -109.0 ps on the
estimate); with a sizing target of 80 ps, 505 drivers were sized. A moved buffer first failed legalization, since
the lock kept it where it was put (DPL-0006, then DPL-0033 over a tap cell). The first half's log of the run that
was kept was overwritten by a stopped restart; its lines below are those printed while it ran, and its reports
(``reports/b0_route_*``) are the run's own.

.. code-block:: text

   repair: before at SS: setup -25.1 ps (TNS -0.09 ns), hold 23.2 ps, 59 pins over the slew limit (worst 165.0 ps)
   repair: buffer wire42566 removed
   repair: buffer wire42625 moved to 126.0 101.52 um as BUFx12f_ASAP7_75t_SL
   repair: buffer wire40576 moved to 136.7 150.93 um as BUFx24_ASAP7_75t_SL
   repair: 46 drivers sized up for slew (2.0 min)
   repair: resized at SS: setup -5.4 ps (TNS -0.01 ns), hold 23.2 ps, 45 pins over the slew limit (worst 151.7 ps)
   repair: slew at SS: setup -5.4 ps (TNS -0.01 ns), hold 23.2 ps, 36 pins over the slew limit (worst 125.9 ps)
   repair: 49 changed nets given a wire estimate of 0.055 kohm and 0.33 fF per um (3.0 min)
   repair: estimated at SS: setup -8.8 ps (TNS -0.01 ns), hold 23.2 ps, 36 pins over the slew limit (worst 125.9 ps)
   repair: 0 drivers sized up on the estimate (3.1 min)
   repair: setup at SS: setup -25.6 ps (TNS -0.03 ns), hold 23.2 ps, 36 pins over the slew limit (worst 125.9 ps)
   repair: 27 cells added, 50 resized, 34 moved, 1 removed
   repair: 145 nets to route again (4.8 min)

The setup figure after the setup repair (-25.6 ps, ``lookup_sources[9]``) is the repair's view, not the layout's:
the path report shows ``wire40576``'s output net at its extracted 15.2 fF and 50.2 ps again, the wire from its old
place, so a resize during the setup repair took the estimate off that net and the extraction came back. The
estimate is not put back after the setup repair; the routed result below is what counts. The 36 pins left at SS in
the flow timer include the clock gates' scan-enable pins.

The routing (``run_route.sh``, 8 threads) cleared every violation in 42.6 minutes:

.. code-block:: text

   repair: blockage on M2 at 126.536 80.604 126.560 80.622 um while routing (0.8 min)
   repair: halo on M3: 1556 strips placed, 356 left out beside kept wires (1.8 min)
   [INFO DRT-0199]   Number of violations = 2611.   (first pass) ... 6, 5, 5, 0
   repair: 145 nets routed again, 0 router violations
   repair: after at SS: setup -9.1 ps (TNS -0.01 ns), hold 23.2 ps, 10 pins over the slew limit (worst 136.7 ps)
   repair: after at FF: setup 182.8 ps (TNS 0.00 ns), hold 8.0 ps, 5 pins over the slew limit (worst 132.6 ps)
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

.. image:: img/b0_r12j_round6.png
   :alt: B0 round 6 on r12j (build/eco_q7, b0_vt), drawn by make picture

Layout checks: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q7 --only
lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc --out build/signoff/b0_q7_layout -j 8``:

.. code-block:: text

   PASS  lock, equiv (6 of 6), frozen (6 of 6), lvs (7 of 7), parasitics, routing (5 of 5), drc (3 of 3)
   FAIL  slack        setup -9.1 ps at SS (4 of 22,682 endpoints, 13.5 ps in all), lookup_sources[9] to
                      u_ctx_bank0 addr_in[1]; hold passes at SS, TT and FF with 10 ps uncertainty (+21.8, +13.4, +6.2 ps)
   FAIL  electrical   slew over 100 ps: 10 pins at SS, 7 at TT, 5 at FF; worst _62687_/B 136.7 ps
   cells: 4,343 added, 2,218 resized, 932 moved (of 2,082), 0 removed

The M2 corner at ``_18635_`` is gone, and routing and drc pass for the first time on B0. The ``reentry_valid`` class
reads -2.1 ps (from -25.1 ps). The lookup path reads -9.1 ps: the legalizer put ``wire40576`` at 96.61, 150.39 um,
beside ``wire37838`` at the far end, not at the middle, since the middle of that wire lies over ``u_ctx_bank1`` and
``u_ctx_bank2`` (north row, 101.90 to 172.41 um) where no row is free, so ``wire38140`` drives the whole 80 um wire
again (79.6 ps of slew at ``wire40576/A``) and ``wire40576`` only adds its delay. Of the 10 slew pins at SS, nine are
on B0 buffers' nets and one on an A0 buffer's (``place25288``, BUFx12); the drivers are BUFx5 to BUFx16f, all with
larger sizes left, and four of them are BUFx6f. Round 6 is not signed off.

Seventh round: the redundant buffer out
---------------------------------------

``build/eco_q8`` repairs on eco_q7's final with round 6's parameters, less the routing of ``_18635_`` and the M2
blockage, and ``REPAIR_BUFFER_EDITS="{remove wire40576}"``, so that ``wire38140`` drives the 80 um wire to
``wire37838`` alone (``run_b0.sh``, 8 threads):

.. code-block:: text

   repair: before at SS: setup -9.1 ps (TNS -0.01 ns), hold 23.2 ps, 46 pins over the slew limit (worst 136.7 ps)
   repair: buffer wire40576 removed
   repair: edited at SS: setup -2.1 ps (TNS -0.00 ns), hold 23.2 ps, 46 pins over the slew limit (worst 136.7 ps)
   repair: 19 drivers sized up for slew (2.6 min)
   [INFO RSZ-0038] Inserted 20 buffers in 16 nets.
   repair: 37 changed nets given a wire estimate of 0.055 kohm and 0.33 fF per um (3.5 min)
   repair: estimated at SS: setup -7.5 ps (TNS -0.01 ns), hold 10.3 ps, 37 pins over the slew limit (worst 135.1 ps)
   repair: setup at SS: setup -2.1 ps (TNS -0.00 ns), hold 10.3 ps, 36 pins over the slew limit (worst 125.9 ps)
   repair: 20 cells added, 20 resized, 18 moved, 1 removed
   repair: 65 nets routed again, 0 router violations   (42.5 min)
   repair: after at SS: setup -3.7 ps (TNS -0.01 ns), hold 15.6 ps, 3 pins over the slew limit (worst 116.3 ps)
   repair: after at FF: setup 182.5 ps (TNS 0.00 ns), hold 1.0 ps, 1 pins over the slew limit (worst 111.1 ps)
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

Layout checks: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q8 --only
lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc --out build/signoff/b0_q8_layout -j 10``:

.. code-block:: text

   PASS  lock, equiv (6 of 6), frozen (6 of 6), lvs (7 of 7), parasitics, routing (5 of 5), drc (3 of 3)
   FAIL  slack        setup -3.7 ps at SS (3 of 22,682 endpoints, 9.1 ps in all), reentry_valid to
                      u_issue.buffer_credits[3]; hold passes at SS, TT and FF with 10 ps uncertainty (+15.6, +7.6, +1.0 ps)
   FAIL  electrical   slew over 100 ps: 3 pins at SS, 3 at TT, 1 at FF; worst _60392_/A1 116.3 ps
   cells: 4,362 added, 2,223 resized, 938 moved (of 2,082), 0 removed

Round 7 is the closest try: routing and drc pass again, and setup and slew miss by 3.7 ps and 16.3 ps. Hold at FF
is down to +1.0 ps. It is not signed off.

Whole sign-off of round 5
-------------------------

``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q6 --out build/signoff/b0_q6_full
-j 6`` (102 minutes, the ``rtl`` proof 101 of them) ran every check on B0 for the first time on r12j: 25 passed,
among them design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, power,
ir, corners, clocks, sdc, constrained, exceptions, goals (8 of 8, cells moved within 2,082), frozen and equiv.
It failed routing, drc, slack and electrical on round 5's misses (above), and ``record``: ``runs/signoff.csv`` has
no row for ``fretwork_roe_b0``, so B0's first whole run that passes must run with ``--record`` and commit the row.

Eighth round: edits at the causes, setup and hold only
------------------------------------------------------

Round 7's misses each sat on one wire, read from ``build/ana8`` (``build/ana/slew.tcl`` and short database queries on
eco_q8's final and extraction):

- ``reentry_valid`` to ``u_issue.buffer_credits[2..4]`` (-3.7 to -2.6 ps): the wire from ``reentry_valid`` at 82.7 um
  runs through ``place29821`` (A0, 83.5 um), ``wire38289`` (A0, 90.2 um) and ``wire38467`` (B0, 96.6 um), three
  BUFx24 within 14 um, about 26 ps each, before ``wire42625`` at 125.2 um.
- ``_60392_/A1`` (116.3 ps): ``wire42573`` (BUFx12f, B0) sat 20 um from its driver ``wire37667`` and drove 73.8 um
  of half-perimeter alone, routed as 99 um with 104 vias (4.1 kohm, 20.3 fF extracted).
- ``_61146_/B`` (109.6 ps): ``wire42680`` (BUFx5, added by round 7) drove 57.5 um across the top of ``u_ctx_bank5``
  (4.0 kohm, 18.1 fF); its driver ``place26791`` stood 32.6 um away.
- ``place25486/A`` (108.0 ps): ``wire42602`` (BUFx10, B0) drove 75.9 um to ``u_ctx_bank2``'s ``wd_in[166]`` and
  ``place25486``.

In each case the driver was the largest that helps, or close to it: the wire needs another place for its buffer, which
the repair's slew step doesn't choose on a net that it reads from the extraction. ``REPAIR_BUFFER_EDITS`` now also
takes ``{insert name net x y master ?load ...?}`` (``insert_buffer`` at a place, the cell and its net renamed to the
given name, since ``insert_buffer`` appends a number), and a buffer whose master an edit names keeps it through the
repair's steps. ``build/eco_q9`` repairs on eco_q8's final with round 7's parameters, setup and hold only (no
driver sizing and no slew buffering on the extraction, which changed 37 to 145 nets a round before), and four
edits: remove ``wire38467``; move ``wire42573`` to 117.70, 93.15 um and ``wire42680`` to 132.30, 53.19 um as BUFx16f,
free sites near the middles of their two-net spans found by a gap search of the rows (no site in reach of the
exact middles holds a BUFx24); insert ``eco8_buf0`` (BUFx12f) on ``net42592`` for ``place25486/A`` at 173.5,
100.98 um. A first try, without the kept masters, had the changed-net sizing take both moved cells to BUFx24, and the
legalizer put ``wire42573`` 26.7 um south of its place; it was stopped before routing. The kept run
(``run_b0.sh``, 8 threads):

.. code-block:: text

   repair: before at SS: setup -3.7 ps (TNS -0.01 ns), hold 15.6 ps, 39 pins over the slew limit (worst 125.9 ps)
   repair: before at FF: setup 182.5 ps (TNS 0.00 ns), hold 1.0 ps, 33 pins over the slew limit (worst 122.1 ps)
   repair: buffer wire38467 removed
   repair: buffer wire42573 moved to 117.70 93.15 um as BUFx16f_ASAP7_75t_L
   repair: buffer wire42680 moved to 132.30 53.19 um as BUFx16f_ASAP7_75t_SL
   repair: buffer eco8_buf0 inserted on net42592 at 173.5 100.98 um as BUFx12f_ASAP7_75t_L
   repair: edited at SS: setup 3.7 ps (TNS 0.00 ns), hold 15.6 ps, 37 pins over the slew limit (worst 125.9 ps)
   repair: 7 changed nets given a wire estimate of 0.055 kohm and 0.33 fF per um (2.0 min)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   max displacement            0.9 u
   repair: 2 cells added, 2 resized, 2 moved, 1 removed
   repair: 9 nets to route again (3.3 min)
   [INFO DRT-0199]   Number of violations = 182.   (first pass) ... 3, 1, 0
   repair: 9 nets routed again, 0 router violations   (36.6 min)
   repair: after at SS: setup 3.6 ps (TNS 0.00 ns), hold 23.2 ps, 2 pins over the slew limit (worst 125.7 ps)
   repair: after at FF: setup 182.5 ps (TNS 0.00 ns), hold 8.0 ps, 2 pins over the slew limit (worst 116.2 ps)
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

Setup is met (+3.6 ps at SS) and hold at FF is back to +8.0 ps (the hold buffer took the scan path from
``remainder_trigger[2]`` to ``u_park.u_detach_queue.g_store[2].entry[3]``'s SI, +1.0 ps on round 7). ``_60392_`` and
``_61146_`` are under the limit. The two pins left are both on ``net42592``: ``eco8_buf0/A`` (125.7 ps) and
``u_ctx_bank2``'s ``wd_in[166]`` (108.7 ps). The macro pin lies on the bank's east edge at 172.39, 133.36 um, 11 um
from ``place25486``, not on its south edge by the driver as the edit assumed, so the buffer at the driver's end added a
third branch to the wire instead of splitting it.

Layout checks: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q9 --only
lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc --out build/signoff/b0_q9_layout -j 7``:

.. code-block:: text

   PASS  lock, equiv (6 of 6), frozen (6 of 6), slack (36 of 36), parasitics, lvs (7 of 7), routing (5 of 5),
         drc (3 of 3)
         setup +3.6 ps at SS; hold +22.6, +13.5 and +6.4 ps at SS, TT and FF with 10 ps uncertainty
   FAIL  electrical   slew over 100 ps: 2 pins at SS, TT and FF in both modes, eco8_buf0/A (125.7 ps at SS) and
                      u_ctx_bank2 wd_in[166] (108.7 ps)
   cells: 4,363 added, 2,223 resized, 938 moved (of 2,082), 0 removed

Ninth round: the split beside the bank's pin
--------------------------------------------

``build/eco_q10`` repairs on eco_q9's final with round 8's parameters and two edits: remove ``eco8_buf0``, and insert
``eco9_buf0`` (BUFx12f) on ``wire42602``'s net, driving both its loads, at 176.09, 110.70 um in the channel between
``u_ctx_bank2`` and ``u_ctx_bank3``: 46 um from ``wire42602``, 26 um from ``wd_in[166]`` and 30 um from
``place25486`` (a free 2.11 um gap of that row; the net is named by ``wire42602/Y``, since the removal leaves one
of the two nets' names). Every other net keeps round 8's wires (``run_b0.sh``, 8 threads):

.. code-block:: text

   repair: before at SS: setup 3.6 ps (TNS 0.00 ns), hold 23.2 ps, 36 pins over the slew limit (worst 125.9 ps)
   repair: buffer eco8_buf0 removed
   repair: buffer eco9_buf0 inserted on net42592 at 176.09 110.70 um as BUFx12f_ASAP7_75t_L
   repair: 2 changed nets given a wire estimate of 0.055 kohm and 0.33 fF per um (1.9 min)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   max displacement            0.0 u
   repair: 1 cells added, 0 resized, 0 moved, 1 removed
   repair: 2 nets to route again (3.0 min)
   [INFO DRT-0199]   Number of violations = 12.   (first pass) ... 2, 2, 0
   repair: 2 nets routed again, 0 router violations   (34.0 min)
   repair: after at SS: setup 3.6 ps (TNS 0.00 ns), hold 23.2 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 182.5 ps (TNS 0.00 ns), hold 8.0 ps, 0 pins over the slew limit (worst 0.0 ps)
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

The 36 pins of the "before" line at SS are the clock gates' scan-enable pins and ``wire34245/A`` on the scan-enable
net (103.9 ps), which the flow's repair session limits as data pins and sign-off, with ``scan_en`` constant in both
modes, does not.

.. image:: img/b0_r12j_round9.png
   :alt: B0 round 9 on r12j (build/eco_q10, b0_vt), drawn by make picture

Layout checks: ``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q10 --only
lock,frozen,equiv,slack,electrical,parasitics,lvs,routing,drc --out build/signoff/b0_q10_layout -j 6``:

.. code-block:: text

   PASS  lock, equiv (6 of 6), frozen (6 of 6), slack (36 of 36), electrical (13 of 13), parasitics, lvs (7 of 7),
         routing (5 of 5), drc (3 of 3; the deck on 90 of 448 windows)
         setup +3.6 ps at SS (u_window.fz_bitmap[173] to u_window.wb_prior_high_next[15]); hold +22.6, +13.5 and
         +6.4 ps at SS, TT and FF with 10 ps uncertainty (worst at FF: desc_data[8] to u_intake.spare[8])
         slew: 0 pins over 100 ps at any corner in either mode; worst place25266/A 95.9 ps at SS, 82.5 ps at TT,
         _58424_/A1 84.7 ps at FF
   cells: 4,363 added, 2,223 resized, 938 moved (of 2,082), 0 removed

Own checks on round 9 (``make check_frozen_macros check_frozen_macros_bad_input ECO_OUT=build/eco_q10
ECO_START=build/runQ/5_3_vt``, then ``make check_clocks check_cells CHECK_DB=build/eco_q10/b0_vt.odb
CHECK_OUT=build/checks_b0_q10``):

.. code-block:: text

   check_frozen_macros: PASS macros (11 macros of 11 in A0's places)
   check_frozen_macros: PASS keepout_cells, PASS keepout_wires (no shape on M1 M2 M3 M4)
   check_frozen_macros_bad_input: fails at macros, keep-out cells and wires, and database, as it must
   check_clocks: PASS, every clock, corner and mode; clk: worst tree pin 66.7 ps at SS (0 of 14,764 over 80 ps),
                 core skew 50.7 ps at SS (356.8 to 407.5 ps), 38.8 ps at TT, 32.3 ps at FF
   check_cells: PASS hold_share (5.17%, 5,303 hold cells of 530.9 um2), PASS slvt_share (4.47%, 3,298 of 73,785)
   check_cells: FAIL local_density (worst 90.1% in the bin at 129.9, 89.9 um, 13 bins at or over 70%)

The core clock arrives later on B0 than on A0 with the same tree: the registers' mean latency in the views is
342.0 ps at SS against 325.1 ps (``make views``, below), and the sinks of the skew check span 356.8 to 407.5 ps
against 338.9 to 389.8 ps. The held trunk's extracted load rose: in sign-off's path reports at SS the root
buffer's net reads 12.2 fF against 10.2 fF on r12j, ``clock_repeater32411``'s 16.3 fF against 13.0 fF and
``clock_tree_buffer_0``'s 31.7 fF against 26.1 fF, while their wires are A0's. Coupling to signal wires that B0
laid beside the trunk would account for it (the first round laid every signal net afresh); whether B0's routing,
which holds the trunk nets as fixed wires, keeps the trunk rule's double spacing from them was not measured. Skew,
port-register arrival (``clocks``) and every slack still pass.

B0's views: ``make views VIEWS_REVISION=b0 VIEWS_FLOW=build/eco_q10 THREADS=4`` wrote all 14 views into
``build/views/b0`` in about 10 minutes (555 s of steps) beside the whole sign-off: abstract (389 pins, keep-out free below M5,
279.504 x 155.52 um) and pin order (equal to ``doc/pin_order.txt``) pass; in the Liberty sessions the worst setup
slack is +3.6 ps at SS and the worst hold slack +8.0 ps at FF (functional mode, the views' own SDC).

Whole sign-off of round 9
-------------------------

``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q10 --out build/signoff/b0_q10_full
-j 8 --record`` (about 70 minutes, the ``rtl`` proof 69 of them, beside the layout checks above and A0's release run for part of it):

.. code-block:: text

   PASS  lock placement size structure design equiv grid parasitics electrical slack bench corners crossings macros
         frozen coverage lvs constrained exceptions clocks sdc power routing ir gatesim drc mutants rtl goals
   N/A   antenna (the kit has no antenna rules), rebuilt, levels, faults, record (16 figures written)
   SIGNOFF PASS fretwork_roe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   goals     cells_moved 938 (at most 2,082), die 279.504 x 155.52 um, 1,000 descriptors per 1,000 cycles, latency 6
   ir        1.70% on VSS, 1.69% on VDD (at most 2%), at u_wheel_mem
   power     73.86 mW on test=workload, func, TT
   clocks    port registers within 23.4 ps of the mean arrival (353.7 ps) at SS, 0 of 274 over 44.4 ps; register
             clock pins at most 51.1 ps at TT
   rtl       9,952 registers' next states and 181 outputs proved equal to the RTL

The run wrote B0's row to ``runs/signoff.csv`` (setup 0.003609 ns, hold 0.006382 ns, 761,493 um of wire, 73.86
mW). B0 is signed off on round 9 of r12j. Its own local-density check fails (above), and is listed in
``signoff/pending``.

Release runs of A0 and B0
-------------------------

Both configurations were run with the release bars on the databases signed off above, r12j for A0 and round 9
for B0. Every repository input that the runs hashed (RTL, constraints, bench, configurations, 37 files each) equals
its file at commit ca14aab; the build inputs are ``build/runQ`` (A0) and ``build/runQ`` with ``build/eco_q10``
(B0).

``signoff run signoff/fretwork_roe.toml -D flow=build/runQ --release --out build/signoff/r12j_release -j 6``
(about 97 minutes, the ``rtl`` proof ending last):

.. code-block:: text

   PASS  lock placement size structure design crossings grid equiv lvs electrical parasitics slack corners power
         coverage macros ir exceptions clocks constrained sdc bench routing gatesim drc mutants rtl goals record
   N/A   rebuilt, frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels, faults
   figures: setup_slack_ns=0.005395 hold_slack_ns=0.005082 power_mw=73.538 synth_cells=55572 die_area_um2=43468
   SIGNOFF PASS fretwork_roe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q10 --release --out
build/signoff/b0_q10_release -j 5`` (about 107 minutes beside the A0 run, the ``rtl`` proof ending last):

.. code-block:: text

   PASS  lock placement size structure design equiv grid frozen crossings lvs electrical parasitics slack power
         corners bench macros routing coverage exceptions constrained clocks sdc ir gatesim drc mutants rtl goals
         record
   N/A   rebuilt, antenna (the kit has no antenna rules), levels, faults
   figures: setup_slack_ns=0.003609 hold_slack_ns=0.006382 power_mw=73.859 synth_cells=69422 die_area_um2=43468
   SIGNOFF PASS fretwork_roe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs pass with nothing open. They judge the databases of the stage-by-stage runs, not a build of
``make signoff`` from a clean checkout, and the own local-density check, which ``signoff`` does not make, still
fails on both (``signoff/pending``).
