====================================
Fretwork-ROE interface specification
====================================

Fretwork-ROE takes packet descriptors on its west edge and returns one delivery record for each of them on its east
edge. Resend requests for open holes leave on the north edge, where the register ring also enters and leaves. The
descriptor, record, resend and timebase ports run on ``clk``, and the ring runs on ``ring_clk``, which is
asynchronous to it.

This document gives everything that can be seen at the ports and registers. You can write a testbench or a driver
from it alone. The block is built with a window width W of 192 packets. W is the RTL parameter ``WINDOW``, and a
build may set it anywhere from 96 to 192.

Ports
=====

Every transfer happens on a rising edge of the port's clock. The edge column names the die edge of the pin. A budget
is the most that the outside path may use, as an input or output delay from the mean clock arrival at the block's
registers. The least is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 16 9 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - 888.889 ps
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - active low, synchronized inside
   * - ``tick``
     - in
     - 1
     - ``clk``
     - west
     - 400 ps
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - west
     - 355 ps
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - west
     - 355 ps
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - west
     - 355 ps
   * - ``dlv_valid``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``dlv_ready``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``dlv_data``
     - out
     - 64
     - ``clk``
     - east
     - 445 ps
   * - ``rsd_valid``
     - out
     - 1
     - ``clk``
     - north
     - 480 ps
   * - ``rsd_ready``
     - in
     - 1
     - ``clk``
     - north
     - 480 ps
   * - ``rsd_data``
     - out
     - 64
     - ``clk``
     - north
     - 480 ps
   * - ``ring_clk``
     - in
     - 1
     - 5.0 ns
     - north
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - 2.25 ns
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - north
     - 2.25 ns
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - north
     - 2.25 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - 2.25 ns
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - north
     - 2.25 ns
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - north
     - 2.25 ns
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - 40% of the shift period
   * - ``test_mode``
     - in
     - 1
     - static in each mode
     - south
     - 40% of the shift period
   * - ``scan_in``
     - in
     - 9
     - bit i on chain i's clock
     - south
     - 40% of the period
   * - ``scan_out``
     - out
     - 9
     - bit i on chain i's clock
     - south
     - 40% of the period

The module header lists the ports in exactly this order. The table gives the rated periods of ``clk`` and
``ring_clk`` (1.125 GHz and 200 MHz). Either clock may run at or below its rated frequency, in any ratio to the
other. In the shift mode both clocks run at 10 ns, and every port has a budget of 4.0 ns. Every input is timed with
a ``BUFx2_ASAP7_75t_L`` driver and every output with a 5 fF load. Every output comes from a flip-flop, except for
three that are constant. ``dlv_data[63]`` and ``rsd_data[63:33]`` are tied to 0, and ``scan_out`` is tied to 0 in
the RTL and joins the chains at scan insertion. Chains 0 to 7 run on ``clk`` and chain 8 on ``ring_clk``.

Transfers
=========

A transfer happens on a rising edge at which both valid and ready are high. The block samples an input only at a
transfer, so a sender may drop valid or change data between transfers. On its own outputs the block holds valid and
data unchanged from the cycle valid rises until the transfer. The block's ready outputs do not depend on the valid
inputs within the cycle.

No port accepts a transfer (its ready is low) while the logic behind it is in reset or initializing, and the block
raises no valid while it is in reset. A reset reaches the ports a few edges after its pin falls, and `Resets`_ gives
what a transfer in those edges does.

Descriptor format
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``desc_data`` bits
     - Field
     - Use
   * - [8:0]
     - source
     - One of 512 sources.
   * - [32:9]
     - PSN
     - Packet sequence number, modulo 2^24.
   * - [40:33]
     - opcode
     - Copied into the record.
   * - [60:41]
     - handle
     - Payload handle, copied into the record.
   * - [127:61]
     - parser fields
     - Not read.

Delivery record format
======================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``dlv_data`` bits
     - Field
     - Value
   * - [8:0]
     - source
     - From the descriptor.
   * - [28:9]
     - handle
     - From the descriptor.
   * - [36:29]
     - opcode
     - From the descriptor.
   * - [60:37]
     - PSN
     - For accepted and duplicate records, the delivered-through PSN, which is (the source's base after this
       descriptor - 1) mod 2^24. For dropped records, the descriptor's own PSN.
   * - [62:61]
     - status
     - 0 accepted, 1 duplicate, 2 dropped. The block never sends 3.
   * - [63]
     -
     - 0

