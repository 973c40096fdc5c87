Run r07: estimated wire parasitics against extraction
=====================================================

On run r07 the global-route estimate read func setup at SS as -81.8 ps, and sign-off read -139.2 ps from extracted
parasitics. This record compares the flow's estimates with the extraction on r07's own layout, finds where they
part, and gives the values in ``flow/rc.tcl`` that bring the global-route estimate within 10 ps of the extraction on
average over the 100 worst setup endpoints.

What ran
--------

Every session was OpenROAD 26Q2 with 2 threads, on the SS Liberty (FF for hold) of the L and SL cells and the SRAMs'
typical view, with ``constraints/func.sdc`` read after ``clock_tree_built`` is set. Parasitics were loaded both
before and after the constraints, so that the port budgets see the wires. The run folder is ``build/hrc``. Its
timing, dump and fitting scripts were written for this comparison and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Database
     - Parasitics
   * - extracted
     - ``build/runB/5_route.odb``
     - sign-off's SPEF of r07 (its own extraction with the platform's rules). The flow's own extraction of the same
       layout with ``scripts/extract_parasitics.tcl`` is identical to it but for the date line, so no new
       extraction ran.
   * - global route
     - ``build/runB/5_1_grt.odb``
     - ``estimate_parasitics -global_routing`` on the routes stored in the checkpoint, with the platform's
       ``setRC.tcl``, with ten trial sets and with ``flow/rc.tcl``
   * - placement
     - ``build/runB/5_1_grt.odb``
     - ``estimate_parasitics -placement``, with the platform's ``setRC.tcl``, with two trial sets and with
       ``flow/rc.tcl``

.. code-block:: text

   DB=build/runB/5_route.odb PARASITICS=spef SPEF=build/signoff/fretwork_roe/parasitics/SS.spef \
       openroad -exit -no_init -threads 2 timing_dump.tcl
   worst slack max -139.16
   tns max -12971.68
   DB=build/runB/5_1_grt.odb PARASITICS=global_routing openroad -exit -no_init -threads 2 timing_dump.tcl
   worst slack max -81.77
   tns max -1244.50
   DB=build/runB/5_1_grt.odb PARASITICS=global_routing RC=flow/rc.tcl \
       openroad -exit -no_init -threads 2 timing_dump.tcl
   worst slack max -127.72
   tns max -17331.29

The extracted view gives sign-off's figures, -139.16 ps with TNS -12.97 ns and 669 failing endpoints. The
global-route view with the platform's values reproduces the flow's -81.77 ps. Both netlists have the same 21,307
setup endpoints, and their parasitics hold the same 71,593 nets, so every endpoint is compared. For each view the
runs wrote the slack of every endpoint, the clock arrival at every register clock pin, and each stage of the paths
to the 100 worst endpoints by extraction. A further session wrote the global-route estimate with the resistance and
capacitance of one layer or one cut doubled at a time, which splits each net's estimate by layer. The routed length
and via count of each net came from ``build/runB/5_route.def``.

Result
------

Errors are estimate minus extraction, so a positive slack error is an optimistic estimate. The 100 worst endpoints
by extraction run from -139.2 to -36.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - Extracted
     - Global route, platform RC
     - Global route, ``flow/rc.tcl``
     - Placement, platform RC
     - Placement, ``flow/rc.tcl``
   * - WNS (ps)
     - -139.2
     - -81.8
     - -127.7
     - -57.3
     - -154.0
   * - TNS (ns)
     - -12.97
     - -1.24
     - -17.33
     - -0.40
     - -22.41
   * - failing endpoints
     - 669
     - 89
     - 1,198
     - 17
     - 1,310
   * - 100 worst, mean slack error (ps)
     - 
     - +44.0
     - +6.4
     - +93.7
     - +20.0
   * - 100 worst, mean absolute error (ps)
     - 
     - 44.2
     - 13.2
     - 93.7
     - 30.5
   * - 100 worst, largest error (ps)
     - 
     - 73.0
     - 39.5
     - 160.4
     - 106.5
   * - 100 worst, data path alone (ps)
     - 
     - -45.0
     - -5.2
     - -90.8
     - -11.9
   * - 100 worst shared with extraction's 100 worst
     - 100
     - 62
     - 61
     - 19
     - 36
   * - 3,156 endpoints under 50 ps extracted, mean error (ps)
     - 
     - +23.1
     - -8.6
     - +53.1
     - -9.6
   * - 9,324 register clock pins, mean and spread of arrival error (ps)
     - 
     - -0.2, 6.3
     - +20.5, 5.7
     - -29.0, 10.9
     - -4.7, 10.0

