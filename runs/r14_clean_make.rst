Run r14: make signoff from a clean checkout
============================================

Run r14 is ``make signoff THREADS=14`` on a fresh clone of commit ca14aab with an empty build folder
(``/var/cache/fretwork/clean_r13``, build folder ``clean_r13_build``), started at 02:25 and timed stage by stage by
the flow. It is the first complete A0 build of the make chain since r07: every earlier signed-off figure came from
stages run one by one on r12's layout.

What the clean build reproduces
-------------------------------

Synthesis writes a netlist byte for byte equal to r12j's (``1_synth.v``, SHA-256 8fec309f...), and the floorplan,
scan, global and detailed placement checkpoints (``2_5_scan.odb``, ``3_place_global.odb``, ``3_place.odb``) equal
r12's (``build/runH``) byte for byte. The run differs from r12 from the tree stage on, where the flow now builds the
SLVT tree of commit 8818129 with the trunk rule at the layers' minimum width of commit a70b79d.

Stages (seconds, 14 threads): synthesis 104, floorplan to scan 105, global placement 249, placement repair 275,
detailed placement 114, tree 1,503, global routing 924, detailed routing 5,514, extraction 63, repair 367, repair
routing about 2,580 (two tries, 40.9 minutes), threshold swap 145, GDS 15: 3 h 20 min to GDS.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, SS func unless named)
     - r14
   * - core clock sinks after the tree (placement estimate)
     - 360.0 to 390.5 ps (as r13)
   * - setup / hold after the tree
     - -12.56 ps / +4.12 ps at FF
   * - global routing: overflow, wire length
     - 0 edges, 894,055 um
   * - setup / hold after global routing's repair
     - -53.3 ps / +3.3 ps at FF
   * - detailed routing
     - 0 violations; setup -52.8 ps, hold +13.2 ps (estimate)
   * - repair (``A0_REPAIR``), on the extraction
     - 127 cells added, 641 resized, 343 moved; 1,551 nets routed again, 0 router violations
   * - after the swap (16 cells to SLVT)
     - setup +4.1 ps, hold +17.5 ps at SS and +4.1 ps at FF, 27 pins over 150 ps at SS (worst 189.8 ps)

A0's whole sign-off of one round
--------------------------------

``make signoff`` then ran ``signoff run signoff/fretwork_roe.toml --out build/signoff/full -j 14`` on the clean
build. The flow's timer after the swap matched sign-off's figures exactly (27 pins, 189.8 ps). Results as the
checks ended:

.. code-block:: text

   PASS  placement size structure grid crossings design equiv bench macros coverage parasitics slack corners lvs
         power exceptions constrained clocks sdc gatesim ir mutants
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst place25592/A 0.1898 ns (at most 0.15), place25443/A 0.1897 ns
         fail slew/func/TT: 16 pins over; fail slew/func/FF: 20 pins over (and the same in shift)
   FAIL  drc          rule/M3.S.6: 1 corner-to-corner spacing at (207.10, 99.98)
   FAIL  routing      rules/Corner_Spacing/M3: 1, clock_tree_64 and net23966 at 207.099 99.979 um
   N/A   lock (the clone has no locked limits beside it), frozen, antenna, rebuilt

   PASS  rtl          6 of 6 items passed, 3018 s
   SIGNOFF FAIL fretwork_roe (not signed off): 25 passed; failed: routing, drc, electrical

Figures of that run (``build/signoff/full`` of the clone, ``report.json``): setup +4.1 ps at SS (func), hold +4.1
ps at FF and +17.5 ps at SS; mean clock arrival at the registers 296.9 ps at SS, port registers within 19.8 ps of
it; IR drop 1.70%; power 73.86 mW; 68,460 placed cells, 9,605 um2; 755,783 um of wire. The whole run took about 50
minutes at 14 threads, the ``rtl`` proof ending last.

``make signoff`` then ran the own checks on the clean build (``build/checks`` of the clone):

.. code-block:: text

   check_clocks: PASS clock_slew/clk/SS/func (worst 73.9 ps at clock_tree_buffer_71/A, 0 of 14572 pins over 80.0 ps)
   check_clocks: PASS core_skew/clk/SS/func (51.9 ps from 297.7 to 349.6 ps, limit 80.0 ps)
   check_clocks: PASS core_skew/clk/TT/func (43.6 ps from 231.2 to 274.8 ps, limit 80.0 ps)
   check_clocks: PASS core_skew/clk/FF/func (41.4 ps from 195.7 to 237.1 ps, limit 80.0 ps)
   check_cells: PASS hold_share (1.88%, 1846 hold cells of 180.1 um2, limit under 8.0%)
   check_cells: PASS slvt_share (3.91%, 2680 of 68460 cells (4.68% of the area), limit 25.0%)
   check_cells: FAIL local_density (worst 87.9% over 242 bins of 9.99 x 9.99 um, 5 at or over 70.0%)
   gates: four_state PASS
   gates: scan_flush PASS
   (each bad-input case failed where it must)