Resend request format
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``rsd_data`` bits
     - Field
     - Value
   * - [8:0]
     - source
     - The source with the open hole.
   * - [32:9]
     - PSN
     - The first missing PSN, which is the source's base at the check.
   * - [63:33]
     -
     - 0

Classification
==============

For each source the block keeps a base B, which is the lowest PSN not yet received, and a bitmap of the W PSNs from
B. A descriptor with PSN P has distance d = (P - B) mod 2^24, and the block sorts it as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Outcome
   * - d >= 2^23
     - Duplicate.
   * - d < W and its bit is set
     - Duplicate.
   * - d < W and its bit is clear
     - Accepted. The bit is set, and B advances over every consecutive received PSN.
   * - W <= d < 2^23
     - Beyond. Parked without a record if ``CTRL.park_en`` is set and a park entry is free, otherwise dropped.

A parked descriptor re-enters once B has come within W of it or, when the detached-chain queue was full at that
commit, at the next commit of its source that finds room, and it gets its record then. The record is accepted, or
duplicate if another copy was received in the meantime. The parked descriptors of a source come back one every two
cycles, and each one that is still beyond the window when its chain is walked costs three cycles and stays parked,
so the records of a long chain follow each other at that pace.

Each descriptor uses the set of enables in ``CTRL`` that is in force when it first issues. That can be long after
its transfer, when it waits behind an init or a recirculated descriptor. A new descriptor that issues while
``CTRL.receive_en`` is clear is returned as a dropped record without touching its source's window. It still takes an
issue slot and a context read, so the rate is the same as for classified traffic. Parked and recirculating
descriptors complete normally. While ``CTRL.park_en`` is clear, beyond descriptors are dropped, and descriptors parked
earlier stay parked and re-enter as usual.

After a core reset every source has B = 0, an empty bitmap, no timer and no parked descriptor, so the first record of
a source can carry 0xFFFFFF. The table below runs one source at W = 192 from there.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - PSN in
     - Status
     - PSN field
     - Base after
   * - 0
     - accepted
     - 0x000000
     - 1
   * - 2
     - accepted
     - 0x000000
     - 1 (hole at 1)
   * - 1
     - accepted
     - 0x000002
     - 3
   * - 1
     - duplicate
     - 0x000002
     - 3
   * - 200
     - none yet
     -
     - 3 (parked, d = 197)
   * - 0xFFFFF0
     - duplicate
     - 0x000002
     - 3 (d >= 2^23)

Records
=======

Every descriptor taken on the ``desc`` port produces exactly one record. The only exception is a descriptor that is
still inside the block when a core reset starts, which produces none. ``DUP_COUNT`` counts duplicate records and
``DROP_COUNT`` counts dropped records.

Records of one source leave in the order in which the block commits them. For a source whose descriptors arrive
with consecutive PSNs, this is the order in which they were taken. Two kinds of descriptor can commit after
descriptors of their source taken later, so that their records come later too. One is a descriptor that was beyond on
arrival and parked. The other is a descriptor that arrived close behind a descriptor of its source that closed a
hole, and that is recirculated because it was beyond the window before that advance. The order of records of
different sources is free.

Because the base never moves back, the PSN field of the accepted and duplicate records of one source never moves
back in record order (compared modulo 2^24 over half the range), except across a source init of that source. A PSN
of one source is accepted at most once in each turn of the 24-bit PSN space between two inits or resets.

Resend requests
===============

A source is armed when a commit leaves a hole and the source is not armed already. A hole is a set bit above the
base, or a chain of parked descriptors attached to the source. Arming places one entry for the source in the timer
wheel, in the first slot with room that lies at least ``NACK_TIMEOUT`` ticks ahead (see `Timebase`_). The source
then stays armed, with that one entry, until the entry comes due. A timer check then looks at the source's
window at its own commit. It judges progress by comparing the low 8 bits of the base with those at arming, and the
base counts as missing when the bitmap holds a set bit or when every descriptor of the attached chain is still
beyond the window.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - At the check
     - Request
     - Timer
   * - First check of an entry placed before an init of the source
     - none
     - armed again if a hole is open, else disarmed
   * - Hole open, no progress, base missing
     - one, for the base
     - armed again
   * - Hole open, no progress, base not missing
     - none
     - armed again
   * - Hole open, progress
     - none
     - armed again
   * - No hole
     - none
     - disarmed

