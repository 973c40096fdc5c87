Run r12: estimated wire parasitics against extraction
=====================================================

On run r12 the global-route estimate with ``flow/rc.tcl`` read func setup at SS as -50.6 ps after the global-route
stage's own repair, and the same layout after detailed routing read -101.7 ps from its extraction. The values in
``flow/rc.tcl`` came from r07, where they agreed with the extraction within 6.4 ps on average over the 100 worst
endpoints. On r12 they miss by 41.6 ps. This record finds where the two views part and proposes values that bring
the estimate back within about 10 ps. The proposed values are not in ``flow/rc.tcl``.

Correction: the extraction's resistance per cut
-----------------------------------------------

The extraction that this record compares against is not sign-off's. ``flow/rc.tcl`` sets the V2 and V3 resistance
to two and three times the platform's with ``set_layer_rc -via``, which writes into the technology of the session,
and each stage's checkpoint carries it on. ``scripts/extract_parasitics.tcl`` and the repair stage then extracted
every routed V2 at 34.4 ohm and every V3 at 51.6 ohm, where the platform's ``setRC.tcl`` and sign-off's extraction
take 17.2 ohm. On run r12b the flow's extraction gave each signal net 1.42 times the resistance of sign-off's
(median over 69,127 nets, same capacitance), and the flow read setup -99.9 ps where sign-off read -61.6 ps. The
"vias carry it" finding below is that setting seen again, and the proposed values would have doubled it. They are
withdrawn. ``flow/extract.tcl`` now sets each cut to the platform's resistance before extracting, and the flow's
timer on that extraction of r12b reads -61.55 ps, TNS -0.504 ns and 37 failing endpoints, as sign-off's ``slack``
does.

Measured again against an extraction of r12's routed database with the platform's cut resistance, the global-route
estimate of ``flow/rc.tcl`` is within the 10 ps aimed at on average:

.. list-table:: Estimate against the extraction with the platform's cuts, r12, the extraction's 100 worst endpoints
   :header-rows: 1

   * - Figure (ps)
     - ``flow/rc.tcl``
     - platform ``setRC.tcl``
   * - slack error, mean
     - +6.5
     - +30.0
   * - slack error, mean absolute
     - 10.8
     - 30.0
   * - slack error, worst
     - +28.0
     - +63.1
   * - slack error, spread
     - 10.8
     - 14.5
   * - wire delay error, mean
     - -5.1
     - -17.4
   * - launch and capture clock error, mean
     - +13.7, +18.7
     - -3.3, +5.9

The extraction reads -69.6 ps (TNS -1.60 ns, 137 endpoints) on r12's routed database, against -101.7 ps with the
raised cuts. The estimate puts every register clock pin 19.4 ps late on average (spread 5.5 ps), which cancels
between launch and capture; its clock nets carry 1.34 times the extracted resistance. The commands, with outputs in
``build/hrc12b``:

.. code-block:: text

   # extraction with the platform's cut resistance (the steps of flow/extract.tcl), and its timing
   THREADS=2 VIEW=extracted ODB=build/runG/5_route.odb SPEF=<that SPEF> OUT=build/hrc12b \
       nice -n 15 openroad -exit -no_init scripts/rc_correlation.tcl
   THREADS=2 VIEW=estimate GRT=1 ODB=build/runG/5_1_grt.odb ENDPOINTS=build/hrc12b/extracted_endpoints.txt \
       RC="flow/rc.tcl $FLOW_HOME/platforms/asap7/setRC.tcl" OUT=build/hrc12b \
       nice -n 15 openroad -exit -no_init scripts/rc_correlation.tcl
   SPEF=<that SPEF> python3 scripts/rc_compare.py build/hrc12b extracted estimate

On r12b's own layout the estimate read -29.3 ps against sign-off's -61.6 ps, so single layouts can part by more
than the r12 average; the worst path there runs through a fanout-8 net of 27.6 fF. The sections below are the
record as first written, against the raised cuts.

What ran
--------

