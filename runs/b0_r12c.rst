B0 on run r12c: the hold and slew change
========================================

The B0 change ran on A0's best layout, run r12c (``build/runG6/5_3_vt.odb``), in two passes. B0's constraints
(``eco/func.sdc``, ``eco/shift.sdc``) read A0's and set the hold uncertainty to 10 ps and the data transition limit to
100 ps for both clocks. The repair adds and resizes cells only (``REPAIR_KEEP_CELLS=1``), locks every other cell, and
routes only the nets it changes, with the trunk nets held. Both passes ran the stage scripts as ``make eco`` does,
with the parameters below. Every figure comes from the stage logs unless the line names another source.

Pass 1 (``make eco`` of commit 909053a, outputs in ``build/runG6`` under ``b0_*`` names)
------------------------------------------------------------------------------------

``make eco`` was given ``FLOW_OUT`` on its command line, which overrode the ECO stages' own folder, so they wrote
into A0's (fixed in commit bfd8150); ``build/eco6`` links to those files.

The first half repaired on the global-route estimate of every net (``REPAIR_PARASITICS=global_route``), slew margin
10%, steps slew, setup and hold.

.. code-block:: text

   repair: before at SS: setup -26.7 ps (TNS -0.18 ns), hold 5.6 ps, 2424 pins over the slew limit (worst 342.6 ps)
   repair: before at FF: setup 178.6 ps (TNS 0.00 ns), hold -3.1 ps, 383 pins over the slew limit (worst 300.7 ps)
   [INFO RSZ-0034] Found 155 slew violations.
   [INFO RSZ-0038] Inserted 223 buffers in 155 nets.
   [INFO RSZ-0051] Resized 40 instances: 9 up, 0 up match, 0 down, 31 VT
   [INFO RSZ-0046] Found 1479 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1481 hold buffers.
   repair: 1724 cells added, 45 resized, 7 moved, 0 removed
   repair: 3492 nets to route again (22.5 min)
   [INFO DRT-0199]   Number of violations = 7542.          (first pass)
   repair: 3492 nets routed again, 0 router violations
   repair: after at SS: setup -15.5 ps (TNS -0.02 ns), hold 13.3 ps, 2312 pins over the slew limit (worst 230.1 ps)
   repair: after at FF: setup 178.4 ps (TNS 0.00 ns), hold 0.5 ps, 269 pins over the slew limit (worst 197.0 ps)
   vt_swap: 23 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup -1.8 ps (TNS -0.00 ns), hold 13.3 ps, 2311 pins over the slew limit (worst 230.1 ps)

The routing took 56.8 minutes at 7 threads beside A0's sign-off. The resizer found only 155 slew violations where
the report counted 2,424 pins over: its slew repair reads the design's transition limit, which B0's constraints
leave at A0's 150 ps, and not a clock's data-path limit. The repair stage now sets both when given
``REPAIR_MAX_TRANSITION``, and ``make eco`` gives it 100 ps.

Sign-off of pass 1 (``signoff run signoff/fretwork_roe_b0.toml -D flow=build/runG6 -D eco=build/eco6 --out
build/signoff/b0_r12c -j 7``) ran 26 checks before the kernel ended it for memory at 93 minutes, beside two routing
runs; its out-of-memory score had been raised so that it, and not a router, would go first. ``routing``, ``rtl`` and
``goals`` (with ``cells_moved``) did not finish, and the run gave no verdict. Of the checks that ended:

