Run r16: A0's third and fourth repair rounds
===========================================

Run r16 takes run r15's routed database on through two more repair rounds, which mend what r15's sign-off read:
14 pins over the 150 ps slew limit at SS and four corner-to-corner faults between new signal wires and held
clock-tree nets. The RTL is that of commit 9cc0a41, and every stage up to the second round's swap is r15's. The
rounds ran with ``make build/flow/6_final.gds THREADS=12`` in r15's clone (``/var/cache/fretwork/r15``), every
earlier checkpoint marked old with ``-o``. The first try of the third round's routing ran in place and was replaced,
and that round's routing afresh ran at 6 threads in a side folder of the clone and was copied in (below). The layout
picture is ``runs/img/r16.png``. At its scale it does not differ from r15's, since the rounds add 31 cells and move
one.

Third round
-----------

The third round (``5_2_3_repair_placed``, 161 s) repairs slew with a 5% margin on the second round's extraction, the
scan controls freed, and routes the four signal nets of r15's corner faults again. It inserted 29 buffers in 15 nets
(setup +4.7 ps at SS, hold +2.4 ps at FF before and after). Routing its 48 nets among the kept wires, with the four
trunk nets of the faults left free so that the router would judge them, ended at 473 violations, most of them along
those trunk nets and beside the new buffers of the scan-enable net, and was thrown away. The round now lays every
signal net afresh (``REPAIR_ROUTE_ALL``) with a 20 nm halo round the held trunk on M3 and M4: 0 router violations in
71.3 minutes at 6 threads, 73.3 minutes for the stage.

.. code-block:: text

   repair: after at SS: setup 4.1 ps (TNS 0.00 ns), hold 16.0 ps, 1 pins over the slew limit (worst 164.1 ps)
   repair: after at FF: setup 185.9 ps (TNS 0.00 ns), hold 2.3 ps, 1 pins over the slew limit (worst 156.0 ps)