Every session was OpenROAD 26Q2 at 2 threads under ``nice -n 15``, one session at a time, beside the repair's
detailed routing. Each session opens the design as the flow's stages do, with ``clock_tree_built`` set, the SS
Liberty of the L and SL cells, the SRAMs' typical view and ``constraints/func.sdc`` read before the wires. The
outputs are in ``build/hrc12``.

.. list-table::
   :header-rows: 1

   * - View
     - Database
     - Parasitics
   * - extracted
     - ``build/runG/5_route.odb``
     - ``build/runG/5_route.spef``, which ``scripts/extract_parasitics.tcl`` wrote in the run
   * - estimate
     - ``build/runG/5_1_grt.odb``
     - ``estimate_parasitics -global_routing`` on the routes stored in the checkpoint, with ``flow/rc.tcl``, the
       platform's ``setRC.tcl``, eight trial sets and the proposed set

.. code-block:: text

   THREADS=2 VIEW=extracted ODB=build/runG/5_route.odb SPEF=build/runG/5_route.spef OUT=build/hrc12 \
       nice -n 15 openroad -exit -no_init scripts/rc_correlation.tcl
   THREADS=2 VIEW=estimate GRT=1 ODB=build/runG/5_1_grt.odb ENDPOINTS=build/hrc12/extracted_endpoints.txt \
       RC="flow/rc.tcl $FLOW_HOME/platforms/asap7/setRC.tcl" OUT=build/hrc12 \
       nice -n 15 openroad -exit -no_init scripts/rc_correlation.tcl
   THREADS=2 VIEW=proposed GRT=1 ODB=build/runG/5_1_grt.odb ENDPOINTS=build/hrc12/extracted_endpoints.txt \
       RC="build/hrc12/rc_proposed.tcl build/hrc12/trials/proposed_m2.tcl" OUT=build/hrc12 \
       nice -n 15 openroad -exit -no_init scripts/rc_correlation.tcl
   SPEF=build/runG/5_route.spef python3 scripts/rc_compare.py build/hrc12 extracted estimate
   SPEF=build/runG/5_route.spef python3 scripts/rc_compare.py build/hrc12 extracted proposed

``scripts/rc_correlation.tcl`` writes, for the 100 worst setup endpoints of its view and for the endpoints that
``ENDPOINTS`` names, the slack, data arrival, launch and capture clock arrival and the wire and cell delay of each
path, and every point of each path. It also writes the nets on those paths with their routed length per layer and
via count (``report_wire_length``), and the clock arrival at every register clock pin. With several files in ``RC``
it times the same endpoints again after each set. ``scripts/rc_compare.py`` compares the dumps and reads each net's
capacitance and resistance from the two SPEF files. Every table below comes from these two scripts. The trial sets
are small files in ``build/hrc12/trials`` that source ``flow/rc.tcl`` and change a few lines, and
``build/hrc12/rc_proposed.tcl`` is a scratch copy of ``flow/rc.tcl`` with the proposed values. The trial sets ran
in two more sessions of the estimate's command, with ``VIEW=trial`` and ``VIEW=second`` and their outputs in
``build/hrc12/trial_run`` and ``build/hrc12/trial_run2``. The via counts per cut,
the resistance per via and the grouping of endpoints by class in the text were worked out from the same dumps and
from ``build/runG/5_route.def`` by short commands that are not kept.

The extracted view's session printed these lines:

.. code-block:: text

   rc_correlation: annotated with flow/rc.tcl (1.4 min)
   worst slack max -101.67
   tns max -14745.97
   failing endpoints max 906

The estimate's session printed these, and the proposed set's session the second group:

.. code-block:: text

   rc_correlation: annotated with flow/rc.tcl (1.0 min)
   worst slack max -50.63
   tns max -1975.32
   failing endpoints max 184

   rc_correlation: annotated with /var/cache/fretwork/build/hrc12/rc_proposed.tcl (0.8 min)
   worst slack max -107.05
   tns max -14794.91
   failing endpoints max 729

Both views reproduce the run's figures (-101.7 ps at the repair's start, -50.63 ps and TNS -1.98 ns at the end of
the global-route stage).