The third row covers a chain whose lowest PSN has entered the window but could not be returned yet, because the
detached-chain queue was full (see `Where requests meet`_). Such a chain proves nothing about the base, because it
may hold only copies of PSNs that are already received. The check therefore asks for nothing and, like every later
commit of the source, tries the return again. If the base is in fact missing, a later check asks for it.

While ``CTRL.nack_en`` is clear the checks still run and arm or disarm, but send no request. Requests wait in a FIFO
for ``rsd_ready``, and the wheel issues a check only when the FIFO has room, so backpressure delays requests but never
loses them. You can rely on these properties:

* A request carries the source's base at its check. That PSN has not been received, and the source holds a received
  PSN above it, either as a set bit or parked at least W beyond it.
* Two requests of one source enter the resend FIFO at least ``NACK_TIMEOUT`` ticks apart, counting the smaller
  value of ``NACK_TIMEOUT`` in force between them. At the port this holds while ``rsd_ready`` stays high, because
  requests held back by ``rsd_ready`` leave together when it rises.
* A source has at most one request per visit of its slot.
* A request for PSN B comes at least ``NACK_TIMEOUT`` ticks after B became the source's base. Ticks are counted
  after the transfer of the descriptor whose record moved the base to B, after the ``INIT_SOURCE`` request was
  taken on ``ring_in`` for B = ``INIT_PSN``, or after ``rst_n`` rose for B = 0. A base that advanced by a multiple of
  256 since the source was armed is the one exception. Progress is judged on the low 8 bits, so such a request
  comes up to a timeout early.
* Once no more descriptors are offered, a source whose base stays missing gets a request within 512 ticks, provided
  ``CTRL.nack_en`` is set, ``rsd_ready`` is high and ticks are at least 16 cycles apart.
* No timer check of a source's old window commits after its init. A request of the old window that still waits for
  ``rsd_ready`` can leave after the ``WRITE_OK`` of the init, and none is queued after it.

Timebase
========

Ticks may come in any pattern. Every ``clk`` cycle with ``tick`` high counts one tick, so a level held high counts a
tick every cycle. The wheel advances its slot pointer by one slot for each counted tick, which
takes one cycle for an empty slot and a few cycles for a slot with entries. Ticks that come faster are kept as a
backlog of up to 125, which the wheel works off as fast as it can, and a tick that arrives while 125 are pending is
lost. The wheel places each entry far enough ahead to count the backlog and the ticks still on their way to it, so a
backlog or a lost tick makes requests late but never early. Only the 512-tick bound in `Resend requests`_ needs the
ticks at least 16 cycles apart.

Ticks while the core is in reset or sweeping are ignored. The timeout in time is ``NACK_TIMEOUT`` times the tick
period. A change of ``NACK_TIMEOUT`` applies to the entries that the wheel places from one cycle after the core holds
the new value, and entries already in the wheel keep their slots.

Register ring
=============

Frames
------

A ring frame is 48 bits wide, on ``ring_in_data`` and ``ring_out_data`` alike.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [47:44]
     - command
     - Bit 3 set marks a response.
   * - [43:40]
     - hop count
     - Nodes still to pass before the request is executed.
   * - [39:32]
     - address
     - Register address. A response repeats the request's address.
   * - [31:0]
     - data
     - Write data, read data, or 0.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Command
     - Meaning
   * - 0x1
     - READ
     - Request. Data is ignored.
   * - 0x2
     - WRITE
     - Request. Data is written.
   * - 0x9
     - READ_OK
     - Response. Data is the register value.
   * - 0xA
     - WRITE_OK
     - Response. Data repeats the request's data as written, including ignored bits.
   * - 0xB
     - ERROR
     - Response. Data is 0.

Hop count
---------

A node executes a request whose hop count is 0 and sends its response on ``ring_out`` with hop count 0. It forwards a
request whose hop count is above 0 with the count lowered by 1 and every other field unchanged. It forwards a response
unchanged, whatever its hop count. It also forwards every other command code (0x0, 0x3 to 0x8 and 0xC to 0xF)
unchanged, which is not an error.

With several nodes on one ring, you address the k-th node after the ring master with hop count k - 1. Responses pass
the remaining nodes unchanged back to the master.

Flow control
------------