The SLVT tree brings the core clock's sinks about 40 ps earlier than r12j's (297.7 to 349.6 ps at SS against
338.9 to 389.8 ps), below the 300 ps aimed at on average. ``make signoff`` went on to ``make eco``, whose first
stage was stopped at its start (07:03) to leave the machine to the second round below; the B0 change was not run
on r14.

The slew pins sit on wires of 70 to 90 um driven by BUFx2 to BUFx4 (``wire36941``, a BUFx3 that the repair's slew
step added for an 86 um wire from 99.4, 144.5 to ``place25592`` and ``u_ctx_bank2`` ``wd_in[206]``; ``place22771``,
a BUFx4 over 72 um) and on a BUFx2 with eight loads over 36 um: the slew step placed them reading their new nets
without wires. The corner is the class that r12c to r12j met at ``_29454_``: a net that the repair routed among
the held trunk nets, whose corners the router does not judge.

Second round
------------
The make chain now ends A0 with a second repair round (commit 62fb81e): the first round's swap is ``5_2_1_vt``, the
round ``5_2_2_repair`` repairs on its extraction with the drivers sized first, BUFx2 and BUFx3 kept out of the slew
repair and a wire estimate on each net whose pins change (as B0's later rounds do), and routes ``net23966`` again
with the M3 halo round the held trunk; the final swap keeps the name ``5_3_vt``. It ran as ``make
build/flow/6_final.gds THREADS=14 -o build/flow/5_2_repair.odb`` in a clone of 62fb81e whose flow folder holds
r14's checkpoints up to ``5_2_repair`` (``/var/cache/fretwork/clean_r14``), which is what ``make`` runs from a clean
checkout after the stages that r14 built.

.. code-block:: text

   repair: resized at SS: setup 4.1 ps (TNS 0.00 ns), hold 17.5 ps, 12 pins over the slew limit (worst 173.2 ps)
   repair: slew at SS: setup 4.1 ps (TNS 0.00 ns), hold 17.5 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: setup at SS: setup 6.0 ps (TNS 0.00 ns), hold 17.5 ps, 0 pins over the slew limit (worst 0.0 ps)
   repair: 16 cells added, 59 resized, 31 moved, 0 removed
   repair: net23966 routed again
   repair: 150 nets routed again, 0 router violations            (25.0 min)
   vt_swap: 5 cells swapped to SLVT, 0 kept for hold
   repair: after at SS: setup 6.6 ps (TNS 0.00 ns), hold 17.5 ps, 7 pins over the slew limit (worst 230.8 ps)
   repair: after at FF: setup 190.1 ps (TNS 0.00 ns), hold 5.0 ps, 3 pins over the slew limit (worst 198.8 ps)

The round sized the drivers of round 1's misses up (``wire36941``, ``wire36944`` and ``wire36958`` from BUFx3 to
BUFx24, ``place22771`` from BUFx4 to BUFx24) and left none of them over the limit, but the routing left seven pins
over 150 ps at SS on other nets: ``_62728_/B`` (230.8 ps), ``_62477_/B`` (200.1 ps), ``place28187/A``,
``place25375/A``, ``_63198_/B``, ``_63317_/B`` and ``_63382_/B``, single loads at 174 to 185 um driven by BUFx4 to
BUFx6f at 85 to 99 um (``place23639``, ``place23667``, ``place28188``, ``place23626``), about 90 um each. Their
extracted capacitance rose by a third from round 1 to round 2 (``net23639`` 23.1 to 33.0 fF, ``net23667`` 23.0 to
30.3, ``net28188`` 22.5 to 30.2, ``net23626`` 21.3 to 27.6 fF), beside the write-bus nets whose drivers the round
sized up and routed again; whether they were routed again with a detour or gained coupling from their new
neighbours was not read.

Layout checks of sign-off on the second round: ``signoff run signoff/fretwork_roe.toml -D
flow=/var/cache/fretwork/clean_r14_build/flow --only lock,placement,size,structure,design,crossings,grid,equiv,lvs,
electrical,parasitics,slack,corners,power,macros,ir,exceptions,clocks,constrained,sdc,bench,routing,gatesim,drc,goals
--out build/signoff/r14b_layout -j 14`` (21 minutes; ``rtl``, ``mutants`` and ``coverage`` left out for time):

.. code-block:: text

   PASS  lock size placement structure design crossings equiv grid bench macros parasitics corners slack lvs power
         gatesim exceptions constrained clocks sdc ir drc routing goals
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 7 pins over; worst _62728_/B 0.2308 ns (at most 0.15), _62477_/B 0.2001 ns (at most 0.15)
         fail slew/func/TT: 4 pins over; fail slew/func/FF: 3 pins over (and the same in shift)
   SIGNOFF FAIL fretwork_roe (not signed off): 24 passed; failed: electrical; not run: coverage, mutants, rtl, ...

The M3 corner is gone (routing and drc pass), setup and hold pass, and the flow's timer again equals sign-off's slew
figures. What is left for a clean ``make signoff`` of A0 is the seven slew pins, and then the ``rtl`` proof, coverage
and mutants on the final netlist, which this run left out.

.. image:: img/r14.png

The picture shows r14's second round (``5_3_vt`` of the clone), drawn by ``make picture``.