Result
------

Errors are estimate minus extraction over the extraction's 100 worst endpoints, which run from -101.7 to -34.3 ps.
A positive slack error is an optimistic estimate. The clock's share is the capture clock's error less the launch
clock's.

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - Extracted
     - Estimate, platform
     - Estimate, ``flow/rc.tcl``
     - Estimate, proposed
   * - WNS (ps)
     - -101.7
     - -18.5
     - -50.6
     - -107.1
   * - TNS (ns)
     - -14.75
     - -0.23
     - -1.98
     - -14.79
   * - failing endpoints
     - 906
     - 30
     - 184
     - 729
   * - 100 worst, mean slack error (ps)
     -
     - +67.1
     - +41.6
     - +5.2
   * - 100 worst, mean absolute error (ps)
     -
     - 67.1
     - 41.6
     - 14.9
   * - 100 worst, largest error (ps)
     -
     - +120.3
     - +90.3
     - -43.2
   * - 100 worst, standard deviation (ps)
     -
     - 21.6
     - 17.0
     - 17.5
   * - wire delay error per path (ps)
     -
     - -48.4
     - -34.5
     - -5.8
   * - cell delay error per path (ps)
     -
     - -5.5
     - +3.1
     - +6.7
   * - clock's share of the slack error (ps)
     -
     - +12.5
     - +8.2
     - +3.2
   * - own 100 worst shared with extraction's
     - 100
     - 
     - 40
     - 57
   * - 9,893 register clock pins, mean and spread of arrival error (ps)
     -
     -
     - +2.2, 7.8
     - +27.8, 7.8

Where the estimate parts from the extraction
--------------------------------------------

The clock is not the cause. Over all register clock pins the estimate's arrival is within 2.2 ps of the extraction
on average, and on the 100 worst paths the clock accounts for +8.2 ps of the 41.6 ps (capture 6.2 ps late, launch
2.0 ps early). The worst paths have a large skew in both views (launch from ``rd_op`` at 451 ps, capture at
``ex_stored`` at 311 ps), so the paths are tight, but the estimate sees the same skew.

The data path wires are. The estimate's wire delay is 34.5 ps short per path, and its cell delay is 3.1 ps long.
Every class of the 100 worst endpoints shows it. The ``rd_op`` to ``ex_stored`` and ``ex_stored_bitmap`` paths (35
endpoints) lose 37 to 39 ps of wire delay, and the ``arrival`` to staging clock gate enables of the row writes
(``u_ctx_banks.g_stage[0].u_gate``) lose 85 to 86 ps. The ``commit_source`` to ``choice_select`` paths lose only 9
ps.

.. list-table:: Nets of the 100 worst paths by the layer that carries most of their routed wire
   :header-rows: 1

   * - Nets
     - Layer
     - Count
     - Routed (um)
     - Global route (um)
     - Vias routed, global
     - C extracted, estimated (fF)
     - Coupling share
     - R extracted, estimated (ohm)
     - R ratio
   * - data
     - M2
     - 216
     - 1,352
     - 1,740
     - 3,314, 1,424
     - 272.9, 266.4
     - 0.55
     - 140,751, 118,925
     - 1.18
   * - data
     - M3
     - 208
     - 3,064
     - 3,525
     - 4,081, 1,786
     - 585.7, 582.5
     - 0.59
     - 218,030, 181,287
     - 1.20
   * - data
     - M4
     - 96
     - 3,648
     - 4,025
     - 3,110, 1,235
     - 777.4, 715.9
     - 0.66
     - 188,634, 142,543
     - 1.32
   * - data
     - M5
     - 26
     - 1,565
     - 1,682
     - 672, 375
     - 318.8, 287.4
     - 0.61
     - 51,727, 45,757
     - 1.13
   * - data
     - M6
     - 34
     - 2,000
     - 2,156
     - 783, 524
     - 437.4, 396.8
     - 0.65
     - 52,589, 49,192
     - 1.07
   * - data
     - all
     - 581
     - 11,699
     - 13,201
     - 11,986, 5,360
     - 2,404.5, 2,262.1
     - 0.62
     - 653,712, 539,566
     - 1.21
   * - clock
     - all
     - 167
     - 3,657
     - 4,394
     - 3,955, 3,143
     - 621.7, 726.3
     - 0.47
     - 196,568, 196,453
     - 1.00

