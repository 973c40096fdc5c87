B0 on run r12c: the hold and slew change
========================================

The B0 change ran on A0's best layout, run r12c (``build/runG6/5_3_vt.odb``), in two passes. B0's constraints
(``eco/func.sdc``, ``eco/shift.sdc``) read A0's and set the hold uncertainty to 10 ps and the data transition limit to
100 ps for both clocks. The repair adds and resizes cells only (``REPAIR_KEEP_CELLS=1``), locks every other cell, and
routes only the nets it changes, with the trunk nets held. Both passes ran the stage scripts as ``make eco`` does,
with the parameters below. Every figure comes from the stage logs unless the line names another source.

Pass 1 (``make eco`` of commit bfd8150, outputs in ``build/runG6`` under ``b0_*`` names)
------------------------------------------------------------------------------------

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
