Runs r12e and r12f: drivers sized on the extraction, and the repair's global route without adjustments
======================================================================================================

Run r12e starts from r12c's final database (``build/runG6/5_3_vt.odb`` with its extraction) and r12f from r12e's.
Both ran the stage scripts as ``make`` does (``run_first.sh``, ``run_second.sh`` and ``chain.sh`` in
``build/runK`` and ``build/runL``): r12e with the repair scripts of commit 9f2ec75, r12f with those and the
``REPAIR_FREE_NETS`` and launch-branch swap of commit 36ccd8a. Every figure below comes from these stage logs unless
the line names another source.

Why
---

r12c's sign-off left three layout misses: data slew on 108 pins, 16 M4.W.3 markers on the trunk's double-width M4
pieces, and one M3 corner-spacing fault between ``_29454_`` and the held trunk net ``clock_tree_64``. r12d had
shown that buffering on the extraction only moves the slew misses, since the nets that the repair creates carry no
wire in its view and the router detoured them.

What changed
------------

- **Sizing before buffering** (``REPAIR_STEPS`` step ``resize``, ``flow/repair_common.tcl``
  ``resize_slew_drivers``). With the design's limit set to a target below 150 ps (125 ps), each round sizes up the
  driver of every net with a pin over it, within the cell's own function and threshold flavour, on the extracted
  wires, which keep their loads. Nets that no size serves are left to the slew step that follows.
- **Trunk's M4 pieces narrowed in place** (``REPAIR_TRUNK_LAYERS=M4``). The trunk rule's M4 width goes from 48 to
  24 dbu; the eight short M4 pieces keep their centre lines, so their spacing to every neighbour grows, and M5 to
  M7 keep the double width. No trunk net is routed again.
- **``_29454_`` routed again** (``REPAIR_REROUTE_NETS``).
- **The repair's global route** (r12e's second try). The first try routed the 782 changed nets 2.5 times longer
  than their old wires: ``net23620`` (91 um between its pins) got 240 um of wire with 132 vias against 97 um and 22
  vias on r12c, and 333 ps of slew on its load. Its global-route guides already held the detour. The repair's
  global route had applied the first routing stage's adjustments (0.25, and 0.15 on M2, M4 and M6) on top of the
  tracks that the kept wires take, which the global router counts. On the same checkpoint:

  .. code-block:: text

     adjustment 0.25: 782 nets, total wirelength 56,272 um, guides of net23620 299.8 um, no overflow
     adjustment 0:    782 nets, total wirelength 34,400 um, guides of net23620 123.1 um, no overflow

  Routing again now uses ``REPAIR_GRT_ADJUSTMENT`` (0 by default); the estimate of every net
  (``REPAIR_PARASITICS=global_route``) keeps the stage's adjustments.

r12e
----

.. code-block:: text

   repair: before at SS: setup 0.0 ps (TNS 0.00 ns), hold 15.3 ps, 108 pins over the slew limit (worst 233.6 ps)
   repair: resize round 1: 409 pins over 125 ps, 235 drivers sized up, 15 at their largest (2.2 min)
   repair: resize round 8: 109 pins over 125 ps, 1 drivers sized up, 49 at their largest (2.6 min)
   repair: resized at SS: setup -8.0 ps (TNS -0.02 ns), hold 15.3 ps, 26 pins over the slew limit (worst 193.5 ps)
   [INFO RSZ-0038] Inserted 184 buffers in 208 nets.        (slew step, margin 20%)
   [INFO RSZ-0033] No hold violations found.
   repair: 184 cells added, 239 resized, 138 moved, 0 removed
   repair: rule clock_trunk on M4: width 48 to 24 dbu
   repair: 782 nets to route again (4.0 min)
   repair: 782 nets routed again, 0 router violations      (38.3 min at 12 threads)
   repair: after at SS: setup -55.6 ps (TNS -0.14 ns), hold 15.3 ps, 7 pins over the slew limit (worst 181.6 ps)
   repair: after at FF: setup 176.9 ps (TNS 0.00 ns), hold 4.6 ps, 6 pins over the slew limit (worst 183.7 ps)
   vt_swap: 87 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup -47.2 ps (TNS -0.05 ns), hold 15.3 ps, 7 pins over the slew limit (worst 181.6 ps)

