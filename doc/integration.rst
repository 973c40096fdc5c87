========================
Integrating Fretwork-ROE
========================

Fretwork-ROE is delivered as one flat hard block, ``fretwork_roe``, with 11 SRAM macros inside. The NIC carries two
copies, one per port, which share the register ring. The ports, registers and their behaviour are specified in the
Fretwork-ROE interface specification.

Clocks
======

The block has two clock inputs, and you may drive them from unrelated sources. The table gives their rated
frequencies. Either clock may run at or below its rated frequency, in any ratio to the other.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Port
     - Functional mode
     - Shift mode
     - Relation
   * - ``clk``
     - 1.125 GHz (888.889 ps)
     - 100 MHz (10 ns)
     - Core clock of the NIC port.
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - 100 MHz (10 ns)
     - Asynchronous to ``clk``. Every crossing is synchronized inside.

The specification limits the core skew and the clock transition inside the block to 80 ps each, and the registers at
the ports are clocked close to the mean clock arrival. Run r16, A0 of the current RTL, from which the A0 views are
written, meets all three with extracted wires: 65.5 ps of core skew and 63.1 ps at the worst tree pin at SS, and its
274 port registers within 20.1 ps of the mean arrival. Run r12j, which a few figures below name, is a layout of the
RTL before the mends of commit 9cc0a41.

Clock latency
-------------

The Liberty views carry the clock latency from each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``,
the earliest and the latest clock sink. ``write_timing_model`` leaves out every ``set_timing_derate``, so these
figures and every arc of the views are nominal at their corner, and your own timing must add the OCV and the SRAM
derate that the block's sign-off uses. The table gives the rising edge of run
r16, with extracted parasitics in the functional mode, as ``make views VIEWS_REVISION=a0 VIEWS_FLOW=<r16's
build/flow>`` wrote it into ``build/views/a0``. The mean
is taken over the registers' clock pins alone, midway between early and late, and it is the point from which the
port budgets count.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean at the registers (ps)
   * - ``clk``
     - SS
     - 266.2
     - 342.5
     - 295.2
   * - ``clk``
     - TT
     - 206.7
     - 262.8
     - 228.9
   * - ``clk``
     - FF
     - 175.3
     - 220.3
     - 193.7
   * - ``ring_clk``
     - SS
     - 74.2
     - 105.6
     - 93.1
   * - ``ring_clk``
     - TT
     - 56.5
     - 80.0
     - 70.5
   * - ``ring_clk``
     - FF
     - 46.7
     - 65.4
     - 57.6

The Liberty views are written with no driving cell on any input, ``clk`` and ``ring_clk`` included, so the latency
counts from an ideal edge at the pin, and the delay and transition of your own clock driver come on top. With the sign-off constraints' BUFx2 on
``clk``, the mean at SS was 28.6 ps later on run r07; it was not measured again on later runs. Balance your tree so
that your registers' clock edge meets the block's mean
register arrival, so that the port budgets keep their meaning at the top.

``tick`` is a ``clk``-synchronous data input, not a clock. Drive it from the NIC's timebase, usually as a pulse one
``clk`` cycle wide. Ticks may come in any pattern, as the Timebase section of the interface specification describes.
The NACK timeout in time is ``NACK_TIMEOUT`` times the tick period. With a 1 us tick, for example, the reset value
of 16 gives 16 us, longer than the 10 us round trip.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are asynchronous and active low, and each passes a
two-flop synchronizer inside, so you can drive them from any domain. Hold each one low for at least 8 cycles of the
slower clock (40 ns at the rated frequencies) with both clocks running. The flip-flops have synchronous resets, so a
reset takes effect only while the clocks run.

At power-up, use this sequence:

1. Start ``clk`` and ``ring_clk`` with both resets low.
2. Keep both resets low for at least 8 cycles of the slower clock after both clocks run, then release them in
   either order.
3. Write ``CTRL``, ``NACK_TIMEOUT`` and ``INIT_PSN`` over the ring as needed. Writes are kept even while the core is
   still in reset, and the core picks them up before it takes its first descriptor.
4. Wait for ``desc_ready`` before you count on the block taking descriptors. At the rated frequencies it rises about
   130 ``clk`` cycles after ``rst_n`` rises.
5. Before you read a counter or write ``INIT_SOURCE``, wait until ``STATUS[0]`` reads 0. Earlier requests for those
   registers complete with ERROR.

You can reset either domain alone at any time. A core reset loses every descriptor inside the block without a record,
and keeps the configuration. A ring reset returns the configuration to its reset values. The core goes on with the
descriptors it holds, but ``desc_ready`` stays low until the ring reset has ended and the configuration has crossed.

Port timing
===========

