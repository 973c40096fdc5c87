========================
Integrating Fretwork-ROE
========================

Fretwork-ROE is delivered as one flat hard block, ``fretwork_roe``, with 11 SRAM macros inside. The NIC carries two
copies, one per port, which share the register ring. The ports, registers and their behaviour are specified in the
Fretwork-ROE interface specification.

Clocks
======

The block has two clock inputs, and you may drive them from unrelated sources.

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

Inside the block the core skew is at most 80 ps and the clock transition at most 80 ps. The registers at the ports
are clocked close to the mean clock arrival, and the Liberty view gives the insertion delay from each clock pin.
Balance your tree to the block's clock pins with that delay, so that the port budgets keep their meaning at the top.

``tick`` is a ``clk``-synchronous data input, not a clock. Drive it from the NIC's timebase as a pulse one ``clk``
cycle wide. The NACK timeout in time is ``NACK_TIMEOUT`` times the tick period. With a 1 us tick, for example, the
reset value of 16 gives 16 us, longer than the 10 us round trip. Keep the pulses at least 16 cycles apart.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are asynchronous and active low, and each passes a
two-flop synchronizer inside, so you can drive them from any domain. Hold each one low for at least 8 ``ring_clk``
cycles (40 ns) with both clocks running. The flip-flops have synchronous resets, so a reset takes effect only
while the clocks run.

At power-up, use this sequence:

1. Start ``clk`` and ``ring_clk`` with both resets low.
2. Keep both resets low for at least 40 ns after both clocks run, then release them in either order.
3. Write ``CTRL``, ``NACK_TIMEOUT`` and ``INIT_PSN`` over the ring as needed. Writes are kept even while the core is
   still in reset, and the core picks them up before it takes its first descriptor.
4. Wait for ``desc_ready`` before you count on the block taking descriptors. It rises about 130 ``clk`` cycles after
   ``rst_n`` rises, and within 256.
5. Before you read a counter or write ``INIT_SOURCE``, wait until ``STATUS[0]`` reads 0. Earlier requests for those
   registers complete with ERROR.

You can reset either domain alone at any time. A core reset loses every descriptor inside the block without a record,
and keeps the configuration. A ring reset returns the configuration to its reset values. The core goes on with the
descriptors it holds, but ``desc_ready`` stays low until the ring reset has ended and the configuration has crossed.

Port timing
===========

The port budgets are listed with the ports in the interface specification. Each is the part of the path that lies
outside the block, as an input or output delay counted from the mean clock arrival at the block's registers. Your
logic must launch inputs so that they arrive within the budget, and capture outputs with no more than the budget left
for your side.

The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and a 5 fF load on each output. Drive each input
with at least that strength, and place the receiving buffer or register close to each output pin, so that the load
stays within 5 fF. Every port has its own buffer inside the block. ``dlv_data[63]`` and ``rsd_data[63:33]`` are tied
to 0 inside the block, so you may leave them unconnected.

Sign-off times the block at SS, 0.63 V, 100 C, and hold also at FF, with 5% OCV on cells and nets and 10% on the
SRAMs. SRAM timing comes from a typical-only model, so every figure that depends on it is an estimate.

Placement
=========

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Pins
     - Layer
   * - West
     - ``clk``, ``rst_n``, ``tick``, ``desc_valid``, ``desc_ready``, ``desc_data``
     - M4
   * - East
     - ``dlv_valid``, ``dlv_ready``, ``dlv_data``
     - M4
   * - North
     - ``rsd_valid``, ``rsd_ready``, ``rsd_data``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - M5
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5

Place the block so that the receive parser sits to its west, the delivery consumer to its east, and the transmit
scheduler and the register ring to its north. The LEF abstract gives every pin's position and layer, and the pin
order does not change between A0 and B0.

Process and voltage monitor keep-out
------------------------------------

The block leaves a 24 x 24 um site free for the die's process and voltage monitor, at core coordinates x 155 to 179,
y 12 to 36, in its south half. Inside that site the block has no cells, no macros and no shapes at all below M5,
supply rails included. The block's own M5 to M7 signal wires and its M8 and M9 power mesh may cross it.

You place the monitor there, together with its wiring on M1 to M4. The monitor sits on a fixed grid of the die, so
place the block such that the keep-out lands on a monitor site. The LEF abstract shows the site free of obstructions
below M5.

Power
=====

The grid uses M1 and M2 rails, straps on M5 to M7 and meshes on M8 and M9. The M9 straps are the block's supply
pins, VDD and VSS, and M8 and M9 carry nothing but power. Connect your grid to every M9 strap.

The block's static IR drop is held to 2% of the supply on each rail, measured from its M9 pins. That 2% is the block's
share. The drop in your grid up to those pins adds to it, so budget the chip's grid for the rest. The analysis
assumes 2.0 mW for each 64 x 256 macro and 1.0 mW for each other macro, 19 mW in all, on top of the logic's power
from the workload. The measured power and drop are recorded in runs/.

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

Each copy has its own ``ring_clk`` and ``ring_rst_n`` inputs. Drive both copies from the same 200 MHz ring clock. A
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
it and do not time the reset pins. The scan ports have budgets of 40% of the shift period, 4.0 ns. The chain lengths come
from scan insertion and are recorded in runs/. Only the functional and shift modes are timed.

Hand-off views
==============

Both revisions are delivered, each with its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Final layout.
   * - LEF
     - Abstract with pins, obstructions and the keep-out site. Equal for A0 and B0.
   * - Liberty
     - Timing model of the block for each sign-off corner.
   * - Netlist
     - Final Verilog netlist with scan and the SRAM macros as instances.
   * - SPEF
     - Parasitics of the final layout.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes.

``make views`` builds them from a clean checkout into build/views/, with A0 and B0 in their own folders. It runs the
whole flow first, and the B0 views come from the ECO script applied to A0's routed database.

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
be proved equivalent to A0's. B0 therefore fits the same LEF abstract and pin order. Swap the GDS, netlist, SPEF
and Liberty views when you move to B0, and keep the chip's constraints as they are.