The first try, with the old adjustments (``build/runK1``), ended at setup -59.0 ps after the swap with 100 pins
over (worst 333.4 ps).

Slew misses fell from 108 pins to 7: five on ``net34199``, the scan enable of 15 clock-gate clones of
``u_window.u_wb_gate``, driven by a BUFx24 (``wire34209``) over 80 um, which an earlier round had routed with the
old adjustments, and two on nets of r12c's wire buffers. The worst setup path, into ``u_ctx_bank0``'s
``addr_in[1]``, runs through ``wire38140``, a BUFx2 that the slew step added: on the extraction it drives 14.6 fF
with 85.9 ps of slew, and the path misses by 47.2 ps with no LVT cell left on it. Buffers that the repair adds
drive nets with no wire in its view (``EST-0027``), so the step picked the smallest.

r12f
----

r12f repairs r12e's final on its extraction: sizing for slew as above, the slew step with a 15% margin (so that
it buffers only where no size serves), setup by sizing alone (``REPAIR_SETUP_SIZING=1``: no buffering, cloning,
buffer removal or pin swap, margin 5 ps), hold, and ``net34199`` routed again with the new adjustment. r12e's
layout sign-off (below) had found the M3 fault beside ``clock_tree_64`` again, since the router doesn't judge corner
spacing against a held special wire, and an M4 jog of ``clock_tree_0`` that the in-place narrowing left non-
rectangular (routing ``Rect_Only``, deck M4.AUX.3 and M4.W.5 at 156.94, 80.6 um) with ``net38246`` beside it. So
``_29454_`` and ``net38246`` are routed again and ``clock_tree_0`` and ``clock_tree_64`` routed among the router's
own nets (``REPAIR_FREE_NETS``), the other 14 trunk nets held.

.. code-block:: text

   repair: before at SS: setup -47.2 ps (TNS -0.05 ns), hold 15.3 ps, 7 pins over the slew limit (worst 181.6 ps)
   repair: resize round 1: 34 pins over 125 ps, 18 drivers sized up, 2 at their largest (2.0 min)
   repair: resized at SS: setup -47.2 ps (TNS -0.05 ns), hold 15.3 ps, 5 pins over the slew limit (worst 181.6 ps)
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0051] Resized 35 instances: 20 up, 0 up match, 0 down, 15 VT
   repair: setup at SS: setup 3.2 ps (TNS 0.00 ns), hold 15.3 ps, 5 pins over the slew limit (worst 181.6 ps)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   repair: 3 cells added, 44 resized, 18 moved, 0 removed
   repair: net34199 routed again
   repair: 118 nets to route again (5.3 min)
   repair: 14 clock nets held as fixed wires (ndr) (0.5 min)
   [INFO DRT-0199]   Number of violations = 973.          (first pass)
   repair: 118 nets routed again, 0 router violations      (35.6 min at 12 threads)
   repair: after at SS: setup -12.7 ps (TNS -0.02 ns), hold 15.3 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 166.4 ps (TNS 0.00 ns), hold 5.1 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: setup round 1: 16 paths under 3 ps, 14 cells swapped, worst setup -12.7 ps (2.0 min)
   repair: launch branch of lookup_sources[9]$_DFF_P_/QN: 3 clock cells swapped, setup -12.7 to 0.8 ps, hold 5.1 ps
   repair: after at SS: setup 0.8 ps (TNS 0.00 ns), hold 15.3 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 171.4 ps (TNS 0.00 ns), hold 5.1 ps, 0 pins over the slew limit (worst 0.0 ps)
   vt_swap: 17 cells swapped to SLVT, 0 kept for hold

The last setup path is r12e's, into ``u_ctx_bank0`` ``addr_in[1]``, with ``wire38140`` now a BUFx12f: after
routing it read -12.7 ps, every data cell on it SLVT. The threshold swap's launch-branch step
(``VT_LAUNCH_CLOCK=1``) then swapped the three LVT clock cells that drive only ``lookup_sources[9]``'s branch
(``clock_delay_buffer_100733463`` and ``clock_delay_buffer_142033876``, BUFx2, and the clock-gate clone
``u_park.u_reentry_queue.u_head_gate.u_cell_clone_6``, ICGx5, eight registers), which launches that branch 13.5 ps
earlier, and kept the swap since hold stayed at 5.1 ps at FF.