A node holds one frame at a time. ``ring_in_ready`` is high exactly when the node holds no frame. The node puts the
response, or the forwarded frame, on ``ring_out`` and holds it there until ``ring_out_ready`` is high, and only then
takes the next frame. A write to ``INIT_SOURCE`` and a read of a ``_LO`` counter wait for the core, so the node holds
them for several cycles of both clocks. An ``INIT_SOURCE`` write can wait longer, while descriptors of its source in
the block are still being handled, a returning chain included (see `Source init`_).

Errors
------

A request executed by the node completes with ERROR, and has no other effect, in these cases:

* The address is not one of 0x00 to 0x08.
* It is a WRITE to a read-only register (``DROP_COUNT_LO``, ``DROP_COUNT_HI``, ``DUP_COUNT_LO``, ``DUP_COUNT_HI``,
  ``STATUS``).
* It reads or writes a core register (``DROP_COUNT_LO``, ``DROP_COUNT_HI``, ``DUP_COUNT_LO``, ``DUP_COUNT_HI``,
  ``INIT_SOURCE``) while the core is in reset or initializing (``STATUS[0]`` = 1), or a core reset starts while the
  request waits for the core.

The node sees a core reset up to three rising ``ring_clk`` edges after ``rst_n`` falls. A core register request that
it executes in those edges can still complete normally. A counter read then returns a snapshot from before the reset,
and an ``INIT_SOURCE`` write that gets its ``WRITE_OK`` is undone by the reset.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 14 40

   * - Address
     - Name
     - Access
     - Reset value
     - Bits
   * - 0x00
     - ``CTRL``
     - RW
     - 0x7
     - [0] receive_en, [1] park_en, [2] nack_en
   * - 0x01
     - ``NACK_TIMEOUT``
     - RW
     - 16
     - [6:0] ticks, 1 to 127
   * - 0x02
     - ``DROP_COUNT_LO``
     - RO, core
     - 0
     - [31:0] of the drop count, from a new snapshot
   * - 0x03
     - ``DROP_COUNT_HI``
     - RO, core
     - 0
     - [15:0] = bits [47:32] of the drop count in the last snapshot
   * - 0x04
     - ``DUP_COUNT_LO``
     - RO, core
     - 0
     - [31:0] of the duplicate count, from a new snapshot
   * - 0x05
     - ``DUP_COUNT_HI``
     - RO, core
     - 0
     - [15:0] = bits [47:32] of the duplicate count in the last snapshot
   * - 0x06
     - ``INIT_PSN``
     - RW
     - 0
     - [23:0] base for the next source init
   * - 0x07
     - ``INIT_SOURCE``
     - RW, core
     - 0
     - [8:0] source of the last init started
   * - 0x08
     - ``STATUS``
     - RO
     -
     - [0] core in reset or initializing, [1] configuration transfer pending, [2] init pending

Bits not listed read as 0 and are ignored on writes.

``CTRL`` and ``NACK_TIMEOUT``
   A write updates the ring register and sends ``WRITE_OK`` at once. The node then sends both registers across to the
   core as one set, and ``STATUS[1]`` stays 1 until the core holds it. Every operation in the core, timer checks
   included, uses the three enables of the set in force when it issues, and a descriptor uses the set of its first
   issue (see `Classification`_). A ``NACK_TIMEOUT`` write stores data bits [6:0], and a
   value of 0 is stored as 1, so a read returns 1. When a new timeout starts to apply is given in `Timebase`_.

``DROP_COUNT`` and ``DUP_COUNT``
   The core counts dropped and duplicate records in two 48-bit counters, which wrap to 0 and are cleared only by a
   core reset. A read of either ``_LO`` register takes a snapshot of both counters and returns the low 32 bits of its
   own. A read of either ``_HI`` register returns bits [47:32] of its counter from the most recent snapshot and takes
   no snapshot. To read a 48-bit value, read ``_LO`` and then ``_HI`` with no other ``_LO`` read between them. The
   ``_HI`` registers read 0 until the first snapshot after either reset. The counters run two ``clk`` edges behind
   the commits that produce the records.

``INIT_PSN`` and ``INIT_SOURCE``
   A write to ``INIT_SOURCE`` starts a source init at the current ``INIT_PSN``. The ``WRITE_OK`` is sent once the
   core has taken the request. See `Source init`_. A read of ``INIT_SOURCE`` returns the source of the last init that
   the node started. A write that is refused with ERROR at once (the core in reset or initializing) leaves it
   unchanged. A write that ends with ERROR because a core reset started while it waited has already stored its
   source.