With the platform's values the global-route estimate misses the 100 worst paths by 44 ps, all of it in the data path
(-45.0 ps), while the clock arrives within 0.2 ps on average. With ``flow/rc.tcl`` the mean error is +6.4 ps. The
error of single paths still spreads by 14.5 ps (standard deviation), as it did before (15.8 ps), because it comes
from the topology that the router gives each net and no value per layer reaches it. The same values read the wider
population of near-critical endpoints 8.6 ps pessimistic, so the estimate counts 1,198 failing endpoints where
sign-off counts 669. Placement estimates keep a spread of 35 ps per path with either set.

Where the estimate parts from the extraction
--------------------------------------------

.. list-table:: Signal nets by layer
   :header-rows: 1

   * - Layer
     - Routed length (mm)
     - Global-route length (mm)
     - Extracted R (ohm/um)
     - Platform R (ohm/um)
     - Extracted C (fF/um)
     - Platform C (fF/um)
     - C scale fitted on global routes
   * - M2
     - 130.2
     - 227.0
     - 29.7
     - 46.2
     - 0.182
     - 0.185
     - 1.02
   * - M3
     - 171.0
     - 173.7
     - 31.3
     - 36.3
     - 0.155
     - 0.154
     - 1.04 (1.22 on the worst paths' nets)
   * - M4
     - 178.0
     - 148.6
     - 18.0
     - 20.3
     - 0.210
     - 0.189
     - 1.23
   * - M5
     - 80.5
     - 75.4
     - 19.0
     - 19.3
     - 0.171
     - 0.172
     - 1.08
   * - M6
     - 128.3
     - 121.2
     - 11.9
     - 11.9
     - 0.201
     - 0.176
     - 1.19
   * - M7
     - 15.2
     - 14.8
     - 12.5
     - 12.5
     - 0.158
     - 0.147
     - 1.28

The extracted R and C per micron are least-squares fits of each net's extracted total on its routed length per layer
and via count per cut. The C scale is a fit of each signal net of at least 20 um (9,744 nets) on the global route's
capacitance by layer. The router used M2 to M7 for 746 mm of wire in all, 43 mm of it on clock nets.

Resistance per micron is not the cause. The extraction's is at or below the platform's on every layer, and lowering
the estimate to it made the worst paths 14 ps more optimistic. The global route counts 1.7 times the routed M2
length, most likely its pin stubs, while the router moves wire from M2 up to M4.

Capacitance is. Coupling makes up 62% of the extracted wire capacitance of signal nets, and the long signal nets of
the centre band carry 14% more than the estimate (24 fF against 19 fF on a 112 um net of the worst path). Raising
the capacitance per layer alone took the mean error from +44.0 to +19.2 ps.

Via count is the rest. Each cut's extracted resistance is the platform's (17.2, 11.8 and 8.2 ohm). The router,
though, places far more vias than the global route shows:

.. list-table:: Vias by cut
   :header-rows: 1

   * - Cut
     - Signal, routed
     - Signal, global route
     - Ratio
     - Clock, routed
     - Clock, global route
     - Ratio
   * - V1
     - 200,716
     - 389,967
     - 0.51
     - 13,741
     - 27,045
     - 0.51
   * - V2
     - 422,310
     - 212,082
     - 1.99
     - 26,181
     - 14,925
     - 1.75
   * - V3
     - 148,119
     - 40,890
     - 3.62
     - 7,091
     - 4,754
     - 1.49
   * - V4
     - 43,014
     - 16,348
     - 2.63
     - 4,460
     - 4,495
     - 0.99
   * - V5
     - 25,509
     - 11,449
     - 2.23
     - 570
     - 448
     - 1.27
   * - V6
     - 4,772
     - 2,637
     - 1.81
     - 62
     - 36
     - 1.72

The net above has 170 vias after routing, and the timer's reduced model of it puts 1.66 kohm between the driver and
the far capacitance, against 1.28 kohm estimated with the raised capacitance. Doubling the cuts from V2 to V6 alone
took the mean error from +44.0 to +32.9 ps, and with the capacitance to +6.7 ps.

Clock nets behave differently. With the platform's values their estimate is right (0.2 ps mean arrival error), since
they couple less (54% of their capacitance) and gain few vias on V4 and V5. The global-route estimate applies one
set of layer values to every net (``set_wire_rc -clock`` leaves it unchanged, the SPEF written with it is
identical), so the clock cannot get its own. Raising M4, M5 and every cut as the signal nets ask made every clock
pin arrive 38 ps late, with a spread of 8.5 ps against 6.3 ps. The chosen set therefore raises the layers and cuts
that signal nets use more than the clock trunks: M3, M6, M7, V2 and V3. M4 gets only its extracted capacitance per
micron and M5 stays as it is. The clock then arrives 20.5 ps late at every pin, which cancels between launch and
capture (the 100 worst paths' error from the clock is +1.3 ps), and its spread falls to 5.7 ps.

.. list-table:: Trial sets, global-route estimate
   :header-rows: 1

   * - Set
     - Mean error, 100 worst (ps)
     - Largest error (ps)
     - Failing endpoints
     - Clock arrival error (ps)
   * - platform
     - +44.0
     - 73.0
     - 89
     - -0.2
   * - fitted C per layer
     - +19.2
     - 54.4
     - 525
     - +24.9
   * - V2 to V6 doubled
     - +32.9
     - 63.1
     - 269
     - +12.5
   * - fitted C, V2 to V6 doubled
     - +6.7
     - 37.9
     - 1,155
     - +38.3
   * - fitted C, extracted R per micron
     - +33.5
     - 71.1
     - 215
     - +20.5
   * - ``flow/rc.tcl`` with M3 at 1.10
     - +13.0
     - 43.8
     - 887
     - +20.4
   * - ``flow/rc.tcl``
     - +6.4
     - 39.5
     - 1,198
     - +20.5

Values chosen
-------------

.. list-table:: ``flow/rc.tcl``
   :header-rows: 1

   * - Setting
     - Platform
     - Chosen
     - Scale
     - Reason
   * - M2 C (fF/um)
     - 0.1845
     - 0.1882
     - 1.02
     - fit on long signal nets
   * - M3 C
     - 0.1540
     - 0.1878
     - 1.22
     - fit on the 713 signal nets of the 100 worst paths
   * - M4 C
     - 0.1894
     - 0.2097
     - 1.107
     - extracted C per micron on routed M4
   * - M5 C
     - 0.1716
     - 0.1716
     - 1
     - extracted C per micron on routed M5 is the platform's
   * - M6 C
     - 0.1761
     - 0.2096
     - 1.19
     - fit on long signal nets
   * - M7 C
     - 0.1470
     - 0.1882
     - 1.28
     - fit on long signal nets
   * - M1 to M7 R
     - platform
     - platform
     - 1
     - 
   * - V2 R (ohm)
     - 17.2
     - 34.4
     - 2
     - routed over estimated via count of signal nets
   * - V3 R (ohm)
     - 17.2
     - 51.6
     - 3
     - same
   * - V1, V4 to V8 R
     - platform
     - platform
     - 1
     - clock trunks change layer on V4 and V5 without extra vias
   * - ``set_wire_rc -signal``
     - 32.3 ohm/um, 0.173 fF/um
     - 37.5 ohm/um, 0.236 fF/um
     - 1.16, 1.36
     - extracted over placement-estimated totals, signal nets of at least 20 um
   * - ``set_wire_rc -clock``
     - 51.4 ohm/um, 0.145 fF/um
     - 43.2 ohm/um, 0.191 fF/um
     - 0.84, 1.32
     - same, clock nets

The extraction holds one process corner and sign-off uses the same SPEF at SS, TT and FF, so the values carry no
corner.

Long nets
---------

The ten longest signal nets and four longest clock nets on the 100 worst paths, with the wire delay and sink slew of
the path's sink as the timer reads them (ps), capacitance in fF and total resistance in ohm:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - C extracted, platform, chosen
     - R extracted, platform, chosen
     - Wire delay extracted, platform, chosen
     - Sink slew extracted, platform, chosen
   * - net20672
     - 193
     - 39.6, 33.9, 37.8
     - 8,390, 8,480, 10,716
     - 142.4, 127.0, 175.3
     - 447.7, 399.2, 543.4
   * - net20479
     - 176
     - 37.1, 30.8, 34.4
     - 5,657, 5,744, 7,120
     - 95.3, not on the path, 110.2
     - 315.9, not on the path, 353.2
   * - net20598
     - 160
     - 36.1, 29.1, 32.8
     - 5,104, 5,614, 7,162
     - 92.9, 80.1, 114.8
     - 307.8, 263.2, 364.6
   * - net29745
     - 151
     - 26.7, 25.8, 29.3
     - 4,062, 5,324, 5,668
     - 43.3, 47.7, 56.5
     - 134.3, 146.4, 172.7
   * - net16468
     - 148
     - 33.9, 27.2, 31.0
     - 3,365, 3,726, 4,483
     - 53.9, 47.5, 61.2
     - 171.3, 146.9, 191.2
   * - net23234
     - 141
     - 30.1, 24.1, 26.9
     - 5,517, 4,777, 5,654
     - 39.0, 20.8, 27.2
     - 151.7, 102.3, 120.5
   * - net31131
     - 138
     - 21.5, 24.5, 27.2
     - 3,678, 4,917, 5,261
     - 40.3, 50.3, 60.4
     - 209.8, 241.0, 272.0
   * - net24052
     - 135
     - 28.6, 24.2, 26.6
     - 5,858, 5,595, 6,507
     - 42.2, 33.0, 41.1
     - 136.8, 110.6, 133.4
   * - net31554
     - 133
     - 24.2, 23.3, 26.4
     - 2,301, 2,430, 2,636
     - 31.1, 29.5, 34.7
     - 212.6, 205.3, 230.1
   * - net19471
     - 127
     - 28.5, 22.7, 25.4
     - 2,709, 3,122, 3,226
     - 40.6, 29.8, 34.9
     - 141.5, 108.5, 123.6
   * - clknet_0_clk_regs
     - 167
     - 36.1, 31.4, 33.7
     - 3,891, 4,440, 4,595
     - 31.4, 28.4, 31.4
     - 112.9, 103.2, 112.8
   * - clknet_2_2__leaf_u_read.stage_clk
     - 158
     - 31.8, 29.6, 31.4
     - 4,414, 4,844, 5,566
     - 17.0, 19.1, 21.6
     - 78.8, 82.2, 89.7
   * - clknet_0_clk
     - 134
     - 28.9, 24.8, 26.7
     - 2,900, 3,166, 3,320
     - 20.4, 18.7, 21.1
     - 80.2, 73.5, 81.3
   * - clknet_5_4_0_clk_regs
     - 130
     - 13.9, 23.9, 25.0
     - 3,320, 3,684, 4,251
     - 8.8, 14.1, 15.7
     - 43.5, 62.7, 67.6

The chosen values bring the capacitance of these nets within 3 fF of the extraction in most cases, but the delay of
single nets still misses by up to 33 ps either way (net20672 over, net23234 under). That is the per-path spread
above.

Hold at FF
----------

The global-route stage repairs hold at FF with the same estimate, so hold was read at FF for the 100 worst hold
endpoints by extraction (-10.8 to +3.4 ps).

.. list-table::
   :header-rows: 1

   * - Figure at FF, func
     - Extracted
     - Global route, platform RC
     - Global route, ``flow/rc.tcl``
   * - worst hold (ps)
     - -10.8
     - -23.9
     - -21.3
   * - endpoints below 0
     - 28
     - 44
     - 36
   * - 100 worst, mean and largest error (ps)
     - 
     - +3.4, 13.1
     - +3.2, 11.2

The set that raised M4, M5 and every cut read hold at -31.1 ps with 169 endpoints below 0, because the SRAM clock
branches came out later than the register clocks. The chosen set does not.

What is open
------------

The values rest on one layout. Runs r08 and r09 have another tree and denser scan wiring, so their worst paths may
lean on other layers. No stage has yet run with ``flow/rc.tcl``, and until the stages source it in place of the
platform's ``setRC.tcl`` the flow keeps the platform's values. Its effect on repair (cells, area, hold buffers) and
on the figures after detailed routing is therefore not known. Shift mode, the TT corner and slew and capacitance
limits were not compared. The near-critical endpoints read 8.6 ps pessimistic, so the estimate counts about 530 more
failing endpoints than sign-off, and repair will work on some that sign-off passes. Setting M3 at 1.10 cuts that
excess to about 220 (887 failing endpoints) and leaves the worst paths 13.0 ps optimistic.

