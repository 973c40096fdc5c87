Runs
====

Each row is one flow run at the SS corner in the functional mode, with placement parasitics and ideal
clocks up to detailed placement. Later stages propagate the clocks, and hold is read at FF. Sign-off's
own figures, from extracted parasitics, are in the run records and in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - first full RTL, before 6d8ac56, at W = 128, 160, 192
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 5,300 / 5,710 / 6,090
     - r01_window_width.rst
   * - r02
     - first full RTL, before 6d8ac56
     - detailed placement
     - -688.8
     - -1,222.4
     - not run
     - not run
     - not run
     - 7,093
     - r02_first_placement.rst
   * - r03
     - 6d8ac56
     - detailed placement
     - -134.2
     - -258.8
     - not run
     - not run
     - not run
     - 7,410
     - r03_balanced_trees.rst
   * - r04
     - 0aaa602 (W = 192)
     - detailed placement
     - -45.3
     - -2.90
     - not run
     - not run
     - not run
     - 8,547
     - r04_window_192.rst
   * - r05
     - 0aaa602 (W = 192), resize of b143911
     - detailed placement
     - -39.4
     - -0.25
     - not run
     - not run
     - not run
     - 8,549
     - r05_full_slvt_repair.rst
   * - r06
     - 0aaa602 (W = 192), placement of r05
     - clock tree, global routing stopped
     - -91.8 after the tree
     - -1.99
     - +4.5 at FF
     - not converged
     - not run
     - 8,549 placed
     - r06_first_clock_tree.rst
   * - r07
     - 4537327 (RTL freeze)
     - GDS and whole sign-off
     - -139.2 (sign-off, extracted)
     - -12.97
     - -10.8 at FF
     - 14 edges at global routing
     - 1 router violation; DRC passes
     - 9,695 routed
     - r07_frozen_rtl_routed.rst
   * - r08
     - 4537327, placement of r07, tree of d32e8a0
     - clock tree; global-route repair stopped
     - -64.3 after the tree
     - -8.0
     - +0.2 at FF
     - 0 edges before repair
     - not run
     - 10,010 after the tree
     - r08_balanced_tree.rst
   * - r09
     - 4537327, placement of r07, tree of 592a88c
     - clock tree
     - -58.4 after the tree
     - -0.78
     - +0.8 at FF
     - not run
     - not run
     - 9,563 after the tree
     - r09_leaf_ordered_scan.rst
   * - r10
     - 4537327, padded placement of e682128, tree of 408934a, global route of 9b19890
     - global routing (detailed routing under way)
     - -55.5 after the tree (platform estimate); -231.5 after global routing (calibrated estimate)
     - -3.23; -67.1
     - +3.0 at FF
     - 0 edges
     - not run
     - 9,299 after global routing
     - r10_shared_trunk.rst
   * - r11
     - 4537327, flow of 408934a from the floorplan with the calibrated estimate, global route of 9b19890
     - global routing
     - -138.8 after the tree; -166.4 after global routing, before its repair (calibrated estimate)
     - -158.6 after the tree
     - +3.6 at FF after the tree
     - 0 edges
     - not run
     - 9,520 after the tree
     - r11_calibrated_flow.rst
   * - r12
     - ca2bd44, flow of 8025ccf to global routing, 590b8b0 for routing and repair, eeee353 for the repair's routing
     - repair on the routed database, routed again; whole sign-off
     - -14.8 after the tree; -50.6 after global routing (calibrated estimate); -101.7 extracted; -76.9 in sign-off after the repair
     - -0.21 after the tree; -14.75 extracted; -3.07 in sign-off
     - -1.9 at FF in sign-off
     - 0 edges
     - 1 after detailed routing; 2 after the repair's routing, which also left two open tree nets and 200 spacing faults that sign-off found
     - 9,594 final
     - r12_staged_writes_routed.rst
   * - r13
     - ca2bd44, r12's placement, tree and global routing of eeee353 (SLVT tree cells)
     - global routing
     - -12.6 after the tree; -52.2 after global routing (calibrated estimate)
     - -0.11 after the tree; -2.03 after global routing
     - -2.3 at FF after global routing
     - 0 edges
     - not run
     - 9,530 after global routing
     - r13_slvt_tree.rst
   * - r14
     - ca2bd44; make signoff THREADS=14 on a clean clone of ca14aab (synthesis to placement equal to r12's; SLVT tree, narrow trunk rule; one repair round and swap)
     - GDS; whole sign-off and own checks
     - +4.1 extracted after the swap (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - 0 edges
     - 0 router violations; sign-off routing and drc: 1 M3 corner at clock_tree_64; slew: 27 pins over 150 ps at SS
     - 9,605 (sign-off)
     - r14_clean_make.rst
   * - r14, second round
     - r14's checkpoints to 5_2_repair; the make chain's second repair round (62fb81e)
     - GDS; layout checks of sign-off
     - +6.6 (flow's timer after the swap; sign-off slack passes)
     - 0
     - +5.0 at FF (flow's timer)
     - not run (global routing of the changed nets only)
     - 0 router violations (150 nets routed again); sign-off routing and drc pass; slew: 7 pins over 150 ps at SS (worst 230.8 ps)
     - not counted
     - r14_clean_make.rst
   * - r15, first start
     - 223c3e9 (mended RTL, first wheel form), make gds THREADS=12
     - floorplan (FLW-0060: scan netlist 7,793.7 um2, over the frozen outline)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 7,793.7 scan netlist
     - r15_mended_rtl.rst
   * - r15
     - 9cc0a41; make chain of ff84a9b at THREADS=12 in a clean clone, restarted from checkpoints for the clock step and for routing afresh in the second round
     - GDS; whole sign-off and own checks
     - +4.7 extracted after the swap (sign-off)
     - 0
     - +2.4 at FF (sign-off)
     - not counted (889,766 um)
     - first round's routing 6,604 violations; second round 0 router violations; sign-off: 4 corner faults beside held clock nets (M2, M4), 14 slew pins at SS, rtl fails
     - 9,657.7 (sign-off)
     - r15_mended_rtl.rst
   * - r16
     - 9cc0a41; r15's checkpoints to the second round's swap, then the third and fourth repair rounds and the names stage of the make chain, in r15's clone
     - GDS; whole sign-off and own checks
     - +3.2 extracted (sign-off)
     - 0
     - +2.3 at FF (sign-off)
     - not counted (743,747 um)
     - third round afresh 0 router violations, fourth round 0 (10 nets); sign-off routing, drc, electrical and rtl pass: SIGNOFF PASS, 28 passed
     - 9,661.3 (sign-off)
     - r16_third_and_fourth_rounds.rst
   * - r16, B0
     - 9cc0a41; make eco on r16's A0 (5_2_4_vt), nine rounds and the names stage, rounds 6 to 9 added during the run, in r16's clone
     - GDS; whole B0 sign-off and own checks
     - +2.2 extracted (sign-off)
     - 0
     - +8.0 at FF with 10 ps uncertainty (sign-off)
     - not counted (751,820 um)
     - every round 0 router violations; sign-off routing, drc and electrical (0 pins over 100 ps) pass: SIGNOFF PASS, 29 passed; 790 cells moved
     - 10,321.6 (sign-off)
     - r16_b0.rst
   * - r12c
     - ca2bd44, r12b's final; repair on the global-route estimate and threshold swap of 909053a
     - second repair round, routing, threshold swap; whole sign-off
     - -29.3 before the repair (estimate); -60.2 extracted after routing; +0.014 in sign-off after the swap
     - 0.00 in sign-off
     - +5.0 at FF in sign-off
     - not run (global routing of the changed nets only)
     - 0 after the repair's routing; sign-off: 1 corner-spacing fault against a held trunk net, 16 M4.W.3 on the trunk's double-width wires
     - 9,645 final
     - r12c_second_round.rst
   * - r12d
     - ca2bd44, r12c's final; slew and hold on r12c's extraction, trunk rule narrowed, flow of 909053a and a70b79d
     - third repair round, routing, threshold swap; sign-off's layout checks
     - +0.0 before; -73.5 extracted after routing; -26.1 after the swap (flow timer)
     - -0.03 after the swap
     - -0.8 at FF
     - not run (global routing of the changed nets only)
     - 0 after the repair's routing; sign-off routing clean, LVS passes
     - not counted
     - r12d_third_round.rst
   * - r12e
     - ca2bd44, r12c's final; repair scripts of 9f2ec75 (drivers sized on the extraction, the repair's global route without adjustments, trunk's M4 narrowed in place)
     - fourth repair round, routing, threshold swap; sign-off's routing and drc checks
     - -8.0 after sizing (extraction); -55.6 extracted after routing; -47.2 after the swap (flow timer)
     - -0.05 after the swap
     - +4.6 at FF
     - not run (global routing of the changed nets only)
     - 0 after the repair's routing; sign-off: the M3 fault beside clock_tree_64 again, 1 M4 spacing and 3 Rect_Only on clock_tree_0 (deck: M3.S.6, M4.AUX.3, M4.W.5; M4.W.3 gone)
     - not counted
     - r12e_r12f_sizing.rst
   * - r12f
     - ca2bd44, r12e's final; repair and swap scripts of 36ccd8a (setup by sizing only, two trunk nets unheld, launch-branch swap)
     - fifth repair round, routing, threshold swap; whole sign-off
     - +3.2 after sizing (extraction); -12.7 extracted after routing; +0.8 after the swap (flow timer)
     - 0.00 after the swap
     - +5.1 at FF
     - not run (global routing of the changed nets only)
     - 0 after the repair's routing
     - 9,679 final (sign-off)
     - r12e_r12f_sizing.rst
   * - r12g
     - ca2bd44, r12f's final; clock_tree_0, clock_repeater32411_net and net38246 routed again in full under the trunk rule
     - sixth repair round; routing stopped
     - +0.8 before (flow timer)
     - 0.00
     - +5.1 at FF before
     - not run (global routing of the changed nets only)
     - stopped after ten passes with 24 Rect_Only faults on M5 at the two trunk nets' vias
     - not counted
     - r12e_r12f_sizing.rst
   * - r12h
     - ca2bd44, r12f's final; the same three nets, the two trunk nets with the platform's rule (6a525c4)
     - sixth repair round, routing, threshold swap; whole sign-off
     - +5.4 extracted after routing; +5.4 in sign-off
     - 0.00
     - +5.1 at FF in sign-off
     - not run (global routing of the changed nets only)
     - 0 after the repair's routing; sign-off: the M3 corner fault between _29454_ and clock_tree_64 (routing, M3.S.6)
     - 9,679 final (sign-off)
     - r12e_r12f_sizing.rst
   * - r12i
     - ca2bd44, r12h's final; _29454_ routed again with an M3 blockage at its old via pad
     - seventh repair round, routing, threshold swap; sign-off's layout and timing checks
     - +5.4 extracted after routing (flow timer)
     - 0.00
     - +5.1 at FF (flow timer)
     - not run (global routing of the changed nets only)
     - 0 after the repair's routing; sign-off (routing, drc): the mirrored corner fault at 224.02 99.98 um; LVS, parasitics, slack, electrical pass
     - not counted
     - r12e_r12f_sizing.rst
   * - r12j
     - ca2bd44, r12h's final; _29454_ routed again with M3 kept off both tracks beside clock_tree_64's pad
     - seventh repair round on r12h (as r12i), routing, threshold swap; whole sign-off
     - +5.4 in sign-off
     - 0.00
     - +5.1 at FF in sign-off
     - not run (global routing of the changed net only)
     - 0 after the repair's routing; sign-off routing and drc pass; SIGNOFF PASS, 28 checks
     - 9,679 final (sign-off)
     - r12e_r12f_sizing.rst
   * - B0 on r12c, pass 1
     - r12c's final; B0 change of 909053a (global-route estimate, design limit left at 150 ps)
     - hold and slew change, routing, threshold swap; sign-off ended for memory after 26 checks
     - -15.5 extracted after routing; -1.8 after the swap and in sign-off
     - -0.00
     - +0.5 at FF with 10 ps uncertainty (sign-off: met)
     - not run
     - 0 after the repair's routing
     - not counted
     - b0_r12c.rst
   * - B0 on r12c, pass 2
     - pass 1's final; stage scripts of c99d0ca (pass 1's extraction, resizer given 100 ps)
     - second slew and hold pass, routing, threshold swap
     - -97.1 extracted after routing; -47.0 after the swap (flow timer)
     - -0.46 after the swap
     - -3.5 at FF
     - not run
     - 0 after the repair's routing
     - not counted
     - b0_r12c.rst
   * - B0 on r12j
     - r12j's final; ``make eco`` of 0565994 (sizing to 90 ps first, 100 ps limit, setup by sizing)
     - hold and slew change, routing among the kept wires, threshold swap; not signed off
     - -38.0 extracted after routing; -10.4 after the swap (flow timer)
     - -0.03 after the swap
     - -3.8 at FF with 10 ps uncertainty (flow timer)
     - not run (global routing of the changed nets only)
     - 1,875 router violations left in the centre band (6,700 nets routed again)
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, routed afresh
     - eco_q's ECO placement; every signal net routed again (``REPAIR_ROUTE_ALL``, d8aaeff)
     - routing of all signal nets, threshold swap; layout checks of sign-off
     - -34.8 extracted after routing; +4.0 after the swap (flow timer)
     - 0.00 after the swap
     - -4.5 at FF with 10 ps uncertainty (flow timer)
     - not run (guides of the first half and of r12)
     - 1 router violation (M3 spacing at u_ctx_bank5's edge); sign-off routing: 10 corner faults beside held trunk nets and that spacing
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, second round
     - eco_q2's final; B0's repair again on its extraction, changed nets routed among the kept wires
     - repair, routing, threshold swap; not signed off
     - -35.5 extracted after routing; -34.4 after the swap (flow timer)
     - -0.04 after the swap
     - -2.6 at FF with 10 ps uncertainty (flow timer)
     - not run (global routing of the changed nets only)
     - 0 router violations (1,592 nets routed again)
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, third round
     - eco_q3's final; no BUFx2 or BUFx3 added by the slew repair, drivers sized to 85 ps, hold margin 8 ps; eco_q2's corner-fault nets routed again with a halo on M3 round the held trunk nets
     - repair, routing, threshold swap; layout checks of sign-off
     - -2.2 extracted after routing and after the swap (sign-off)
     - -0.002 (1 endpoint)
     - +6.1 with 10 ps uncertainty, every corner (sign-off)
     - not run (global routing of the changed nets only)
     - 0 router violations (4,085 nets routed again); sign-off routing: 1 M2 corner fault (_18635_ beside clock_repeater32401)
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, fourth round
     - eco_q4's final; each net whose pins change carries a wire estimate (0.035 kohm, 0.2 fF per um) for sizing and setup
     - repair, routing, threshold swap; not signed off
     - -20.7 extracted after routing (flow timer)
     - -0.08 after routing
     - +7.9 at FF with 10 ps uncertainty (flow timer)
     - not run (global routing of the changed nets only)
     - 0 router violations (433 nets routed again)
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, fifth round
     - eco_q5's final; the estimate and the slew repair's buffering wire at 0.045 kohm and 0.30 fF per um, from eco_q5's extraction; halo on M3
     - repair, routing, threshold swap; layout checks of sign-off
     - -25.1 extracted after routing and after the swap (sign-off)
     - -0.09 (5 endpoints)
     - +6.5 with 10 ps uncertainty, every corner (sign-off)
     - not run (global routing of the changed nets only)
     - 0 router violations (303 nets routed again); sign-off routing: the M2 corner fault at _18635_
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, sixth round
     - eco_q6's final; one buffer of round 4 removed and two moved to the middles of their wires (REPAIR_BUFFER_EDITS); estimate and buffering wire at 0.055 kohm and 0.33 fF per um; no BUFx4 or BUFx4f added for slew; _18635_ and net31352 routed again beside an M2 blockage
     - repair, routing, threshold swap; layout checks of sign-off
     - -9.1 extracted after routing and after the swap (sign-off)
     - -0.013 (4 endpoints)
     - +6.2 with 10 ps uncertainty, every corner (sign-off)
     - not run (global routing of the changed nets only)
     - 0 router violations (145 nets routed again); sign-off routing and drc pass
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, seventh round
     - eco_q7's final; round 2's wire40576 removed (REPAIR_BUFFER_EDITS); round 6's other parameters
     - repair, routing, threshold swap; layout checks of sign-off
     - -3.7 extracted after routing and after the swap (sign-off)
     - -0.009 (3 endpoints)
     - +1.0 with 10 ps uncertainty, every corner (sign-off)
     - not run (global routing of the changed nets only)
     - 0 router violations (65 nets routed again); sign-off routing and drc pass
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, eighth round
     - eco_q8's final; setup and hold repair only; wire38467 removed, wire42573 and wire42680 moved as BUFx16f, eco8_buf0 inserted (REPAIR_BUFFER_EDITS)
     - repair, routing, threshold swap; layout checks of sign-off
     - +3.6 extracted after routing and after the swap (sign-off)
     - 0
     - +6.4 at FF with 10 ps uncertainty, every corner (sign-off)
     - not run (global routing of the changed nets only)
     - 0 router violations (9 nets routed again); sign-off routing and drc pass; slew: 2 pins over 100 ps on net42592
     - not counted
     - b0_r12j.rst
   * - B0 on r12j, ninth round
     - eco_q9's final; eco8_buf0 removed, eco9_buf0 inserted beside u_ctx_bank2's east edge (REPAIR_BUFFER_EDITS)
     - repair, routing, threshold swap; layout checks of sign-off and whole sign-off
     - +3.6 extracted after routing and after the swap (sign-off)
     - 0
     - +6.4 at FF with 10 ps uncertainty, every corner (sign-off)
     - not run (global routing of the changed nets only)
     - 0 router violations (2 nets routed again); sign-off routing, drc and electrical pass
     - not counted
     - b0_r12j.rst