``STATUS``
   Bit 0 is 1 while the core is in reset or initializing, as seen from ``ring_clk``. Bit 1 is 1 while either reset
   is asserted, and from the end of that reset or from a ``CTRL`` or ``NACK_TIMEOUT`` write until the core holds the
   configuration. During a core reset ``STATUS`` therefore reads 3, and a few ``ring_clk`` cycles after ``rst_n``
   rises it reads 1 while the sweep still runs. Bit 2 is 1 while an ``INIT_SOURCE`` write waits for the core to
   take it. The node finishes that write before it takes another frame, so a ``STATUS`` read returns 0 in bit 2.

Source init
===========

An init sets the source's base to ``INIT_PSN`` with an empty bitmap and no parked descriptor. It keeps the source's
timer, so a source that was armed stays armed with its one wheel entry, and the first check of that entry sends no
request (see `Resend requests`_). Descriptors that were parked for the source come out as dropped records, each with
its own PSN, after the init.

An init never overlaps another operation of its source. The core takes it, and the node then sends the ``WRITE_OK``,
once all of these hold:

* No operation of the source is between issue and commit, which takes four cycles for each operation.
* No descriptor of the source waits to re-enter or to recirculate, and no chain of the source is being returned or
  waits to be returned.
* The detached-chain queue has room for the init's own chain.

While the init waits, new descriptors of the source wait behind it, and so do the descriptors taken after them.
``desc_ready`` can therefore fall while an init waits, for as long as a chain of its source is being returned.

The init therefore falls at one point in the source's record order. Records before that point belong to the old
window. After it come the records of the new window and, mixed in with them, the dropped records of the descriptors
that were parked. Where that point falls relative to a descriptor is as follows:

* A descriptor transferred on ``desc`` after the ``WRITE_OK`` left on ``ring_out`` is classified in the new window.
* A descriptor whose record left on ``dlv`` before the ``INIT_SOURCE`` request was taken on ``ring_in`` was
  classified in the old window.
* For any other descriptor of the source, either side is possible. If it is parked when the init executes, its
  record is dropped.

Resets
======

Both reset inputs are asynchronous and active low, and each is synchronized inside. Hold either reset low for at
least 8 cycles of the slower of the two clocks (40 ns at the rated frequencies) with both clocks running. The two
resets may be asserted and released in any order and overlap in any way.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset, ``rst_n``
     - Ring reset, ``ring_rst_n``
   * - Cleared
     - Pipeline, skid buffer, park buffer, queues, FIFOs, both counters, the counter snapshot, wheel pointer, both
       sides of every crossing. Descriptors inside the block are lost without a record.
     - ``CTRL``, ``NACK_TIMEOUT``, ``INIT_PSN`` and ``INIT_SOURCE`` to their reset values, the counter snapshot, a
       frame that the node holds without having sent its response (none is sent), both sides of every crossing.
   * - Kept
     - Ring registers. The ring node goes on forwarding frames and answering for ring registers.
     - Counters, contexts, parked descriptors, and the configuration that the core uses until the reset values
       arrive. Records and resend requests go on. An ``INIT_SOURCE`` request that the core took before the ring
       reset still completes.
   * - Ports while asserted
     - Transfers may still complete on up to four rising ``clk`` edges after ``rst_n`` falls. After them,
       ``desc_ready``, ``dlv_valid`` and ``rsd_valid`` are low. Core register requests complete with ERROR, except
       as given in `Errors`_.
     - Transfers may still complete on up to four rising ``ring_clk`` edges after ``ring_rst_n`` falls. After them,
       ``ring_in_ready`` and ``ring_out_valid`` are low. A frame taken in those edges may still get its response,
       and a register write that it made does not survive the reset. Within five ``clk`` edges ``desc_ready`` is
       low too, and a descriptor taken on those edges is handled normally under the configuration that the core
       holds.
   * - After release
     - Every context and wheel slot is written clear in 128 cycles, with ``desc_ready`` low. The configuration
       crosses as soon as the reset ends, while the sweep runs, and a write made during the sweep applies as any
       other write does. ``desc_ready`` rises at the end of the sweep once the core holds the configuration. With
       the ring out of reset and both clocks at their rated frequencies, that is within 132 ``clk`` cycles of
       ``rst_n`` rising. ``STATUS[0]`` falls at the end of the sweep.
     - ``ring_in_ready`` rises within four ``ring_clk`` edges. The configuration, now at its reset values, is sent
       across, and ``desc_ready`` rises once the core holds it. With the core out of reset and its sweep ended,
       that is within four ``ring_clk`` cycles and five ``clk`` cycles of ``ring_rst_n`` rising.

