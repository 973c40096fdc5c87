Run r15: A0 of the mended RTL
=============================

Run r15 lays A0 out with the RTL of commit 9cc0a41, which mends three faults of the frozen RTL (a timer check that
could lock the wheel and the intake, a far-boundary duplicate behind a base advance, and enables taken from two
configuration sets), and with the SRAM checks derated by 10%. It ran ``make gds THREADS=12`` in a clone of the
repository at ``/var/cache/fretwork/r15`` with an empty build folder, and its stages were restarted three times as the
flow changed, each time from the checkpoints before the change (see below). The layout picture is
``runs/img/r15.png``.

Outline
-------

The first start, at commit 223c3e9, stopped at the floorplan (``FLW-0060``): the scan netlist read 7,793.7 um2, more
than the frozen outline holds at 53% (7,641 um2 at most). The wheel's merge of deferred checks into the kept entries
and a second occupancy write cost about 1,200 of the wheel's 34,000 generic gates, and the mapping made 272 um2 of
them. Commit 9cc0a41 appends a deferred check to the kept entries one a cycle and writes the slot with the visit's own
write, and the netlist then read 7,538.2 um2 (53.01% of the outline), 16.6 um2 above the frozen RTL's 7,521.6 um2.

Stages
------

Seconds at 12 threads: synthesis 82, floorplan to scan 79, global placement 167, placement repair 432, detailed
placement 73, tree 1,283, global routing 457, detailed routing 3,014, extraction 37, first repair 243 and its routing
1,587, swap 124, second repair 218 and its routing 2,463, swap 128, GDS 11: 2 h 53 min of stages.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, SS func unless named)
     - r15
   * - core clock sinks after the tree (placement estimate)
     - 378.3 to 409.7 ps
   * - setup / hold after the tree
     - -22.2 ps / +3.7 ps
   * - global routing: wire length, setup after its repair
     - 889,766 um, -52.6 ps
   * - detailed routing
     - 0 violations
   * - first repair round, on the extraction
     - 163 cells added, 586 resized, 283 moved; 1,486 nets routed again, 6,604 router violations
   * - second repair round
     - 2 clock cells and 51 drivers sized up, 21 cells added; every signal net routed afresh, 0 router violations
   * - after the final swap
     - setup +4.7 ps, hold +16.0 ps at SS and +2.4 ps at FF, 14 pins over 150 ps at SS (worst 172.0 ps)

The clock tree after routing
----------------------------

On the routed database the core clock's own check failed: core skew 141.5 ps at SS (306.3 to 447.8 ps) and three tree
pins over 80 ps, worst 159.2 ps. The latest sinks were the registers of ``u_park.u_reentry_queue.g_store[0]``, behind a
delay cell of the tree's balancing:

.. code-block:: text

   8.5  158.8   96.8  329.6 ^ clock_delay_buffer_45132603/Y (HB1xp67_ASAP7_75t_L)
   4.0   33.1   54.6  384.2 ^ clock_delay_buffer_103833190/Y (BUFx2_ASAP7_75t_L)

The HB1xp67 sat at (142.7, 98.8) um and its load at (128.1, 103.4) um, where legalization in the centre band had put
them. The same skew gave hold -45.3 ps at SS on that queue's shift paths. Commit d5e70af adds a ``clock`` step to the
second repair round, which sizes up each buffer, delay cell or clock gate of the tree whose loads see more than 65 ps
on the extraction. In r15's second round it took the HB1xp67 to a BUFx4f (171.9 to 32.9 ps) and one ICGx5 to an
ICGx8DC (80.0 to 68.0 ps). After the round the clock check passes: core skew 64.3, 47.2 and 37.7 ps at SS, TT and FF,
worst tree pin 63.7 ps at SS.

Routing among the kept wires
----------------------------

The first repair round routes its 1,486 changed nets among the kept wires. Its first try stopped at a pin without an
access point (``u_wb_buffer.entry_bitmap[480]$_DFF_P_/D``) and its second ended at 6,604 violations after 13
iterations, settled from the third on:

.. code-block:: text

   4116 violation type: Short
   1647 violation type: Lef58EolKeepOut
    325 violation type: Metal Spacing
    241 violation type: Lef58CutSpacingTable
    214 violation type: Lef58SpacingEndOfLine
     61 violation type: Cut Short