Each port budget is the part of the path that lies outside the block, as an input or output delay counted from the
mean clock arrival at the block's registers. Your logic must launch inputs so that they arrive within the budget, and
capture outputs with no more than the budget left for your side. The least delay is 0 ps on every port, so a hold
check at the port counts from the same mean arrival. The interface specification lists the budget of each port, and
the functional mode's budgets are these.

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 13 13

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - Descriptors
     - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``clk``
     - 355 ps
     - 355 ps
   * - Delivery records
     - ``dlv_ready`` in, ``dlv_valid``, ``dlv_data`` out
     - ``clk``
     - 445 ps
     - 445 ps
   * - Resend requests
     - ``rsd_ready`` in, ``rsd_valid``, ``rsd_data`` out
     - ``clk``
     - 480 ps
     - 480 ps
   * - Timebase
     - ``tick`` in
     - ``clk``
     - 400 ps
     -
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready`` in, ``ring_in_ready``, ``ring_out_valid``,
       ``ring_out_data`` out
     - ``ring_clk``
     - 2.25 ns
     - 2.25 ns
   * - Scan, chains 0 to 7
     - ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - ``clk``
     - 355.6 ps
     - 355.6 ps
   * - Scan, chain 8
     - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns

The resets have no budget. Each is bounded to one ``clk`` period (888.9 ps) from the pin to its synchronizers, with
no hold check. In the shift mode every port has a budget of 4.0 ns against its clock, and both resets are held high.

The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and a 5 fF load on each output. Drive each input
with at least that strength, and place the receiving buffer or register close to each output pin, so that the load
stays within 5 fF. Every port has its own buffer inside the block. ``dlv_data[63]`` and ``rsd_data[63:33]`` are tied
to 0 inside the block, so you may leave them unconnected.

The Liberty views are written with no driving cell on any input, so each input's setup and hold arcs start at the
pin, and your own timing adds your driver's delay into it once. On run r07 at SS, leaving the BUFx2 out raised the
inputs' hold arcs by 4 to 9 ps and lowered their setup arcs by 5 to 10 ps (``desc_valid``, ``desc_data[5]``,
``tick``, ``ring_in_valid``).

Sign-off times the block at SS, 0.63 V, 100 C, and hold also at FF, with 5% OCV on cells and nets and 10% on the
SRAMs. SRAM timing comes from a typical-only model, so every figure that depends on it is an estimate.

Placement
=========

Pins
----

The block has 387 signal pins, all on the die edge, and the supply pins described under `Power`_. The pins of each
edge are spread evenly over the span in the table, on the layer's tracks. Coordinates are in um from the die's
lower-left corner, on a die of 279.504 x 155.520 um.

.. list-table::
   :header-rows: 1
   :widths: 10 8 9 17 56

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Order
   * - West
     - 133
     - M4
     - y 52.2 to 103.6
     - From south to north: ``desc_data[0]`` to ``desc_data[63]``, ``tick``, ``rst_n``, ``clk``, ``desc_data[64]``
       to ``desc_data[127]``, ``desc_ready``, ``desc_valid``.
   * - East
     - 66
     - M4
     - y 52.4 to 103.4
     - From south to north: ``dlv_data[63]`` to ``dlv_data[0]``, ``dlv_ready``, ``dlv_valid``.
   * - North
     - 168
     - M5
     - x 228.3 to 277.2
     - From west to east: ``rsd_valid``, ``rsd_ready``, ``rsd_data[0]`` to ``rsd_data[63]``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[0]`` to ``ring_in_data[47]``,
       ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[0]`` to ``ring_out_data[47]``.
   * - South
     - 20
     - M5
     - x 137.6 to 154.7
     - From west to east: ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to
       ``scan_out[8]``.

The pin order file, ``doc/pin_order.txt``, lists every signal pin by edge in this order, with its layer and the
centre of its shape. It is generated from the routed database by ``make pin_order``, and ``make views`` stops when a
database's pins differ from it. Place the block so that the receive parser sits to its west, the delivery consumer to
its east, and the transmit scheduler and the register ring to its north. The LEF abstract gives every pin's shape,
and the pin order does not change between A0 and B0.

Process and voltage monitor keep-out
------------------------------------

The block leaves a 24 x 24 um site free for the die's process and voltage monitor, at core coordinates x 155 to 179,
y 12 to 36 (die coordinates x 157.16 to 181.16, y 14.16 to 38.16), in its south half. Inside that site the block
has no cells, no macros and no shapes at all below M5, supply rails included. The block's own M5 to M7 signal wires
and straps and its M8 and M9 power mesh may cross it.