The configuration that the core uses after either reset is the one in the ring registers, including any value
written while the core was in reset. A ring reset therefore stops the intake for its whole length and the transfer
after it, while the core goes on with the descriptors it holds.

A descriptor offered in the first cycle after ``rst_n`` rises waits until ``desc_ready`` rises. A frame offered in
the first cycle after ``ring_rst_n`` rises waits until ``ring_in_ready`` rises. A request for a core register
executed before ``STATUS[0]`` falls completes with ERROR.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or resource. Where it says the order is free,
the testbench must accept every order that the table allows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Descriptors of one source with consecutive PSNs in consecutive cycles
     - Each is classified against the window left by the one before. Records leave in the order the descriptors were
       taken, and the block still takes one descriptor a cycle.
   * - The same PSN twice, inside the window
     - One is accepted and the other is a duplicate, however close they are. Unless the first is recirculated (see
       `Records`_), the first is the accepted one.
   * - The same PSN twice, both beyond
     - Both are parked. When they re-enter, one is accepted and the other is a duplicate. Which copy is accepted is
       free.
   * - Two beyond descriptors of one source in consecutive cycles
     - Both are parked, and neither entry is lost.
   * - A new descriptor and a re-entering (parked or recirculated) descriptor of the same source
     - Recirculated descriptors issue ahead of parked ones that re-enter, and both ahead of new arrivals, but whether
       a given new descriptor commits before or after a given re-entry is free. Each is classified against the window
       at its own commit, and records leave in commit order.
   * - A recirculated descriptor and new descriptors of its source
     - The recirculated descriptor issues again once no operation of its source is in the three stages after issue.
       Until then the new descriptors stop at the first one of that source, and so do the re-entering parked
       descriptors. ``desc_ready`` can drop for a few cycles.
   * - Descriptors of different sources in one bank
     - No effect on any record. When every descriptor hits one bank with a source that is not already in the block,
       the rate falls to one descriptor per two cycles.
   * - Records of different sources
     - Order free.
   * - Records and resend requests
     - Separate ports. Their relative order is free.
   * - Park entry allocation and free in the same cycle
     - Call a parked descriptor held until its record leaves. A beyond descriptor with ``CTRL.park_en`` set is parked
       if fewer than 512 descriptors are held when it is taken, counting those taken before it that park. With 512
       held, it may be parked or dropped.
   * - A beyond descriptor while the source's chain is being walked
     - It is parked. The walked entries that stay beyond join it, and no entry is lost.
   * - Chains of two sources due to re-enter at once
     - The second chain waits in the detached-chain queue until the walk of the first, and the return of its
       remainder, are done.
   * - Wheel insert and due check on one slot, or an arming in the same cycle as a tick
     - No entry is lost. A tick in the arming cycle does not count towards that source's timeout, so the request
       bounds above hold.
   * - A tick before the checks of the previous due slot are finished
     - The tick joins the backlog, and the wheel advances once those checks have issued. A check that cannot issue
       for want of room in the wheel's insert queue is taken up again a lap (128 ticks) later. No entry is skipped.
   * - Arming of many sources in a burst
     - No arming is lost. The wheel places up to one entry a cycle, and pauses for a few cycles whenever the slot
       being filled changes. While inserts wait for the wheel, classified descriptors can issue at less than one a
       cycle, so ``desc_ready`` can fall.
   * - A timer check and a descriptor of the same source
     - Order free. The check judges the window at its own commit.
   * - A ring write to ``CTRL`` or ``NACK_TIMEOUT`` while the core uses the configuration
     - The core changes to the new set in one cycle. The interval in which it can change starts in the cycle in
       which the ``WRITE_OK`` is first offered on ``ring_out``, because the core can switch while ``ring_out_ready``
       still holds the response back, and it ends when ``STATUS[1]`` reads 0. A descriptor that first issues in that
       interval uses the enables of either the old or the new set, and which one is free. A new timeout applies as
       given in `Timebase`_.
   * - Two configuration writes in quick succession
     - The core may skip the set between them, and it always ends with the last values written.
   * - A configuration write during a core reset
     - It completes with ``WRITE_OK``, and the core holds the new value before ``desc_ready`` rises.
   * - ``INIT_SOURCE`` while that source has traffic
     - See `Source init`_. The init waits for the source's operations in the block, new descriptors of the source
       wait behind it, and the order around it is as given there.
   * - Two ``INIT_SOURCE`` writes in succession
     - The node takes the second write only after the ``WRITE_OK`` of the first, so the core takes the inits in the
       order written.
   * - ``INIT_PSN`` written around an ``INIT_SOURCE``
     - The init uses ``INIT_PSN`` as it stands when the ``INIT_SOURCE`` write is executed. The node takes no other
       frame until the ``WRITE_OK``, so ``INIT_PSN`` cannot change under a pending init.
   * - A counter event in the cycle of a snapshot
     - The event is counted in this snapshot or in the next one, never in both and never in neither. A snapshot
       includes every record that left ``dlv`` before its ``_LO`` request was taken on ``ring_in``.
   * - A ``_LO`` read between the ``_LO`` and ``_HI`` reads of a counter
     - The ``_HI`` read returns the high bits of the newer snapshot.
   * - A frame offered while the node holds one
     - It waits, because ``ring_in_ready`` is low.
   * - A core register request while the core is in reset or initializing, or a core reset while it waits
     - ERROR, except in the first edges of a core reset as given in `Errors`_.
   * - A ring reset while the node holds a frame, or in the edges before ``ring_in_ready`` falls
     - A frame that has not had its response when the reset reaches the node is discarded without one. A frame
       taken in the first edges of the reset may still get its response, and a register write that it made does
       not survive the reset. An init that the core had already taken still completes.
   * - ``dlv_ready`` low during traffic
     - Delivery credits run out, the operations that end in a record stop issuing, and ``desc_ready`` falls. No
       record is lost. Inits and timer checks end in no record and still issue, so an init can be taken and
       answered during the stall.
   * - ``rsd_ready`` low during traffic
     - Timer checks wait, and requests are delayed but not lost. Ticks join the backlog meanwhile. Descriptors are
       still taken.
   * - Detached-chain queue full when a chain is due to re-enter
     - The chain stays attached, and every later commit of the source, a timer check included, tries again. Its
       descriptors re-enter at the first of those commits that finds room, so with no tick and no further traffic
       of the source they stay parked. Until then the chain alone does not make a check ask for the base.
   * - Counter at 2^48 - 1
     - The next event wraps it to 0.