Resistance is the main cause, and vias carry it. The extracted resistance of the data nets is 21% above the estimate
(32% on nets that run mostly on M4), while their capacitance is only 6% above it. The global routes of these nets
are 13% longer than their routed wires, most of it on M2, and within about 5% on M4 to M7, so the length is not
short. The detailed router, though, placed 2.24 times as many vias on these nets as the global routes hold. On the
routed wires of all 706 data nets of these paths, V2 makes up 6,717 of the 13,660 vias. With the platform's
resistance per micron on the routed lengths, the rest of the extracted resistance comes to 28 ohm per routed via, a
cut and the short jogs around it. ``flow/rc.tcl`` already counts V2 and V3 at two and three times the platform's
value, which was right for r07 and is short for r12.

Coupling is not the cause. It makes up 62% of the extracted capacitance of these nets, about as on r07, and the
capacitance that ``flow/rc.tcl`` already raised for it is within 6% of the extraction.

No single long net explains it either. The four longest data nets on the worst paths (124 to 136 um)
read 5% to 14% low on capacitance and 14% to 25% low on resistance in the estimate, as the shorter ones do. The
buffer chain after ``rd_op[1]``, on 34 of the 100 worst paths, loses 28 ps over its six nets on the worst path:

.. list-table:: Wire delay to each buffer of the chain, path to ``ex_stored[72]`` (ps)
   :header-rows: 1

   * - Net
     - Extracted
     - Estimate
   * - net29871
     - 5.03
     - 3.18
   * - net37189
     - 14.87
     - 7.51
   * - net37188
     - 12.78
     - 11.79
   * - net29869
     - 23.26
     - 15.94
   * - net29868
     - 25.59
     - 16.92
   * - net29867
     - 11.67
     - 9.78

net37189 is 48 um with 52 routed vias against 21 in its global route, and net29869 is 69 um with 52 against 9.
The row write buses of the staging register (``u_ctx_banks.stage_word``) appear on only one of the 100 worst paths.

The clock nets behave differently. In all, their extracted resistance equals the estimate, and their capacitance
is 14% below it, since both nondefault rules of the tree double the spacing and the nets couple less (47% of their
capacitance). The longest trunks (clock_tree_0, clock_tree_1 and clock_tree_22, 111 to 116 um) read 15 to 16 fF
extracted against 21 to 23 fF estimated, and 4.2 to 5.6 kohm against 1.8 to 1.9 kohm, with 55 to 85 routed vias
against 22 to 24. The global estimate takes one set of values for every net, so the clock cannot get its own. The
proposed set makes every clock pin 27.8 ps late with the same spread, which cancels between launch and capture, as
it did with r07's values.

Trial sets
----------

.. list-table:: Global-route estimate with trial values
   :header-rows: 1

   * - Set
     - Mean error (ps)
     - Largest error (ps)
     - WNS (ps)
     - Failing endpoints
   * - platform
     - +67.1
     - +120.3
     - -18.5
     - 30
   * - ``flow/rc.tcl``
     - +41.6
     - +90.3
     - -50.6
     - 184
   * - V2 and V3 at 4, V4 at 3, V5 at 2 times the platform
     - +28.3
     - +70.2
     - -70.8
     - 375
   * - M2 to M5 resistance 1.25 times
     - +26.4
     - +67.0
     - -70.2
     - 406
   * - vias as above, M4 to M6 capacitance raised
     - +21.5
     - +66.5
     - -83.7
     - 496
   * - M2 to M5 resistance 1.25 times, M4 to M6 capacitance raised
     - +19.5
     - +63.5
     - -87.0
     - 510
   * - V2 and V3 at 5, V4 at 4, V5 at 3 times, M4 to M6 capacitance raised
     - +13.0
     - +52.9
     - -97.7
     - 597
   * - M2 to M5 resistance 1.125 times, vias and capacitance as proposed
     - +13.5
     - +53.3
     - -95.2
     - 599
   * - M2 to M5 resistance 1.25 times, vias as proposed, capacitance of ``flow/rc.tcl``
     - +12.5
     - +44.1
     - -93.3
     - 619
   * - proposed with the M2 resistance of ``flow/rc.tcl``
     - +9.8
     - +48.7
     - -100.8
     - 625
   * - proposed
     - +5.2
     - -43.2
     - -107.1
     - 729