You place the monitor there, together with its wiring on M1 to M4. The monitor sits on a fixed grid of the die, so
place the block such that the keep-out lands on a monitor site. The LEF abstract covers M1 to M4 over the whole
block except the site. It covers M5 to M7 too, except a corridor as wide as the site that runs straight from the
block's south edge, the nearest one, to the site and across it (die coordinates x 157.16 to 181.16, y 0 to 38.16).
Reach the monitor on M5 to M7 through that corridor, between the block's own wires and straps, which the abstract
gives there as they are. Route nothing else across the block, because its long bank buses close with only a few
picoseconds to spare and a wire beside them would take those.

Power
=====

The grid uses M1 and M2 rails, straps on M5 to M7 and meshes on M8 and M9. The M9 straps are the block's supply
pins, and M8 and M9 carry nothing but power. Connect your grid to every M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Pin
     - Layer
     - Shapes
   * - ``VDD``
     - M9
     - 13 vertical straps, 1.6 um wide and 21.6 um apart, from x 8.56 to x 267.76 (left edges), each from y 2.151 to
       y 153.369.
   * - ``VSS``
     - M9
     - 13 vertical straps, 1.6 um wide and 21.6 um apart, from x 5.36 to x 264.56 (left edges), each from y 2.151 to
       y 153.369.

Every cell and macro connects to ``VDD`` and ``VSS`` by global connection. The netlist with supply pins shows each
connection.

The block's static IR drop is held to 2% of the supply on each rail, measured from its M9 pins. Sign-off feeds each
rail at all 13 of its M9 straps at once, over their whole length, as ideal sources. Run r16's sign-off then showed 1.69% on
``VDD`` and 1.70% on ``VSS`` (11.8 and 11.9 mV, both at the wheel macro) at TT, the corner of the power analysis. That 2% is the block's
share. The drop in your grid up to the straps, and along them wherever you feed them at a few points only, adds to
it, so budget the chip's grid for the rest. The analysis assumes 2.0 mW for each 64 x 256 macro and 1.0 mW for
each other macro, 19 mW in all, on top of the logic's power from the workload. The measured power and drop are
recorded in runs/.

Register ring
=============

Both copies of the NIC sit on one register ring. Connect ``ring_out`` of each node to ``ring_in`` of the next, with
the ring master closing the loop. The two blocks need no strap pins, because a node executes a request only when its
hop count is 0 and lowers the count of every other request it forwards. Responses pass every node unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ring order
     - Hop count of a request
   * - Master, then port 0's block, then port 1's block
     - 0 for port 0, 1 for port 1
   * - Other nodes ahead of the blocks
     - Add one for each of them

Each copy has its own ``ring_clk`` and ``ring_rst_n`` inputs. Drive both copies from the same ring clock. A
node holds one frame at a time, and it holds an ``INIT_SOURCE`` write or a counter read until its core answers, so
the whole ring waits behind such a frame for several cycles. An ``INIT_SOURCE`` write also waits while parked
descriptors of the source it names are being returned, and the descriptors of that source wait behind the init.

Scan
====

The block has full scan with nine chains. Chains 0 to 7 run on ``clk`` and chain 8 on ``ring_clk``, so no chain
crosses between the clocks. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The SRAM macros are outside the
chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.125 GHz, ``ring_clk`` 200 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins act directly, and the clock gates
are held open during shift. Hold ``rst_n`` and ``ring_rst_n`` high for the whole shift. The shift constraints assume
it and do not time the reset pins. The scan ports have budgets of 40% of their clock's period in both modes, 4.0 ns
in shift. The chain lengths come from scan insertion and are recorded in runs/. Only the functional and shift modes
are timed, and the Liberty views model the functional mode alone.

Hand-off views
==============