Throughput and latency
======================

The testbench's workload sends in-order traffic from all 512 sources in random order with ``dlv_ready`` and
``rsd_ready`` held high. Over at least 10,000 cycles it prints two figures.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE desc_per_kcycle N``
     - Descriptors taken per 1,000 cycles, averaged over the whole measured run and rounded to the nearest integer.
     - at least 1,000
   * - ``FIGURE latency_cycles N``
     - Largest number of cycles from the edge a descriptor is taken to the edge its record is taken.
     - at most 8

A descriptor taken at edge 0 has its record taken at edge 6 when ``dlv_ready`` is high and nothing contends.

The bank of a source is source[2:0]. Banks 0 to 3 (source[2:0] below 4) form the north macro row, and banks 4 to 7
the south row. Besides backpressure and resets, the block takes fewer than one descriptor a cycle in these cases:

* Other operations use issue slots (re-entering parked descriptors, timer checks and inits).
* Every descriptor hits one bank with a new source, which halves the rate (see `Where requests meet`_).
* A run of descriptors falls mostly on one macro row and puts every write-back buffer credit in use. This is a short
  local form of the case above. In the workload it makes ``desc_ready`` fall for single cycles, about once in 20,000
  cycles, and the workload still meets its limit.
* A recirculated descriptor waits, or a burst of arming waits for the wheel (see `Where requests meet`_).
* Few-flow traffic, in which a few sources of one macro row repeat while new sources of that row come between them,
  so that most operations find the context of their source still in the write-back buffer. The north row is the
  slower one.

The testbench's few-flow test offers such traffic every cycle with ``dlv_ready`` high. It comes from up to ten
north-row sources in turn, with PSNs in order or in swapped pairs and a new north-row source in every second, fourth
or eighth slot or in none, or from new north-row sources alone. Over 2,000 cycles after 200 descriptors of warm-up,
the least rate measured on the RTL is 0.666 descriptors a cycle. The limit is 0.53 a cycle, the rate of minimum-size
frames at 400 Gb/s.
