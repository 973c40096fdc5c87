B0 on run r16: the hold and slew change on the signed-off A0 of the current RTL
===============================================================================

The B0 change ran on run r16's A0 database (RTL of commit 9cc0a41), in r16's clone, as ``make eco`` runs it:
``make ECO_OUT=build/eco_r16 THREADS=8 eco`` with every A0 checkpoint marked old (``-o``). Rounds 1 to 5 ran with the
make chain as commit fec6274 holds them, starting from A0's last swap before the names stage existed (then named
``5_3_vt``, now ``5_2_4_vt``, where the chain starts B0); round 5's swap was then named ``b0_vt``. Rounds 6 to 9 and
the names stage were added while the run went on, each from the results of the round before, and ran from the
checkpoints. B0's constraints (``eco/func.sdc``, ``eco/shift.sdc``) set 10 ps of hold uncertainty and a 100 ps
transition limit on every pin, and the slew repair frees ``scan_en`` and ``test_mode``. Every figure below comes from
the stage logs in ``build/eco_r16/logs`` unless the line names another source; the flow's timer reads the extraction
of each round at SS and FF with B0's functional constraints.

Rounds 1 to 5
-------------

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Nets routed
     - Routing (s)
     - After routing at SS
     - After the swap
   * - 1
     - 2,754 cells added, 1,036 resized, 467 moved
     - 71,115 (every signal net afresh), 0 router violations
     - 3,502
     - setup -68.8 ps, 290 pins over 100 ps (worst 191.7 ps); hold -5.6 ps at FF
     - setup +4.1 ps (166 cells to SLVT), 287 pins over
   * - 2
     - 219 added, 362 resized, 226 moved
     - 1,083, 0 violations
     - 1,529
     - setup -17.8 ps, 192 pins over (worst 264.2 ps); hold +2.8 ps at FF
     - setup +4.8 ps (59 swaps)
   * - 3
     - 1,542 added, 563 resized, 303 moved
     - 4,062, 0 violations
     - 2,134
     - setup -16.6 ps, 107 pins over (worst 210.2 ps); hold +5.8 ps at FF
     - setup +5.9 ps (34 swaps)
   * - 4
     - 85 added, 239 resized, 160 moved
     - 594, 0 violations
     - 1,730
     - setup -6.7 ps, 114 pins over (worst 215.8 ps); hold +5.2 ps at FF
     - setup +5.0 ps (10 swaps)
   * - 5
     - 101 added, 158 resized, 116 moved
     - 443, 0 violations
     - about 1,400
     - 37 pins over (worst 153.6 ps)
     - setup +4.4 ps (12 swaps), hold +7.8 ps at FF

The session that ran round 5 ended while its routing stage wrote its closing reports, after its database, SPEF, DEF
and netlist had been written; the round's swap read them without error and its figures above come from the swap's
opening report. In round 5 the resize step left 97 drivers at their largest size with loads still over 85 ps, and
one of them, a BUFx24, drove an AO21 pin 75 um away at 153.6 ps once routed: the wire's own resistance, not the
driver, set the slew.

Rounds 6 to 9: splitting long wires and the last faults
-------------------------------------------------------

From round 6 each round first splits every wire whose loads lie more than 30 um from their driver and read over the
round's threshold at SS on the extraction, with a BUFx6f halfway along it (``REPAIR_SPLIT_LENGTH``, new in
``flow/repair_routed.tcl``); the later steps may size it, and its nets are routed with the round's other changes.

Round 6 (threshold 95 ps) split 45 wires whose far loads lay 39.7 to 93.7 um from their drivers. Routing its 194 nets took 1,559 s with 0 router
violations:

.. code-block:: text

   repair: 45 long wires split (1.3 min)
   repair: 53 cells added, 47 resized, 32 moved, 0 removed
   repair: after at SS: setup -15.7 ps (TNS -0.02 ns), hold 16.8 ps, 9 pins over the slew limit (worst 151.5 ps)
   repair: after at FF: setup 184.5 ps (TNS 0.00 ns), hold 4.8 ps, 3 pins over the slew limit (worst 124.0 ps)

The swap took setup to +8.0 ps with 31 cells. Of the nine pins, two were the inputs of round 6's own buffers, which
legalization had put 16 and 28 um off their wires, one because the wire's middle lay over a context bank; one was
a 2-pin net whose driver the resize step had taken from BUFx3 to BUFx4 on its target of 85 ps, after which the net
was routed again 113 um long for a 65 um span (151.5 ps); the rest sat on wires of 40 to 90 um.