- pass: lock, placement, structure, size, design, equiv (B0 against A0's final netlist), grid, parasitics, corners,
  frozen (ports, logic, pins, pin order, outline and clock tree as A0 left them), crossings, bench (16 of 16),
  LVS, coverage, exceptions, constrained, clocks, sdc, power, macros, IR drop, gatesim (24 of 24), mutants;
- slack: hold met at every corner under the 10 ps uncertainty; setup -1.8 ps at SS (3 endpoints,
  ``lookup_sources[9]`` to ``u_issue.buffer_credits[3]``);
- electrical: data slew over 100 ps on 2,311 pins at SS, 371 at TT and 269 at FF;
- drc: A0's 16 M4.W.3 markers on the frozen trunk and its one M3.S.6, unchanged.

Pass 2 (``build/runG8``, stage scripts of commit c99d0ca, on pass 1's final ``b0_vt``)
--------------------------------------------------------------------------------------

The first half read pass 1's extraction (``REPAIR_PARASITICS=spef``), with ``REPAIR_MAX_TRANSITION=100``, which now
sets the design's limit as well, slew margin 10%, steps slew and hold. The routing waited for r12d's router, since
two routers don't fit in memory together.

.. code-block:: text

   repair: before at SS: setup -1.8 ps (TNS -0.00 ns), hold 13.3 ps, 2389 pins over the slew limit (worst 230.1 ps)
   repair: before at FF: setup 178.4 ps (TNS 0.00 ns), hold 0.5 ps, 334 pins over the slew limit (worst 197.0 ps)
   [INFO RSZ-0034] Found 1604 slew violations.
   [INFO RSZ-0038] Inserted 2052 buffers in 1411 nets.
   [INFO RSZ-0032] Inserted 493 hold buffers.
   repair: 2545 cells added, 420 resized, 183 moved, 0 removed
   repair: 5098 nets to route again (5.3 min)
   [INFO DRT-0199]   Number of violations = 31844.         (first pass)
   repair: 5098 nets routed again, 0 router violations   (56.6 min at 14 threads)
   repair: after at SS: setup -97.1 ps (TNS -4.82 ns), hold 7.2 ps, 988 pins over the slew limit (worst 249.9 ps)
   repair: after at FF: setup 177.0 ps (TNS 0.00 ns), hold -3.5 ps, 180 pins over the slew limit (worst 214.6 ps)
   vt_swap: 885 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup -47.0 ps (TNS -0.46 ns), hold 7.2 ps, 982 pins over the slew limit (worst 249.8 ps)
   repair: after at FF: setup 177.0 ps (TNS 0.00 ns), hold -3.5 ps, 179 pins over the slew limit (worst 214.8 ps)

The flow's timer on its own extraction equalled sign-off's on r12b and r12c; sign-off was not run on pass 2.

.. list-table:: B0 against its targets, flow timer at the end of each pass
   :header-rows: 1

   * - Figure
     - Target
     - Pass 1
     - Pass 2
   * - setup at SS
     - >= 0
     - -1.8 ps (sign-off: -1.8 ps)
     - -47.0 ps, TNS -0.46 ns
   * - hold at FF, 10 ps uncertainty
     - >= 0
     - +0.5 ps (sign-off: met)
     - -3.5 ps
   * - data slew over 100 ps at SS, FF
     - none
     - 2,311 and 269 pins (sign-off)
     - 982 and 179 pins
   * - cells added, resized, moved against A0
     - moved at most 2,067
     - 1,724, 45, 7
     - 4,269, 465, at most 190 of A0's cells (sums of both passes; pass 2 counts against pass 1)

Pass 2 cut the slew misses by more than half and broke setup and hold: its 2,052 buffers and the nets between them
were read without wires, the router detoured part of them through the crowded centre band, and the threshold swap
found no LVT cell left on 25 of the paths that miss. B0, like A0's slew class, needs room in the centre band that
only placement can give, and a repair that reads the wires of the nets it creates; neither exists yet. Pass 1 stays
B0's best result.

Own checks on pass 1 (``make check_frozen_macros``, its bad-input case and ``check_cells`` on ``build/eco6/b0_vt.odb``
against ``build/runG6/5_3_vt.odb``): the 11 macros stand in A0's places and the keep-out holds no instance and no
shape below M5 (pass); the bad-input case fails on the moved macro, the cell and the wire in the keep-out and the
missing database, as it must; the hold buffers take 3.52% of the cell area (3,464 cells) and SLVT cells 3.45% of
70,959 (pass); the worst 10 um bin reads 93.6% with 6 bins at or over 70% (fail). ``check_clocks`` passes on pass 1
(core skew 48.0 ps at SS, 34.1 at TT, 28.4 at FF; worst tree pin 66.9 ps at SS), and its clock figures match A0's,
whose tree B0 keeps. No check ran on pass 2, and no B0 views were built.