Its swap (``5_2_3_vt``, 112 s) changed no cell. The whole sign-off of that database
(``--out build/signoff/r16_full``, from the checkout at bc922dd with the third round's flow) ended ``SIGNOFF OPEN``
with electrical, routing, drc and rtl on the pending list:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst place25028/A 0.1641 ns (at most 0.15)   (also TT, FF and shift)
   fail rules/Corner_Spacing/M2: _25342_ and clock_tree_43 at 202.278 64.935 um
   fail rules/Corner_Spacing/M4: _05458_ and clock_tree_0 at 102.174 71.220 um, clock_tree_0 and net33882 at
        102.174 71.268 um, clock_tree_64 and net28382 at 226.734 91.524 um
   fail rule/M2.S.6: 1 at (202.28, 64.94)

``place25028/A`` sits at the far end of net36882, driven by the BUFx12f ``wire36891`` at (98.8, 149.3) um past
``u_ctx_bank2`` to (183.2, 131.5) um, about 100 um of wire. The technology LEF asks 40 nm between convex corners on
M4 to M6 and 20 nm on M2 and M3, so the 20 nm halo on M4 was too small. The M2 fault is the one that r15 read at the
same place: clock_tree_43's trunk jogs down to M2 from (202.29, 64.95) to (202.58, 64.95) um, right over the C pin of
``_62342_`` (OA211x2), so the pin's own net ``_25342_`` reaches it corner to corner whichever way it is routed.

Fourth round
------------

The fourth round (``5_2_4_repair_placed``, ``5_2_4_repair``) repairs slew again on the third round's extraction, which
buffers net36882 alone, moves ``_62342_`` to a free span of the row below at (204.30, 64.53) um
(``REPAIR_CELL_MOVES``), and routes the changed nets and the four signal nets of the faults among the kept wires, with
a halo of each layer's corner spacing round the held trunk: 20 nm on M2 and M3 and 40 nm on M4.

A first try without the move ended with the slew pin and the three M4 faults gone and the M2 fault still there: the
router kept four violations against the M2 halo at ``_25342_``'s pin through every pass, and sign-off's routing check
read the same corner fault.

With the move the round inserted one buffer (``RSZ-0038``) and moved one cell, and routed its 10 nets in 19.3 minutes
with 0 router violations:

.. code-block:: text

   repair: 1 cells added, 0 resized, 1 moved, 0 removed
   repair: 10 nets routed again, 0 router violations
   repair: after at SS: setup 3.2 ps (TNS 0.00 ns), hold 16.2 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: after at FF: setup 186.4 ps (TNS 0.00 ns), hold 2.3 ps, 0 pins over the slew limit (worst 0.0 ps)

The swap that follows (``5_2_4_vt``, named ``5_3_vt`` when it ran and renamed in the clone with its logs and
reports once the names stage below took that name) changed no cell.

Register names
--------------

The third round's sign-off, like r15's, failed ``rtl``: the comparison of the final netlist with the RTL read 3,159
of 9,885 registers' next states and the enables of banks 4 to 7 as differing and left output registers such as
``dlv_data`` unmatched, while ``equiv`` (final netlist against the synthesized one) and both gate-level bench runs
passed. Synthesis's memory pass widens ``u_wb_buffer.choice_select``, two 12-bit rows in the RTL, into one 24-bit
register (the synthesis log: ``Widening base width of memory u_wb_buffer.choice_select ... by factor 2``), so the
flops of row 1, bit k, are named ``choice_select[0][12+k]``; the comparison pairs registers by name, finds no
register for row 1, and reads everything that it feeds as differing. In side runs on r15's scan netlist
(``signoff run --only rtl``), the stock netlist failed (3,155 of 9,889), a synthesis with state-machine recoding off
failed (3,422), and a synthesis with the memory pass's widening off (``memory -nomap -nowiden``) passed 7 of 7
items. Renaming only the 12 flops to ``choice_select[1][k]`` in the scan-stage database passed ``rtl`` (7 of 7,
944 s) and ``equiv`` (6 of 6, against the unrenamed synthesized netlist).

The flow's last A0 stage, ``5_3_vt`` (``flow/register_names.tcl``, 46 s), now does that rename on the swapped
database and changes nothing else; it extracts the unchanged wires again so that the SPEF names the new instances.
B0 starts from ``5_2_4_vt`` and its last stage renames its own database the same way.

Sign-off
--------

The whole sign-off of the named database, from the checkout with the flow above (``signoff run
signoff/fretwork_roe.toml -D flow=<r16's build/flow> --out build/signoff/r16_names -j 6 --record``, 41 minutes, the
longest check ``rtl`` at 2,447 s), ends:

.. code-block:: text

   SIGNOFF PASS fretwork_roe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS   +3.224 ps, u_wheel.now[1] to u_wheel.placed_slot[0]/D
   slack hold/func/FF    +2.327 ps, u_wb_buffer.entry_bitmap[872] to entry_bitmap[1046]/SI (shift path)
   slack hold/func/SS    +16.204 ps
   electrical slew/func/SS  0 pins over; worst _59777_/A1 139.8 ps (at most 150)
   clocks port_skew/func/SS/clk  20.1 ps (at most 44.4); clock slew 50.2 ps at TT (at most 60)
   routing  0 violations, 0 shorts, 0 of 71,095 signal nets open; drc  deck ran 258 rules, passes
   rtl      181 of 181 outputs, 9,977 of 9,983 registers' next states proved equal to the RTL, 0 differences
            in 64 random runs of 20,000 cycles
   ir       1.70% (VSS), 1.69% (VDD) at u_wheel's macro; power 74.246 mW; cell area 9,661.3 um2

Six registers' next states rest on the random runs rather than a proof, as in the side run on the scan netlist.
``runs/signoff.csv`` holds this run's recorded figures. A sign-off of the fourth round's database before the names
stage (``build/signoff/r16_final``, with the ``electrical``, ``routing`` and ``drc`` rows still in
``signoff/pending``) ended ``SIGNOFF FAIL``: those three failed only because nothing failed under their pending rows,
and ``rtl`` was open with 4 of 6 items passed after 4,544 s, as on the third round.

Own checks
----------

Run in the clone with every checkpoint marked old, on the fourth round's database before the names stage, which
changes no cell, pin or wire: ``check_clocks`` passes at SS, TT
and FF in both modes (core skew 65.5 ps at SS, from 307.0 to 372.5 ps, 48.1 ps at TT and 38.4 ps at FF; worst tree pin
63.1 ps at SS), ``check_cells`` passes the hold share (2.14%, 2,121 cells) and the SLVT share (4.73%, 3,248 of 68,690
cells) and fails local density (88.6% in the worst 10 um bin, 2 bins at or over 70%). Both gate simulations (four-state
after reset, scan flush through the nine chains, 12,360 bits) and all four bad-input cases pass.

Stages
------

Seconds at 12 threads, after r15's stages up to the second round's swap: third repair 161 and its routing 4,398 (at
6 threads), swap 112, fourth repair 161 and its routing 1,264, swap 111, register names 46 (at 8 threads), GDS 10 (the first try of the fourth round took 139, 1,415, 99 and 9).