The proposed set brings WNS and TNS within 5.4 ps and 0.05 ns of the extraction. The spread of single paths stays at
17 ps, since it comes from the topology that the router gives each net, as on r07. Three ``ex_stored_bitmap``
endpoints after ``rd_op`` now read 32 to 43 ps pessimistic, and the staging clock gates, which read 89 to 90 ps
optimistic, still read 39 to 40 ps optimistic. The extracted total resistance of the worst paths' data nets is now
9% below the estimate, while their wire delay is still 5.8 ps short. The estimate most likely puts its added
resistance on the longer M2 of the global routes, near the pins, rather than in the vias along each branch.

Values proposed
---------------

.. list-table:: Proposed ``flow/rc.tcl``, not applied
   :header-rows: 1

   * - Setting
     - ``flow/rc.tcl``
     - Proposed
     - Reason
   * - M2 R (ohm/um)
     - 46.2
     - 57.8
     - 1.25 times, resistance of data nets 18% above the estimate
   * - M3 R
     - 36.3
     - 45.4
     - 1.25 times, 20% above
   * - M4 R, C (fF/um)
     - 20.3, 0.2097
     - 25.4, 0.2280
     - 1.25 and 1.087 times, 32% and 9% above
   * - M5 R, C
     - 19.3, 0.1716
     - 24.1, 0.1905
     - 1.25 and 1.11 times, 13% and 11% above
   * - M6 C
     - 0.2096
     - 0.2306
     - 1.10 times, 10% above
   * - V2, V3 R (ohm)
     - 34.4, 51.6
     - 68.8, 68.8
     - 2.24 times the global routes' vias on these nets, most of them V2
   * - V4, V5 R (ohm)
     - 11.8, 11.8
     - 35.4, 23.6
     - 3 and 2 times the platform, for the same extra vias on the upper cuts
   * - M2 and M3 C, M7, V1, V6 to V8, ``set_wire_rc``
     - as is
     - as is
     - 

The proposed set leaves M2 and M3 capacitance as they are, because the extraction matches them. The set that keeps
the M2 resistance of ``flow/rc.tcl`` reads +9.8 ps on average with 625 failing endpoints. It is the other choice,
since the global routes already hold more M2 than the router lays.

What was not run
----------------

The proposed values were not tried in any stage of the flow, so their effect on repair (cells, area, hold buffers)
and on the figures after detailed routing is not known. Hold at FF was not compared, and the clock that arrives 28
ps later everywhere may change the hold repair of the SRAM clock branches, as r07's trial sets did. Shift mode, the
TT corner and slew and capacitance limits were not compared. Via counts per cut were read for the routed wires only,
since ``report_wire_length`` gives the global routes' total alone. The values rest on one layout, as r07's did, and
r07's layout was not checked with them.

The extracted view loses the wires of one tree net, ``clock_repeater32411``, which shares its name with a tree
repeater, so the SPEF reader takes its nodes for pins of that instance:

.. code-block:: text

   [WARNING STA-1652] /var/cache/fretwork/build/runG/5_route.spef line 5622614, pin clock_repeater32411:90 not found.

The net is a 33 um trunk segment on the clock paths of some of the 100 worst endpoints. The repair stage renames
the net and reads the same SPEF, which loses it as well, so the -101.7 ps of the run carries the same gap. Its
effect on the comparison was not measured.