Both revisions are delivered, each with its own sign-off. ``make views`` with neither ``VIEWS_REVISION`` nor
``VIEWS_FLOW`` builds A0's database and GDS (``make gds``) and its views into build/views/a0, then B0's change
(``make eco``) and its views into build/views/b0. With ``VIEWS_REVISION`` or ``VIEWS_FLOW`` it writes one revision's
views from its routed database and GDS into a folder of their own, build/views/a0 for A0 from build/flow, and
build/views/b0 for B0 with ``VIEWS_REVISION=b0``, from build/eco. The mode constraints that the views are written
from are those of constraints/ for A0 and of eco/ for B0. ``VIEWS_FLOW``, ``VIEWS_OUT`` and ``VIEWS_SDC_DIR`` name
other folders. In that form the target never runs the flow, and it stops at once when the routed database or the GDS
is missing. It redoes a view
only when its inputs or its script change. A whole set took 11 minutes with two threads on run r07, 26 minutes on r12c beside two
routing runs, 16 minutes with four threads on r12j beside one, and 4 minutes with four threads on r16 beside one.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - File
     - Contents
   * - GDS
     - ``fretwork_roe.gds``
     - The flow's final layout, copied. The SRAM cells in it are empty, because the kit has no layout for them.
   * - LEF
     - ``fretwork_roe.lef``
     - Abstract by ``write_abstract_lef``, with 389 pins (the 387 signal pins, ``VDD`` and ``VSS``). M1 to M4 are
       covered except the keep-out site, and M5 to M7 except a corridor from the south edge across the site, where
       the block's own shapes are given. M8, M9 and the implant layers carry the block's own shapes. The recipe
       stops unless the pins match the ports, the site is free below M5, M5 to M7 are covered outside the corridor
       and open in it, and the size is the die's.
   * - Pin order
     - ``fretwork_roe.pins``
     - Every signal pin by edge, with its layer and centre, equal to ``doc/pin_order.txt``.
   * - Liberty
     - ``fretwork_roe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode by ``write_timing_model``, each corner in an OpenROAD session of its
       own with only that corner's Liberty loaded, with extracted parasitics, no driving cell on any input and no
       derate, which the command does not carry into the model.
   * - Netlist
     - ``fretwork_roe.v``, ``fretwork_roe_pg.v``
     - Final Verilog netlist with scan and the SRAM macros as instances. The first leaves out the fillers, decaps
       and taps. The second has every cell and the supply pins.
   * - SPEF
     - ``fretwork_roe_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the final layout, extracted with the platform's rules. The platform has one set of rules for
       every corner, so the three files are one extraction.
   * - SDC
     - ``fretwork_roe_func.sdc``, ``fretwork_roe_shift.sdc``
     - Constraints of each mode as the views' timing held them at SS, written by ``write_sdc``. The port delays
       name the register nearest the mean clock arrival as their reference pin. They equal the sign-off
       constraints except that the clock ports have no driving cell.
   * - DEF
     - ``fretwork_roe.def``
     - Final placement and routing.

The Liberty views rest on the SRAMs' typical-only model, like every timing figure of the block, so they are
estimates at SS and FF. Run r16 passed A0's sign-off (``SIGNOFF PASS``, 28 checks) with the current RTL: setup
+3.2 ps at SS, hold +2.3 ps at FF, no data pin over 150 ps. In the views' own sessions its worst setup slack was
+3.2 ps at SS and its worst hold slack +2.3 ps at FF, inside the block; their abstract and pin-order checks pass.

B0 revision
===========

B0 takes up the hold and slew correlation from the sister NIC's silicon, by adding and resizing cells on A0's
routed database. Its limits differ from A0's in two places.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Data transition
     - 150 ps
     - 100 ps

Setup uncertainty (27 ps), clock transition (80 ps), port budgets and setup WNS of at least 0 stay as for A0. The
logic, macros, pins, keep-out and clock tree are frozen, at most 3% of the instances may move, and B0's netlist must
be proved equivalent to A0's.

B0 therefore keeps A0's pins, pin order, outline and keep-out, and fits the same place in your floorplan. Every view
of B0 is written again, by the same recipe, from B0's routed database. Swap the whole set when you move to B0, and
keep the chip's constraints as they are. B0's SDC views carry its hold uncertainty and data transition, and its
Liberty views are written from those constraints.

B0's views were written from its change of run r16 (``make views VIEWS_REVISION=b0 VIEWS_FLOW=<r16's
build/eco_r16>``, into ``build/views/b0``); their abstract, pin order and timing sessions pass as A0's do. B0 is signed
off on that change (``SIGNOFF PASS``, 29 checks): setup +2.2 ps at SS, hold +8.0 ps at FF with 10 ps uncertainty, no
pin over 100 ps at any corner. In the views' Liberty sessions, which drive no input, the worst setup slack was +8.2 ps
at SS and the worst hold slack +7.6 ps at FF; in the SDC session, with the sign-off constraints' driving cells, the
worst setup slack was +5.6 ps at SS, on the path from ``desc_valid`` into the intake's head gate.

B0's clock latency differs from A0's by about 1 ps, although its tree is A0's: its new signal wires beside the held
trunk add load to the trunk's nets. Take the latency of the views that you use.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean at the registers (ps)
   * - ``clk``
     - SS
     - 266.9
     - 344.8
     - 296.4
   * - ``clk``
     - TT
     - 207.4
     - 264.6
     - 229.9
   * - ``clk``
     - FF
     - 176.0
     - 221.9
     - 194.6
   * - ``ring_clk``
     - SS
     - 74.2
     - 106.1
     - 93.1
   * - ``ring_clk``
     - TT
     - 56.4
     - 80.4
     - 70.5
   * - ``ring_clk``
     - FF
     - 46.6
     - 65.7
     - 57.7

The port budgets count from each revision's own mean, and B0's sign-off checks its port registers against it
(``clocks``). Moving from A0 to B0 at the top moves the block's mean clock edge 1.2 ps later at SS, 1.0 ps at TT and
0.9 ps at FF on run r16, well inside the port budgets; rebalance your tree to B0's mean if your margins are closer.