The own cell check on r12f (``make check_cells FLOW_OUT=build/runL CHECK_OUT=build/checks_r12f``): hold buffers
2.02% of the cell area (1,985 cells), SLVT 3.84% of 69,422 cells, local density FAIL at 93.4% in the bin at 129.9,
89.9 um (5 bins at or over 70%), as on r12c: no cell of the band moved.
Sign-off
--------

r12e: ``signoff run signoff/fretwork_roe.toml -D flow=build/runK --only routing,drc --out build/signoff/r12e_layout
-j 3``. The in-place narrowing took every M4.W.3 marker away. Left: the M3 corner fault between ``_29454_`` and
the held ``clock_tree_64`` again (routing check and deck M3.S.6), and at 156.94, 80.6 um an M4 jog of
``clock_tree_0`` that the narrowing left non-rectangular (routing ``Rect_Only``, 3; deck M4.AUX.3, 2, and M4.W.5,
4) with an M4 spacing fault to ``net38246``.

r12f: ``signoff run signoff/fretwork_roe.toml -D flow=build/runL --out build/signoff/r12f_full -j 7 --record``
(whole run, under the pending rows of r12c):

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup/func/SS +0.000817 ns; hold/func/FF +0.00276 ns (scan_in[2] to a scan input)
   FAIL  electrical   13 of 14 items passed   only r12c's pending row: slew 0 pins over at SS, TT and FF (worst 0.137 ns)
   PASS  clocks       16 of 16 items passed   port registers 26.6 ps from a mean of 328.5 ps at SS
   PASS  ir, power, grid, macros, bench, coverage, mutants, crossings, rtl, corners, constrained, sdc, exceptions
   FAIL  lvs          clock_tree_0 open: clock_repeater32412/A on M1 at 169.533 89.830 um does not reach clock_tree_buffer_0/Y
   FAIL  parasitics   clock_tree_0 has partial parasitics at SS, TT and FF
   OPEN  routing      the open above; Corner_Spacing/M3 clock_repeater32411_net and net38246 at 164.835 82.987 um;
                      Min_Area/M4 clock_tree_0 at 153.981 80.604 um
   OPEN  drc          M4.W.5, 2 at (154.00, 80.60) and (153.96, 80.60); the deck ran on 90 of 448 windows
   ERROR size, equiv  files.synth: no build/runL/1_synth.v (the run folder held no copy of r12's synthesis)
   ERROR gatesim      the same for the synthesized netlist; the 12 runs on the final netlist pass
   SIGNOFF FAIL fretwork_roe (not signed off): 20 passed

The own clock check on r12f (``make check_clocks FLOW_OUT=build/runL CHECK_OUT=build/checks_r12f``) fails
``clock_parasitics`` on the same net at every corner and mode, and passes the rest: worst tree pin 67.1 ps at SS,
core skew 59.7 ps at SS (322.3 to 382.0 ps), 46.3 ps at TT and 38.8 ps at FF, read with the open net's partial
parasitics.

.. image:: img/r12f.png

r12f's misses all sit on trunk nets that the repair touched: ``clock_tree_0``, routed among the router's own nets,
was left open at ``clock_repeater32412/A`` (169.53, 89.8 um) with a minimum-area piece beside its old jog, and
``net38246``, routed again, lies 20 nm corner to corner from the held ``clock_repeater32411_net``. The router
counted no violation for either. Slew passes at every corner in both modes, and setup and hold pass.

r12g
----

r12g (``build/runM``) starts from r12f's final and routes ``clock_tree_0``, ``clock_repeater32411_net`` and
``net38246`` again in full, under their rules, with every other trunk net held, then swaps as A0's last stage does.
Its first try ran the A0 recipe's steps and crashed in the resizer's setup step (a threshold swap's
``swapMaster`` inside the global router's callback, ``build/runM/logs/5_2_repair_placed_crash.log``); the stage
then ran directly with the sizing, slew and hold steps, setup being +0.8 ps. A second try that routed
``clock_tree_0`` alone was stopped when r12f's routing check found the fault beside ``clock_repeater32411_net``.
Its routing was stopped after ten passes with 24 ``Rect_Only`` faults on M5 that no pass cleared, all on the two
trunk nets: under r12's trunk rule with its M4 narrowed in place (M4 at the minimum width, M5 at twice it), their
M4-to-M5 vias leave non-rectangular M5. It was not signed off.

r12h
----

r12h (``build/runN``) repeats r12g with ``REPAIR_DEFAULT_RULE_NETS="clock_tree_0 clock_repeater32411_net"``
(commit 6a525c4): the two trunk nets lose the trunk rule and are routed with the platform's. The first lies on the
path that every sink shares and the second feeds the tree's four first branches, so their higher resistance moves
launch and capture nearly alike.

.. code-block:: text

   repair: before at SS: setup 0.8 ps (TNS 0.00 ns), hold 15.3 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: 4 drivers sized up for slew (1.9 min)
   [INFO RSZ-0033] No hold violations found.
   repair: 0 cells added, 4 resized, 3 moved, 0 removed
   repair: clock_tree_0 routed again with the platform's rule
   repair: clock_repeater32411_net routed again with the platform's rule
   repair: 11 nets to route again (3.2 min)
   repair: 14 clock nets held as fixed wires (ndr) (0.4 min)
   [INFO DRT-0199]   Number of violations = 145.          (first pass)
   repair: 11 nets routed again, 0 router violations      (25.8 min at 14 threads)
   repair: after at SS: setup 5.4 ps (TNS 0.00 ns), hold 15.3 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 189.6 ps (TNS 0.00 ns), hold 5.1 ps, 0 pins over the slew limit (worst 0.0 ps)
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

The own cell check on r12h (``build/checks_r12h``): hold buffers 2.02% (1,985 cells), SLVT 3.84% of 69,422 cells,
local density FAIL at 93.4% (5 bins at or over 70%).

``signoff run signoff/fretwork_roe.toml -D flow=build/runN --out build/signoff/r12h_full -j 8 --record``, whole run:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, equiv, electrical, parasitics, slack,
         corners, coverage, lvs, bench, power, macros, ir, clocks, constrained, exceptions, sdc, gatesim, mutants,
         rtl, goals
   FAIL  routing      rules/Corner_Spacing/M3: _29454_ and clock_tree_64 at 223.983 99.979 um
   FAIL  drc          rule/M3.S.6: 1 at (223.98, 99.98); the deck ran on 90 of 448 windows

The fault is r12c's. The wires of both nets there are the same in r12f's and r12h's databases (``_29454_``'s M3
via pad at 223.951 to 223.979, 99.931 to 99.959 um; ``clock_tree_64``'s VIA34 pad on M3 from 223.981, 99.979 um),
and r12f's routing and drc checks did not list it. The rtl proof passed (6 of 6, 5,282 s). Verdict: ``SIGNOFF FAIL
fretwork_roe (not signed off): 26 passed; failed: routing, drc``. Figures: setup +0.005395 ns (``lookup_sources[9]``
to ``u_ctx_bank0`` ``addr_in[1]``), hold +0.005082 ns at FF, slew 0 pins over (worst 0.1298 ns at SS), port
registers 22.8 ps from a mean of 336.8 ps at SS, IR 1.69% and 1.70%, power 73.54 mW, cell area 9,679 um2, wire
766,450 um.

Own checks on r12h: ``check_clocks`` passes in every corner and mode (worst tree pin 67.1 ps at SS; core skew 50.9
ps at SS from 338.9 to 389.8 ps, 36.5 ps at TT, 29.3 ps at FF); ``gates_four_state`` and ``gates_scan_flush`` pass
on ``build/runN/5_3_vt.v``; each bad-input case of the clock, cell and gate checks fails where it must;
``check_cells`` fails local density only.

.. image:: img/r12h.png

r12i
----

r12i (``build/runP``) starts from r12h's final and routes ``_29454_`` again alone, with
``REPAIR_ROUTE_BLOCKAGES="{M3 223.940 99.880 223.978 99.975}"`` over its old via pad while the router runs (commit
of this record). The router reported no violation and laid the new pad at 224.023 to 224.051, 99.931 to 99.959 um:
the mirror image of the old one about ``clock_tree_64``'s pad. Setup, hold and slew are r12h's (flow timer: +5.4
ps at SS, +5.1 ps hold at FF, 0 slew pins). Its layout checks (``--only routing,drc,lvs,parasitics,slack,electrical
--out build/signoff/r12i_layout -j 7``) pass LVS, parasitics, slack and electrical, and mark the mirrored fault:
routing ``Corner_Spacing/M3`` between ``_29454_`` and ``clock_tree_64`` at 224.019, 99.979 um, deck M3.S.6 at
224.02, 99.98 um. The net's last M3 rises to its pin's M2 under ``clock_tree_64``'s pad on either side; the next
attempt has to keep that M3 off both sides of the pad, or leave the pin by another track.

r12j
----

r12j (``build/runQ``) starts from r12h's final again and routes ``_29454_`` alone, with
``REPAIR_ROUTE_BLOCKAGES="{M3 223.945 99.700 224.060 99.960}"``: M3 is kept off both tracks beside
``clock_tree_64``'s VIA34 pad (x 223.965 and 224.037 um) from 99.70 um up to 19 nm below the pad, so that no line
end of ``_29454_`` can stop at either of the pad's lower corners. The stage scripts are those of commit 0565994 (as of 3643480);
``run_first.sh`` and ``run_second.sh`` in the run folder give the calls.

.. code-block:: text

   repair: 74303 cells locked, 0 free (1.7 min)
   repair: _29454_ routed again
   repair: 14 clock nets held as fixed wires (ndr) (0.4 min)
   repair: blockage on M3 at 223.945 99.700 224.060 99.960 um while routing (0.4 min)
   [INFO DRT-0199]   Number of violations = 4.                (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   repair: 1 nets routed again, 0 router violations          (25.1 min at 14 threads)
   repair: after at SS: setup 5.4 ps (TNS 0.00 ns), hold 15.3 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 189.6 ps (TNS 0.00 ns), hold 5.1 ps, 0 pins over the slew limit (worst 0.0 ps)
   vt_swap: 0 clock cells of launch branches swapped
   vt_swap: 0 cells swapped to SLVT, 0 kept for hold

The net now leaves its pin on M2 at y 99.945 um to the M3 track at x 224.109 um, 88 nm east of the pad's centre
line, and reaches its load by M3 on 223.893 and 223.965 um below 99.711 um, with six VIA23 (r12h's route had one).

``signoff run signoff/fretwork_roe.toml -D flow=build/runQ --out build/signoff/r12j_full -j 6 --record``, whole
run, with ``signoff/pending`` holding only the own local-density row:

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, grid, equiv, lvs, parasitics, electrical, slack,
         corners, bench, macros, power, coverage, exceptions, constrained, clocks, sdc, ir, routing (5 of 5,
         1,829 s), gatesim, drc (3 of 3, 2,380 s), mutants, rtl (6 of 6, 5,787 s), goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS fretwork_roe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check's deck ran on 90 of the die's 448 windows, as on every run before; the routing check covers the
whole die. Every figure equals r12h's: setup +0.005395 ns at SS, hold +0.005082 ns at FF, data slew 0 pins over
150 ps (worst 129.8, 128.7 and 129.5 ps at SS, TT and FF), IR 1.69% and 1.70%, power 73.54 mW, cell area 9,679
um2, wire 766,450 um, so ``runs/signoff.csv`` did not change. Own checks on r12j (``build/checks_r12j``,
``build/gates_r12j``): ``check_clocks`` and its bad-input cases pass (67.1 ps worst tree pin at SS; core skew 50.9,
36.5 and 29.3 ps at SS, TT and FF), both gate simulations and their bad-input cases pass, and ``check_cells``
passes the hold share (2.02%) and the SLVT share (3.84% of 69,422 cells) and fails local density (93.4%, 5 of 242
bins at or over 70%), as on r12h.

What r12j does not show: the flow that made it is r12's (commit 8025ccf to global routing) with seven repair rounds
run stage by stage, and ``make signoff`` from a clean checkout, whose A0 recipe runs one repair round, has not been
run to the end; local density stays over 70% in five bins beside the north row's staging register.

The release run on r12j (``--release``, ``build/signoff/r12j_release``) ends ``SIGNOFF PASS fretwork_roe: 29
passed`` with nothing open; its record is in ``runs/b0_r12j.rst``, section "Release runs of A0 and B0".

.. image:: img/r12j.png