Round 7 (threshold 90 ps) takes the split point nearest the middle that lies on a row and off every macro, on the
straight line or either L-shaped path (``REPAIR_SPLIT_OFF_MACROS``), and sizes only drivers whose loads are over
100 ps. A first try, with the straight line alone, found no site for 8 of 14 wires and was stopped before routing.
The round split 10 wires (4 had no free site from 20% to 80% of the way), and its slew step buffered 27 more nets;
routing its 94 nets took 1,342 s with 0 router violations:

.. code-block:: text

   repair: 56 cells added, 1 resized, 0 moved, 0 removed
   repair: after at SS: setup 8.0 ps (TNS 0.00 ns), hold 16.8 ps, 4 pins over the slew limit (worst 112.0 ps)
   repair: after at FF: setup 184.6 ps (TNS 0.00 ns), hold 8.0 ps, 0 pins over the slew limit (worst 0.0 ps)

Three of the four pins are the far ends of 74 to 76 um wires that round 7's slew step laid across the north row, from
a buffer in one channel between its banks to one in the next, over two macros where no site can split them, driven
by a BUFx4 or BUFx4f; the fourth is the input of one of round 7's split buffers (100.7 ps). Round 8 sizes drivers
whose loads are over 95 ps.

Round 8 (threshold 90 ps, drivers sized from 95 ps) split 6 wires, found no free site for 4 (the three north-row
wires among them), sized up 3 drivers, and its slew step buffered 6 nets; routing its 32 nets took 2,042 s with 0
router violations. Its 3 pins over are all on one net, net42278, from the BUFx4f ``wire42287`` at (138.6, 102.3) um
to round 8's own split buffer in the channel east of ``u_ctx_bank2`` and to that bank's ``wd_in[124]``, whose pin
lies on the macro's east edge (the bank is mirrored), 63 um away round the macro. Routed again, the net took 124 um
with 40 um on M2 and M3 (94 um, mostly on M5 and M6, before):

.. code-block:: text

   repair: after at SS: setup 8.0 ps (TNS 0.00 ns), hold 16.8 ps, 3 pins over the slew limit (worst 204.0 ps)
   b0_8_route_split_1/A                        100.00  204.04 -104.04 (VIOLATED)
   u_ctx_banks.u_ctx_bank2.u_macro/wd_in[124]  100.00  169.65  -69.65 (VIOLATED)
   wire42287/Y                                 100.00  102.50   -2.50 (VIOLATED)

A whole sign-off of round 7's named database, meanwhile (``signoff run signoff/fretwork_roe_b0.toml -D flow=<r16's
build/flow> -D eco=<a copy of round 7's b0_vt and GDS> --out build/signoff/b0_r16_r7 -j 6``, not recorded), ended
``SIGNOFF FAIL fretwork_roe_b0: 27 passed; failed: routing, electrical, record``: electrical on round 7's 4 pins,
``record`` on the bench's cycle count against the earlier RTL's recorded figure (26,952 against 28,690), and routing
on two corner-to-corner faults on M2 between signal nets and held clock nets, which the first round's routing afresh
left, with no halo on M2:

.. code-block:: text

   fail rules/Corner_Spacing/M2: _27755_ and clock_repeater32109_net at 170.778 99.567 um,
        clknet_0_ring_clk and net23487 at 263.082 142.191 um

Both are the ``_62342_`` case of A0's fourth round: the Y pin of ``_65023_`` (XOR2x2) sits 36 nm from the start of
the trunk net's M2 jog at (170.793, 99.549) um, and the B pin of ``_76179_`` (NAND2x1) 36 nm from the M2 via of
``clknet_0_ring_clk`` at (263.097, 142.209) um. It passed setup (+2.3 ps at SS), hold (+8.0 ps at FF with 10 ps of
uncertainty), the frozen items, equivalence with A0's final netlist, the comparison with the RTL, drc and the
moved-cell goal (788 of at most 2,060).

Round 9 moves ``_65023_`` and ``_76179_`` into free spans of their own rows, 0.6 um clear of the clock shapes
(``REPAIR_CELL_MOVES``), routes their nets again (``REPAIR_REROUTE_NETS``) with a halo of each layer's corner spacing
on M2 to M4, and splits again: net42278's two far loads get one buffer at (163.6, 102.3) um, on the row below the
bank, and one more wire of 69 um is split. It added 7 cells and moved 2, and routed its 17 nets in 1,484 s with 0
router violations:

.. code-block:: text

   repair: 7 cells added, 0 resized, 2 moved, 0 removed
   repair: after at SS: setup 8.2 ps (TNS 0.00 ns), hold 16.8 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 184.6 ps (TNS 0.00 ns), hold 8.0 ps, 0 pins over the slew limit (worst 0.0 ps)

The swap after it changed no cell.

Register names and GDS
----------------------

The last stage, ``b0_vt`` (53 s), renames the 12 flops of ``u_wb_buffer.choice_select``'s row 1 as A0's final
database does (``flow/register_names.tcl``), so that B0's netlist and A0's final one carry the same names. The GDS
streams from its DEF. The layout picture is ``runs/img/b0_r16.png``; at its scale B0's added cells do not show
beside A0's.

Sign-off
--------

The whole sign-off of B0's final database, from the checkout with the chain above (``signoff run
signoff/fretwork_roe_b0.toml -D flow=<r16's build/flow> -D eco=<r16's build/eco_r16> --out build/signoff/b0_r16 -j 6
--record``, 53 minutes beside other runs, the longest check ``rtl`` at 2,717 s), ends:

.. code-block:: text

   SIGNOFF PASS fretwork_roe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   slack setup/func/SS   +2.156 ps, desc_valid to u_intake.u_head_gate.u_cell_clone_1/ENA
   slack hold/func/FF    +8.002 ps with 10 ps uncertainty, u_park.u_detach_queue shift path
   slack hold/func/SS    +23.340 ps
   electrical slew/func/SS  0 pins over; worst _63476_/B 85.1 ps (at most 100); TT 82.2 ps, FF 82.0 ps
   frozen   ports, logic, pins, pin order, outline and clock tree: 0 changes; cells_moved 790 (at most 2,060)
   equiv    181 of 181 outputs, 9,906 of 9,906 registers proved equal to A0's final netlist
   rtl      181 of 181 outputs, 9,977 of 9,983 registers' next states proved equal to the RTL, 0 differences
            in 64 random runs of 20,000 cycles
   routing  0 violations, 0 shorts, 0 of 75,928 signal nets open; drc passes
   clocks   port skew 19.7 ps at SS (at most 44.4); clock slew 50.6 ps at TT
   ir       1.70% (VSS), 1.69% (VDD); power 74.561 mW; cell area 10,321.6 um2

``--record`` wrote B0's figures of the current RTL into ``runs/signoff.csv`` in place of the earlier RTL's (the
bench's cycle count is 26,952 where r12j's B0 recorded 28,690).

Own checks
----------

Run in the clone on B0's final database (``make check_clocks check_cells CHECK_DB=build/eco_r16/b0_vt.odb
CHECK_OUT=build/checks_b0``, ``make check_frozen_macros check_frozen_macros_bad_input``): ``check_clocks`` passes
at SS, TT and FF in both modes (core skew 67.1 ps at SS, from 307.6 to 374.8 ps, 49.4 ps at TT and 39.4 ps at FF;
worst tree pin 64.0 ps at SS); ``check_cells`` passes the hold share (5.52%, 5,673 hold cells, 569.4 um2) and the
SLVT share (5.18%, 3,805 of 73,523 cells) and fails local density (87.9% in the worst bin, 12 bins at or over 70%);
``check_frozen_macros`` passes (macros in place, no cell or wire in the keep-out below M5) and its bad-input case
fails at the moved macro, the keep-out cell and wire and the missing database, as it must.

Views
-----

``make views VIEWS_REVISION=b0 VIEWS_FLOW=<r16's build/eco_r16> THREADS=4`` wrote the 14 views into
``build/views/b0`` in 5 minutes beside the sign-off; the abstract's pin, keep-out, cover and size checks and the pin
order pass. Its own sessions read setup +8.2 ps at SS and hold +7.6 ps at FF in the Liberty sessions, which drive no
input, and +5.6 ps setup at SS in the SDC session, which keeps the sign-off constraints' driving cells.

Stages
------

Seconds at 8 threads: round 1 repair 314, routing 3,502, swap 124; round 2 193, 1,529, 106; round 3 301, 2,134,
105; round 4 230, 1,730, 97; round 5 184, routing not timed (about 1,400), swap 120; round 6 199, 1,559, 111;
round 7 160, 1,342, 102; round 8 195, 2,042, 106; round 9 190, 1,484, 107; names 53, GDS 13.