The violations lay all over the die on M2 to M6, many of them shorts every 4 um between two long nets on one M4 track.
The written wires of one such pair (``u_commit.wb_op[49]`` and ``net34010``) do not overlap at the reported places,
so the cause was not found. The second round, routing the report's 2,921 nets with the changed ones in the same way,
started at 40,219 violations and was stopped. Commit ff84a9b lets the second round lay every signal net afresh with the
clock nets kept (``REPAIR_ROUTE_ALL``), which ended at 0 violations in 41 minutes. The run was restarted for it with
``make build/flow/6_final.gds THREADS=12 -o build/flow/5_2_repair.odb -o build/flow/5_2_repair_placed.odb -o
build/flow/5_2_2_repair_placed.odb -o build/flow/5_2_1_vt.odb``, and the clock step had been restarted the same way
after the first round. A clean build of commit ff84a9b runs the same stages in one pass.

Sign-off
--------

``signoff run signoff/fretwork_roe.toml -D flow=/var/cache/fretwork/r15/build/flow --out build/signoff/r15_full -j 12
--record``, from the repository's checkout at commit ff84a9b (about 70 minutes, the ``rtl`` check ending last):

.. code-block:: text

   PASS  lock size placement structure design grid crossings equiv bench parasitics slack macros corners coverage
         lvs exceptions clocks constrained sdc power gatesim ir mutants goals
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst _62347_/B 0.172 ns (at most 0.15), _60908_/B 0.1703 ns
         fail slew/func/TT: 5 pins over; fail slew/func/FF: 6 pins over (and the same in shift)
   FAIL  drc          rule/M2.S.6: 1 corner-to-corner spacing at (202.28, 64.94)
   FAIL  routing      Corner_Spacing/M2: _25342_ and clock_tree_43 at 202.278 64.935, clknet_0_ring_clk and
                      net23487 at 263.082 142.191; Corner_Spacing/M4: _40092_ and clock_tree_0 at 167.839 88.932,
                      clock_tree_22 and net28834 at 68.300 97.188
   FAIL  rtl          fail registers: 3159 of 9885 registers' next states differ from the RTL: u_ctx_banks.stage_row[10] ...
                      fail macros: 8 of 2344 macro inputs differ: u_ctx_banks.u_ctx_bank7.u_macro/ce_in ... (banks 4 to 7)
   figures: setup_slack_ns=0.004715 hold_slack_ns=0.002378 power_mw=74.269 synth_cells=55510 cell_area_um2=9657.7
   SIGNOFF FAIL fretwork_roe (not signed off): 24 passed; failed: rtl, routing, drc, electrical

The clocks check reads a mean arrival of 324.4 ps at SS and 19.8 ps of port skew, IR drop 1.70%. The ``rtl`` check's
``points.txt`` also lists output registers such as ``dlv_data`` and ``commit_context[31]`` as unmatched. The same
netlist passes ``equiv`` against the synthesized netlist and the bench on both netlists, and r14's layout of the
earlier RTL passed ``rtl``, so the comparison's register matching is the first thing to read; it was not read further
in this run. The four routing faults lie beside held clock-tree nets on M2 and M4, where the repair's routing keeps no
halo (M3 only), and the drc marker is the first of them. Every miss stands in ``signoff/pending``.

Own checks
----------

Run in the clone with every checkpoint marked old, so that make rebuilt nothing (``make check_clocks check_cells
... -o build/flow/5_3_vt.odb ...``): ``check_clocks`` passes at SS, TT and FF in both modes (figures above),
``check_cells`` passes the hold share (2.14%, 2,121 cells) and the SLVT share (4.73%, 3,248 of 68,660 cells) and fails
local density (88.5% in the worst 10 um bin, 2 bins at or over 70%). Both gate simulations (four-state after reset, scan flush through the nine chains) and all four bad-input cases
pass.

Slew left after the second round
--------------------------------

The 14 pins over 150 ps at SS sit on wires whose drivers the second round sized on the first routing's extraction;
laying every net afresh moved their loads. Swapping the LVT drivers for their SLVT twins in place, tried in a scratch
session on the final database, brings 5 of them under the limit (worst 166.3 ps), so the rest need buffers and a
routing of their nets. B0 and the views were not built on r15.
