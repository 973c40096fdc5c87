==========================
Fretwork-ROE specification
==========================

Fretwork-ROE is the receive reorder engine of one port of the SmartNIC's reliable datagram transport. It takes
packet descriptors from the receive parser, keeps a sliding receive window for each of 512 sources, and returns
exactly one delivery record for every descriptor. A descriptor that lands beyond its window is parked and re-enters
when the window reaches it. A timer wheel asks the transmit scheduler for a resend when a hole stays open. Payloads
stay in the packet buffer, so the block only sees 20-bit payload handles.

The block is one flat level, ``fretwork_roe``, in ASAP7. It holds about 50,000 standard cells and 11 SRAM macros,
runs its core at 1.125 GHz and accepts one descriptor per cycle. The NIC carries two copies, one per port, on one
register ring.

Ports, record formats, registers, reset behaviour and every ordering rule seen at the ports are given in the
Fretwork-ROE interface specification. This document describes how the block meets them.

Function
========

Each descriptor carries a source (9 bits), a PSN (24 bits), an opcode and a payload handle. For its source the block
keeps a base PSN, which is the lowest PSN not yet received, and a circular bitmap of W bits that covers the window
from the base. The pipeline classifies the descriptor by its distance d = (PSN - base) mod 2^24 from the base:

* d of 2^23 or more, or a set bit, is a duplicate.
* d below W sets the bit. The base then advances over every received PSN that follows it.
* Anything else lies beyond the window. It is parked, or dropped when parking is disabled or the park buffer is full.

Every accepted or duplicate descriptor produces a record with the delivered-through PSN, which is the base after
the operation minus 1. A parked descriptor produces its record only when it re-enters. A source whose window keeps a
hole (a set bit above the base, or a parked descriptor) is armed on the timer wheel. If the base has not moved and is
still missing when its entry comes due, the block sends a resend request for the base and arms the source again.

Software reaches the block over the register ring. It sets the enables and the NACK timeout, reads the duplicate and
drop counters, and re-initializes single sources.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``roe_intake``
     - Two-entry skid buffer at the west edge, so that ``desc_ready`` comes from a register.
   * - ``roe_issue``
     - Picks one operation a cycle, takes its credits, looks its source up in flight and in the write-back buffer,
       and starts a bank read only on a miss.
   * - ``roe_ctx_banks``
     - The eight context banks, the read select in each bank pair's channel, and one write bus for each macro row,
       which starts from the row's write-staging register.
   * - ``roe_read``
     - The RD stage. Picks the newest stored copy of the context, from the commit in WB, the write-back buffer or
       the bank.
   * - ``roe_window``
     - The EX and FZ stages.
   * - ``roe_commit``
     - The WB stage. Writes the context back, emits the record, parks or recirculates, detaches a chain, arms the
       timer, asks for a resend and raises the counter events.
   * - ``roe_wb_buffer``
     - Twelve-entry write-back buffer, coalesced by source, with its drain choice and the record of which entry
       each staging register holds.
   * - ``roe_park``
     - Park macros, free-entry map with one prefetched free entry, detached-chain queue, chain walker, walker
       re-entry queue and recirculation queue.
   * - ``roe_wheel``
     - Wheel macro, slot pointer and tick backlog, occupancy count of every slot in flip-flops, insert queue,
       staging register and the split of a due slot into timer checks.
   * - ``roe_dlv_out``, ``roe_rsd_out``
     - Delivery and resend FIFOs.
   * - ``roe_sweep``
     - Clears every context and wheel slot after a core reset.
   * - ``roe_regs``
     - Core-side counters (48 bits each, built as two 24-bit halves in ``roe_event_counter``), configuration shadow
       and the core side of the ring crossings.
   * - ``roe_ring_node``
     - Frame handling on ``ring_clk``, configuration registers and the ring side of the crossings.
   * - Wrappers
     - ``roe_sram_64x256``, ``roe_sram_256x64``, ``roe_sram_128x64``, ``roe_clock_gate`` (``ICGx2_ASAP7_75t_L``
       with test enable), ``roe_sync2`` and ``roe_reset_sync``.
   * - Shared logic
     - ``roe_fifo``, ``roe_first_one``, ``roe_prefix_and``, ``roe_select``, ``roe_context_pack`` and
       ``roe_context_unpack``.

The clock gate wrapper uses the x2 cell, because it drives about 13 fF within the 80 ps clock transition limit at
SS, against about 6 fF for the x1 cell, for 6% more area.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - IN
     - Descriptor registered at the west edge.
   * - IS
     - Arbitration, credits, source lookup, bank address and enable launched.
   * - RD
     - Bank data (218 ps after the clock), two-to-one select in the pair channel, four-to-one select at the
       pipeline, then the newest stored copy of the context, registered.
   * - EX
     - Bypass select with the masks and new base of the operation two ahead, classification, decode and OR. This
       is the one-cycle same-source merge.
   * - FZ
     - First zero from the base index, new base, commit and bypass clear masks.
   * - WB
     - Commit to the write-back buffer, record into the delivery FIFO, park or recirculate, chain detach, timer
       arming and resend request.

A descriptor taken at edge 0 has its record on the port after edge 5, and the record is taken at edge 6 when
``dlv_ready`` is high. The pipeline never stalls after IS, because every credit an operation can need is taken before
it issues.

Issue
-----

IS chooses among six candidates each cycle, in this priority: the head of the recirculation queue, the head of the
walker's re-entry queue, a reattach, a timer check, a source init and the head of the intake. A candidate that may
not go does not block the ones below it. Each operation takes at issue a credit for every resource that it may need
at WB, and gets the credit back when WB does not use it or when the entry it filled leaves.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Resource
     - Depth
     - Credit taken by
     - Credit returned when
   * - Write-back buffer
     - 12
     - every operation
     - the commit coalesces, or the staged write of its entry lands
   * - Delivery FIFO
     - 8
     - every operation that ends in a record
     - WB sends no record, or the record leaves
   * - Resend FIFO
     - 6
     - every timer check
     - WB sends no request, or the request leaves
   * - Recirculation queue
     - 6
     - every operation that classifies a PSN
     - WB does not recirculate, or the recirculated operation issues again
   * - Wheel insert queue
     - 8
     - every operation that can arm (classifying ones, reattach and timer check)
     - WB does not arm, or the wheel places the insert
   * - Walker re-entry queue
     - 4
     - no credit, the walker pushes only into a free place
     -
   * - Detached-chain queue
     - 4
     - every source init
     - the init's WB, where its chain, if any, takes the slot

A credit is held from issue to WB, and except for the write-back buffer's it is returned through a register, so it
comes back for the issue two cycles after WB. The depths leave only a small margin over the operations in flight.
While recirculated operations or inserts wait in their queues, classifying operations can therefore issue at less than
one a cycle. The pipeline model takes a recirculation credit only when an operation of the source is in RD or EX,
because only such an operation can take a lagging version. The design takes it for every classifying operation, which
is simpler and costs only this margin, and it keeps recirculated operations in a queue of their own, apart from the
walker's re-entries.

A recirculated operation issues again only when no operation of its source is in RD, EX or FZ. Holding it on EX and FZ
would be enough, and the RD term costs at most one cycle for each recirculation. While it waits, the head of the
re-entry queue and the head of the intake do not go when they belong to its source. Both are in order, so everything
behind them waits too, but a steady stream from that source cannot hold the recirculated operation back.

An arrival that issues while ``CTRL.receive_en`` is clear goes as a drop. It takes its slot, a write-back buffer entry
and a bank read like any arrival, and its WB returns it as a dropped record.

Every operation takes the three enables at its issue as one set and carries ``park_en`` and ``nack_en`` to WB, which
parks and requests by the carried values. A recirculated descriptor keeps the park enable of its first issue in the
recirculation queue. A parked descriptor that re-enters carries a set park enable, the one it was parked under.

Bit index
---------

A PSN at distance d from the base sits at bit (base index + d) mod W. The base index advances with the base, mod W,
and starts at 0 after a core reset or an init. It is never derived from the PSN, because 2^24 is not a multiple
of 96 or 192 (the remainder is 64 for both). The bit index only needs the low 8 bits of d, which are ready early,
while the full 24-bit compare runs beside it.

Same-source bypass
------------------

IS starts no bank read when the source has an operation in RD, EX, FZ or WB, or an entry in the write-back buffer.
RD then takes the context from the commit in WB, else from the write-back buffer, else from the bank word. The
same-source loop closes in EX, which replaces that copy with a newer version when an operation of the same source is
ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Same source ahead
     - Version at EX
   * - In FZ and in WB
     - The FZ operation's merged bitmap less the WB operation's bypass mask, with the WB operation's new base and
       base index.
   * - In FZ only
     - The FZ operation's merged bitmap with its version's base.
   * - In WB only
     - The WB operation's merged bitmap less its commit mask, with its new base and base index.
   * - Neither
     - The copy from RD.

A version therefore lags the newest base by at most the advance of the operation directly ahead, and bitmap and base
always form a consistent pair. FZ computes the advance from the version's base over the merged bitmap without waiting
for the operation ahead.

The third row was settled by the pipeline model (finding P1 of the design review). A version taken from the WB
operation alone must carry that operation's result. Taken with the WB operation's own version base, it kept the old
base whenever one source issued with one-cycle gaps, and an in-order stream then recirculated from PSN base + W
onward.

FZ forms two clear masks. The commit mask runs from the version's base index to the new base index. WB uses it, and
so does EX when it takes the WB operation's result. The bypass mask runs from the new base index of the same-source
operation at the WB input to the new base index, or from the version's base index when that operation belongs to
another source. EX applies the bypass mask when the FZ operation supplies the bitmap. The commit mask would be wrong
there, because the operation in between can set a bit at the top of the window whose index the older mask covers.
With PSN 0, 1, 192 and 2 of one source back to back at W = 192, the commit mask of PSN 1 covers indices 0 and 1, and
index 0 by then holds PSN 192.

The fields that only WB writes (park head, park trigger and timer state) are not taken from the EX bypass. WB takes
them from the newer of its own last two commits when the source matches, else from the stored copy, which is then
exact. Back-to-back operations of one source therefore never lose a parked entry, detach one chain twice or arm
twice.

Write-back buffer
-----------------

The write-back buffer has 12 entries. Five are in use by operations between IS and WB, which take a slot at issue, and
seven hold committed contexts. Entries are coalesced by source. Each macro row has its own write bus, which writes at
most one entry a cycle.

Each row's bus starts from a write-staging register. In the sign-off of run r07 the worst setup path ran from the
write-back buffer's drain select through the 12-to-1 select of the entry and about 270 um of row bus to the write data
of bank 7 (``u_ctx_bank7``, pin ``wd_in``), and missed by 139.2 ps at SS with extracted parasitics. The staging
register splits that path in two. The drain choice and the selected entry, packed into the bank word, are registered
for the row, and the write lands from the register one cycle or more later. No logic lies between the register and
the macro's write data, so the placer is free to set the register close to the row. The enable, write enable and
address still pass a little logic after their registers.

A drain of one row takes these steps:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - C - 1
     - The row's next entry is chosen from a rotating start among its valid entries, including one that a commit
       writes in this cycle. The entry in the staging register and the entry on offer are skipped.
   * - C
     - The chosen entry is offered. Its context and its park gap are selected and packed into the bank word, and
       the staging register takes the word, bank and row at the end of the cycle. An offer replaces a staged write
       that has not landed.
   * - C + 1 or later
     - The staged write lands in the first cycle in which no waiting issue candidate may read its bank. At the end
       of that cycle the entry leaves the buffer and its credit returns, unless a commit has rewritten it since the
       offer.

The entry stays valid in the buffer until its write lands. Issue and RD therefore keep finding the newest context in
the buffer, never the bank word that the staged write is about to replace, and the staging register needs no lookup
of its own. An entry must not leave while an operation of its source is in IS, because such an operation found it
at issue and skipped the bank read. The landing rule covers this, since every operation that may issue is a waiting
candidate, and it also leaves the single port to the read. An operation of the source that issued earlier takes its
copy in RD, at the latest in the landing cycle. One that issues after the landing misses in the buffer and reads
the new bank word.

A commit of the same source while its entry is staged rewrites the entry. The older word still lands, and the entry
stays valid with the new context until a later drain. A staged write that cannot land gives way to the row's next
offer, and its entry stays valid and is chosen again, so a bank that candidates keep busy never holds up the rest of
the row. When no buffer credit is free nothing can issue, so every staged write may land then.

The buffer keeps each entry's park gap, the saturating distance of the trigger from the base that the bank word
stores, in a register of its own. The gap is formed in the cycle after each commit from registered copies of the
committed trigger and base, and an offer in that cycle takes it straight from that subtraction. The subtraction
therefore stays off the path from the choice to the staging register.

The north row shares its 12-to-1 select with RD. RD needs a copy from the buffer only when its source has an entry
and no operation of the source is in EX, FZ or WB. Otherwise RD takes the commit in WB, or EX takes its version from
the operation ahead. Issue knows this one cycle ahead, from the lookup of the operation it grants and the same-source
operations in RD, EX, FZ and WB, and the buffer registers the entry that RD will copy. That is the entry that the
lookup found, or the one that the commit in WB writes in the same cycle. In a cycle in which RD takes the copy, the
north offer is withdrawn and chosen again. Both the select and the offer are then controlled from registers. Sharing
the select saves more area than the two staging registers add, so the scan netlist still fits the outline fixed at
RTL freeze.

After a core reset no entry is valid and nothing is offered, so each staging register loads the zero word, which the
sweep then writes into every context. A core reset also clears the valid bit of each staging register, and a write
that has not landed is lost with the rest of the pipeline, before the sweep clears every context. The zero word
needs the core reset held for at least two cycles, since the first reset cycle still writes the word staged before
the reset into row 0 of each bank, and later cycles overwrite it with zero. The minimum reset below covers this many
times over.

Recirculation
-------------

An operation that is beyond the window of its version's base, but inside the window of its own new base, which is
the newest base, recirculates through the recirculation queue instead of parking. Parking it would leave it waiting
for an advance that may never come. Its credit, taken at issue, becomes the queue entry, so it always finds room.

An operation behind its version's base is a duplicate only if it is behind the newest base too. The version's base
lags the newest by the advance of the operations ahead, so a PSN up to that advance past 2^23 from the version's base
is beyond the newest window and parks. WB judges it from the PSN's distance to the new PSN at index 0 and the new
index, as it judges the recirculation.

The pipeline model shows that with the version rule of `Same-source bypass`_ only an operation directly behind one
that closes a hole can recirculate, and that a recirculated operation never recirculates again. The model passes
without the two holds of `Issue`_ once that rule is in place. They are kept because they cost little and guard
against a stale version.

Park buffer and chain walker
----------------------------

The park buffer holds 512 entries in two 256 x 64 macros, chained per source, with a free-entry map and one free
entry prefetched for WB. An entry holds PSN, handle, opcode, the next pointer and a last flag (62 bits).

Parking pushes the descriptor onto the head of its source's chain with one park write. The context keeps the park
trigger, which is the base at which the lowest parked PSN enters the window, that is the PSN - (W - 1). A park keeps
the earlier of the chain's trigger and its own. The trigger is a PSN rather than a count of advances, so an advance
needs no update of it.

WB detaches the whole chain when the new base reaches the trigger. It pushes the chain, with the base at that moment,
into the detached-chain queue and clears the head in the context. The detach needs a free slot that no init in flight
has reserved. Without one the chain stays attached and WB moves the trigger up to the new base, so that the stored
trigger never falls behind the base, and every later commit of the source tries again.

The walker takes the head of the detached-chain queue when it is idle, and reads the chain one entry at a time. An
entry inside the window of the base at detach, or behind that base, goes to the re-entry queue and its park entry is
freed. An entry behind the base is a copy of a PSN received meanwhile, and its record comes out as a duplicate. Every
other entry is relinked onto a remainder chain with one park write, and the walker keeps the lowest remainder PSN. A
reattach operation then links the remainder in front of whatever chain the source has gathered meanwhile.

The walker takes two cycles for each entry that re-enters and three for each that it relinks. The walker also takes no
new chain until the reattach of the last one has committed. A long walk therefore holds every later detach, of any
source, in the queue. The re-entries of a walk take on average at most every other issue slot, and arrivals keep the
rest.

The reattach operation carries the remainder's head, tail and trigger. Its WB writes the tail's next pointer to the
current head, sets the head to the remainder's head, and keeps the earlier of the two triggers. WB recomputes from the
newest base, which may have moved during the walk, whether the trigger is reached, and detaches the chain again at
once if it is. Without this, a remainder whose lowest PSN entered the window during the walk would wait for an advance
that cannot come.

Source init
-----------

A write to ``INIT_SOURCE`` becomes an init operation, which takes a detached-chain slot as a credit at issue. The init
issues only when no operation of its source is in RD, EX, FZ or WB or waits as another candidate, the walker holds
nothing of the source (walking or waiting for the reattach), and the detached-chain, recirculation and re-entry queues
hold nothing of it. A detached-chain slot must also be free besides those reserved by inits in flight and one for a
detach in WB. IS judges these conditions from registers of the cycle before, so an init waits at least one cycle. WB
detaches a chain only while its slot is not claimed by the inits in flight.

While an init waits, new arrivals of its source wait behind it. The intake is in order, so the descriptors behind them
wait too, and ``desc_ready`` can fall while an init waits for a walk of its source.

In EX the init replaces its version with the new window (base ``INIT_PSN``, base index 0, empty bitmap), so
operations issued behind it bypass the new window, and a descriptor of the source still in the intake is classified
against it. Its WB hands the attached chain to the walker as a drop chain, whose entries come out as dropped records
with their own PSNs. No descriptor of the old window is therefore classified against the new one.

The init keeps the source's armed bit and sets a stale bit beside it. The pipeline model showed why (finding P2 of
the design review). An init that clears the armed bit leaves the source's wheel entry in the wheel, so the source can
arm again and hold two entries, and the old entry's check then reaches a source that is not armed. With the armed bit
kept, the source is not inserted again while that entry waits. The check of a stale entry sends no request. It arms
the source again if the new window has a hole, and disarms it otherwise.

NACK timer wheel
----------------

The wheel has 128 slots in one 128 x 64 macro. A word holds up to six entries of a 9-bit source and a lap bit, and a
3-bit count (63 bits). The context holds the timer state as an armed bit, a stale bit and the low 8 bits of the base
at arming. It does not store the slot, because each armed source has exactly one entry.

A source is armed when WB leaves a hole (bitmap not empty, or a chain attached) and the source is not armed already.
It stays armed until its entry comes due, so it has at most one wheel entry, and 512 entries fit in the 762 places of
the 127 slots other than the current one. The insert waits in the insert queue until the wheel places it.

Each counted tick joins a backlog of up to 125 ticks that have not yet moved the slot pointer, and a tick beyond that
is dropped. The pointer advances one slot for each tick in the backlog. An empty slot takes one cycle and needs no
macro access. A slot with entries is read, its entries without a lap bit become timer checks, and the lapped ones are
written back with the bit cleared, which takes a few cycles more. The backlog lets ticks come faster than the wheel
can advance.

An insert needs a distance of ``NACK_TIMEOUT`` + 1 slots, plus the backlog and a tick still on its way from the west
edge, so that a pointer lagging the timebase never makes a request early. It goes to the first slot with room at that
distance or beyond, in circular order and never the current slot, which the occupancy counts give without a read. A
distance of 128 or more, or a slot reached only by wrapping past the current one, sets the lap bit, and the first
visit then passes over the entry and clears the bit. The target is registered, so a change of the timeout applies one
cycle late. Inserts for one slot collect in the staging register, which is written to the macro once when the target
moves or the pointer reaches that slot.

Inserts are placed ahead of advances while no tick is pending, or while the insert queue holds four or more. Otherwise
the pointer advances first. A fast timebase therefore cannot starve the inserts, and a burst of inserts cannot stop
the wheel. The backlog costs only lateness: requests come later by the ticks that the wheel has not yet worked off,
and a dropped tick delays every entry by one slot.

A timer check needs a resend credit at issue. Its WB judges progress by the low 8 bits of the base against those at
arming, and sends a request only when the source is armed and not stale, a hole is open, there is no progress, and
the base is missing. The base is missing when the bitmap is not empty, or when a chain is attached and its trigger is
not reached, because every parked entry is then beyond the window. A chain whose trigger is reached may hold only
PSNs at or behind the base, so with such a chain alone the check sends nothing, retries the detach and arms again.
This rule comes from the message model (finding M1 of the design review). Counting such a chain as a hole produced a
request for a PSN that was never sent. With a hole the check arms again, and without one it disarms. With
``CTRL.nack_en`` clear the checks still run, but send nothing.

The pointer leaves a slot only when every check of the slot has issued. A check that waits for a resend credit holds
the pointer, and inserts are still placed meanwhile. A check that waits for an insert credit while ticks are pending
goes back into its slot without a lap bit and comes due a lap later. Only placed inserts free insert credits, and
placing can need the pointer to move, so the wheel never waits on such a check. The checks came from the current
slot, which takes no inserts, so their places are still free.

Context word
------------

Each context bank word holds one source. The fields are packed from bit 0 in this order.

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - Field
     - W = 96
     - W = 128
     - W = 192
   * - Receive bitmap
     - 96
     - 128
     - 192
   * - Base PSN
     - 24
     - 24
     - 24
   * - Base index
     - 8
     - 8
     - 8
   * - Park chain head and head valid
     - 10
     - 10
     - 10
   * - Timer armed, stale, base at arming (low 8 bits)
     - 10
     - 10
     - 10
   * - Park trigger, as a saturating distance from the base
     - 24
     - 24
     - 12
   * - Unused
     - 84
     - 52
     - 0
   * - Total
     - 256
     - 256
     - 256

The bank word stores the trigger as its distance from the base, and EX adds the base back when the copy comes from
the bank. Up to W = 180 all 24 bits fit and the trigger is exact. At W = 192 only 12 bits fit, and the distance
saturates at 4,095, so a chain whose trigger lies further ahead is walked early, once the base has advanced by 4,095.
Saturation can only make a walk early. An early walk relinks every entry and costs walker time and a reattach
operation, but no record.

Throughput and latency
======================

The block accepts one descriptor per cycle, 1,125 M/s at 1.125 GHz. Minimum-size frames at 400 Gb/s arrive at
595 Mpps, so the margin at line rate is about 1.9 times.

For in-order traffic from all 512 sources in random order without backpressure, the block meets the figure of 1,000
descriptors per 1,000 cycles that the interface specification defines. Two mechanisms carry it. First, the bypass
and the write-back buffer let one source issue every cycle. Second, each of the two row buses lands one staged write
a cycle on a bank that no waiting candidate may read, and a write that must wait gives way to the next offer of its
row.

The latency from descriptor to record is 6 cycles without contention, against a limit of 8. The limit leaves no room
for an extra stage to absorb the bank-to-pipeline wire, so that wire is budgeted inside RD (see `Timing budgets`_).
The interface specification defines how the testbench measures both figures.

Some traffic runs slower, and this is allowed:

* When every descriptor hits one bank with a source that is neither in flight nor in the write-back buffer, each
  operation needs a read and a write of that single-port bank, and the block runs at half rate.
* A run of descriptors that falls mostly on one macro row is a short local form of that case. Its row bus lands at
  most one write a cycle, and only on a bank that no waiting candidate may read, so the run can put every
  write-back buffer credit in use and stop issue for a cycle. In random traffic from all sources this happens
  rarely, at the rate given in the interface specification.
* Re-entries, reattaches, timer checks and inits take issue slots ahead of new arrivals, at the walker's pace (see
  `Park buffer and chain walker`_).
* Waiting recirculated operations and waiting inserts hold credits, and they can leave too few for one classifying
  operation a cycle (see `Issue`_).
* A recirculated operation holds back the intake while the head of the intake belongs to its source.
* The north row drains nothing in a cycle in which RD takes a copy from the write-back buffer (see
  `Write-back buffer`_). Traffic in which most operations find their source's entry there, with no operation of the
  source ahead, can fill the buffer with north-row entries. The interface specification gives the least rate of
  such few-flow traffic.

Window width
============

The window width W is the block's sizing parameter (``WINDOW`` in the RTL package). It was planned at 128 packets,
with 96 to 192 allowed. A source can keep W packets in flight before the block parks its packets, so at 4 KB packets
(4,096 bytes) and a 10 us round trip one source can carry:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - W
     - Per-source rate
     - Against the 400 Gb/s port
   * - 96
     - 315 Gb/s
     - one source cannot fill the port
   * - 128
     - 420 Gb/s
     - one source can fill the port
   * - 192
     - 630 Gb/s
     - margin for longer round trips

The rate is W x 4,096 x 8 bits / 10 us. W moves the cell count more than any other choice, because the EX merge,
the FZ first-zero search and the bypass network are all W bits wide.

The block is built with W = 192. Trial synthesis of the same RTL gave 37,493 logic cells at W = 128, 39,865 at 160
and 42,292 at 192, with buffers and ties aside (run r01 in runs/). Every width lies below the planned 50,000 cells,
and 192 comes nearest. The cost is timing and the park trigger. The first-zero search and the bypass selects grow by
half over W = 128, and the context word has room for only 12 bits of the trigger (see `Context word`_). The context
word holds W = 192 at most.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Contents
   * - ``clk``
     - ``clk``
     - 888.889 ps (1.125 GHz)
     - Everything except the ring node.
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - Ring node and configuration registers.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - As above.
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``ring_clk`` both 10 ns (100 MHz).
     - ``scan_en`` = 1, ``test_mode`` = 1

The SDC names each clock after its port in both modes. Setup uncertainty is 27 ps and hold uncertainty 5 ps for
every clock in every mode. Derates are 5% on cells and nets and 10% on the SRAMs, whose Liberty is typical only.

The timebase ``tick`` is a ``clk``-synchronous pulse. Every crossing between the two clocks uses a two-flop
synchronizer (``roe_sync2``). The configuration crosses to the core by a request and acknowledge handshake with the
data held, and the counters cross back by a snapshot handshake. Clock gates are ASAP7 ICG cells behind
``roe_clock_gate``, and their test enable holds them open during scan shift. Scan is full, with nine chains (0 to 7
on ``clk``, 8 on ``ring_clk``).

Resets
======

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. Each reset pin
feeds a two-flop reset synchronizer in its own domain, which ``test_mode`` bypasses. Each domain's reset is also
synchronized into the other domain and clears that side of every crossing, so a reset of one domain alone never
leaves a half-finished handshake.

A core reset (``rst_n``) clears the pipeline, the park buffer, the queues, the FIFOs and the counters. After it ends,
the block writes every context (64 rows in all eight banks in parallel) and every wheel slot clear, which takes 128
cycles. The ring node sends the whole configuration across as soon as the reset ends, while the sweep runs, and
``desc_ready`` rises at the end of the sweep once the core holds it. Values written to the ring registers while the
core was in reset are therefore not lost.

A ring reset (``ring_rst_n``) returns the configuration registers to their reset values. The ring node then sends
the configuration across and the core takes it. The core keeps the values it holds until then and goes on with the
descriptors inside it, but ``desc_ready`` is low from the moment the core sees the ring reset until it holds the new
configuration. That is the cost of never running on a configuration that the ring registers no longer hold.

The minimum assertion of either reset is 8 cycles of the slower of the two clocks (40 ns at the rated frequencies),
with both clocks running. Each reset pin passes a two-flop synchronizer in each domain, and the handshake registers
of that domain clear on the next edge. Both sides of every crossing are therefore clear within 4 cycles of their own
clock, which is at most 4 cycles of the slower clock, and 8 cycles cover that twice over from any start state. The
sweep and the configuration transfer that follow a reset do not need the reset to be held.

The effect of each reset at the ports, and the first access after it, are specified in the interface specification.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 38

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - ``u_ctx_bank0`` to ``u_ctx_bank7``
     - ``fakeram7_64x256``
     - 64 x 256
     - Source context. Bank = source[2:0], row = source[8:3].
   * - ``u_park_mem0``, ``u_park_mem1``
     - ``fakeram_256x64``
     - 256 x 64
     - Park entries 0 to 255 and 256 to 511.
   * - ``u_wheel_mem``
     - ``fakeram7_128x64``
     - 128 x 64
     - NACK timer wheel, one slot a word.

Every macro is single-port and sits behind its wrapper, which names the macro instance ``u_macro``. A read returns
the word on the next rising edge after the access, and a read during a write returns the old word. The output holds
until the next access. A write replaces the word. The behavioural models in tb/models/ follow these rules, because
the kit ships no model for two of the macros and its model for the third ORs writes into the word.

The typical-only Liberty gives a read data delay of 218 ps and 50 ps setup and hold at the pins. Every timing figure
in this document that involves a macro rests on that model and is an estimate.

Floorplan
=========

Core size
---------

Starting utilization is (standard-cell area of the scan netlist + macro area) / (core area - keep-out area) = 53%.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Item
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.8
     - 12,448.8
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361.2
   * - Macros
     -
     -
     - 14,214.4
   * - Standard cells, estimate
     - about 50,000
     -
     - 6,500
   * - Keep-out
     - 1
     - 24 x 24
     - 576

With the estimate, the core needs (6,500 + 14,214.4) / 0.53 + 576 = 39,660 um2. The die adds a margin of 2.16 um
(8 rows) on every side for the pins, and the die keeps 1.8:1. In ASAP7 rows (0.27 um) and sites (0.054 um) that
gives a core of 546 rows by 4,982 sites, or 269.0 x 147.4 um, in a die of 273.4 x 151.7 um. The coordinates below
are nominal, for a core of 270 x 148 um.

The outline is fixed at RTL freeze from the measured area of the scan netlist, and the measured area and outline are
recorded in runs/. The macros are placed against the core edges, so they follow the outline.

The macro rows set a lower bound on the width. In the south row the keep-out ends at x 179, and the (B6, B7) pair
needs its 2 um halo and 87.0 um east of it, so the core must be at least 268 um wide. At 1.8:1 and 53% that takes
about 6,350 um2 of standard cells, only 2% below the estimate. The north row holds 232.7 um of macros (42.0 + 87.0 +
87.0 + 16.7) and fits whenever the south row does.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Region (core coordinates, um)
     - Contents
   * - North row, y 101 to 148
     - Park pair at x 0 to 42, bank pairs (B0, B1) at x 46 to 133 and (B2, B3) at x 137 to 224.
   * - North-east corner, x 224 to 270
     - Wheel macro at the north edge, wheel logic, resend FIFO and ring node.
   * - Centre band, y 51 to 97
     - Intake at the west end, issue, read select, EX, FZ, the write-back buffer in the middle, and the delivery
       FIFO at the east end.
   * - South row, y 0 to 47
     - Bank pair (B4, B5) at x 46 to 133, keep-out, bank pair (B6, B7) at x 183 to 270.
   * - Keep-out
     - 24 x 24 um at x 155 to 179, y 12 to 36.

The macros keep orientations R0, MX, MY or R180, because their pins are horizontal M4 shapes on one side edge. In each
bank pair the two macros face each other with their pins across a channel of 87.0 - 2 x 33.25 = 20.5 um. The channel
holds the pair's two-to-one read select and the write-bus buffers, which the row's write-staging register drives.
The park pair's channel is 42.0 - 2 x 16.72 =
8.6 um, which carries its 64-bit buses. The 4 um gaps between pairs, and between the macro rows and the centre band,
are two 2 um halos.

The four-to-one read select sits in the centre band at about x 158, midway between the channels of the outer pairs
(x 89.5 and 226.5). The longest run from a channel to it is then about 68 um across, 27 um up or down into the band
and some 15 um inside the channel, about 110 um in all.

Pins and layers
---------------

Descriptor, clock, reset and tick pins sit on the west edge across the centre band. Delivery pins sit on the east
edge across the centre band. Resend and ring pins sit on the north edge from x 224 eastward, and test pins on the
south edge between (B4, B5) and the keep-out (x 133 to 155). Pins are on M4 on the west and east edges and on M5 on
the north and south edges. The floorplan script writes the pin order.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 16 16

   * - Edge
     - Pins
     - Count
     - Span (um)
     - Pitch (tracks)
   * - West
     - ``clk``, ``rst_n``, ``tick``, ``desc_*``
     - 133
     - 46
     - 7 on M4
   * - East
     - ``dlv_*``
     - 66
     - 46
     - 14 on M4
   * - North
     - ``rsd_*``, ``ring_*``
     - 166
     - 46
     - 5 on M5
   * - South
     - ``scan_*``, ``test_mode``
     - 20
     - 22
     - 22 on M5

M4 and M5 both have a 0.048 um pitch, so even the north edge leaves four free tracks between pins.

Signals route on M1 to M7. The grid uses M1 and M2 rails, straps on M5 to M7 as needed, and M8 and M9 meshes whose M9
straps are the block's supply pins. The keep-out holds no cell or macro and no shape below M5, rails included.
scripts/check_floorplan.py holds the placed design to these rules in CI.

Timing budgets
==============

Stages
------

The figures are for SS, 0.63 V, 100 C. They rest on the typical-only SRAM model and are estimates, made for
W = 128 before the width was chosen. The period is 888.9 ps, and 27 ps of setup uncertainty leaves 862 ps for a path.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Stage
     - Path
     - Estimate (ps)
     - Margin (ps)
   * - RD
     - 240 clock to output (218 ps + 10%), 40 pair select, 150 for about 110 um of buffered wire, 60 four-to-one
       select, 30 setup, then 40 for OCV and macro clock skew
     - 560
     - 302
   * - EX
     - Select from registered one-hot, bypass clear mask, 8-bit index add and mod W, decode, AND-OR, plus 5% OCV
     - 578
     - 284
   * - FZ
     - Mask from the base index, two W-bit first-zero searches, 8-bit add, clear masks, plus 5% OCV
     - 630
     - 232

FZ is the stage to watch, and its search widens with W. At 50,000 cells about 8,000 are flip-flops, 3,200 of them in
the write-back buffer. The measured slack of each run is recorded in runs/.

Ports
-----

A port budget is the external part of the path, counted from the mean clock arrival at the block's registers. What
is left inside the block is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 18 22 28

   * - Interface
     - Budget outside
     - Left inside
     - Path inside
   * - Descriptors in, ``desc_ready`` out
     - 355 ps
     - 507 ps
     - pin to the IN register at the west edge
   * - Delivery records
     - 445 ps
     - 417 ps
     - FIFO output register at the east edge to pin
   * - Resend requests
     - 480 ps
     - 382 ps
     - FIFO output register in the north-east corner to pin
   * - ``tick``
     - 400 ps
     - 462 ps
     - pin to a register at the west edge
   * - Register ring
     - 2.25 ns
     - 2.72 ns
     - ring node to its north pins

The wheel sits about 300 um from the ``tick`` pin, so ``tick`` is registered at the west edge and again at the wheel.
The wheel counts the tick on its way when it places an entry, so the delay has no effect on the timeouts.

Clock tree and electrical limits
--------------------------------

Core clock skew is at most 80 ps. Clock transition is at most 80 ps everywhere and data transition at most 150 ps.
The registers at the ports are clocked close to the mean arrival, because the port budgets count from it. SLVT cells
are at most 25% of the cells, and LVT is unrestricted. Hold buffers take less than 8% of the standard-cell area.

The tree of ``clk`` is built by the flow's own tree stage rather than the tree builder, which gave each clock gate
a tree of its own below a tree to the gates and left the registers eight to ten stages from the clock pin. The
registers of each clock gate are split by bisection into clusters of at most 24 within 40 um, and each cluster is
clocked by a clone of its gate (ICGx5), which shares the gate's enable and test enable. The free registers get a
BUFx8 per cluster, whose delay matches a clone's, and each SRAM a BUFx8 beside its clock pin. The 754 leaf drivers of
run r10 are then joined by bisection with BUFx16f and BUFx12f buffers at every second level, down to 64 taps. A
BUFx24 at the clock pin drives the trunk to the buffer at the centre. The clones, the tree's buffers and its
repeaters are SLVT cells, because a register's clock passes eight of them, and they are too few to weigh in the SLVT
share. The SRAM buffers stay LVT. The trunk and the first two levels below it are routed with double width and
spacing on M4 to M7. The ring clock's tree is built by the tree builder. Wires are timed with the calibrated
estimate of the flow, whose clock values came within a few picoseconds of r07's extracted latencies.

Two steps follow. Every clock net whose edge is slower than 65 ps at SS gets a BUFx12f repeater halfway towards each
group of sinks more than 35 um from its driver, until no net is slower. Then the latencies are balanced to the
latest register: delay stages (BUFx2 and the HB1 to HB4 delay cells) go ahead of each clock gate and each leaf
driver, and each round times the tree, learns each stage's delay and legalizes the new cells. In run r11, with
placement estimates at SS, this left 24.7 ps between the earliest and the latest register (418.3 to 443.0 ps) and
a worst clock edge of 78.3 ps. The scan chains are stitched after balancing in the order of the taps, nearest
flop first, so that consecutive flops share a tap or neighbouring taps.

A clock gate's enable is timed against a clock edge that arrives one gate delay, 50 to 60 ps, before the registers'
edge, since the gate drives its cluster. Every enable therefore comes from registers or from short logic: a queue
entry's gate opens whenever the entry is the free one at the write pointer, and the push only decides whether the entry is then held.
The gate of a write-staging register opens unless a staged write must wait with no offer behind it. That enable
comes from the banks of the waiting issue candidates, a few gates behind the candidate registers, which is the same
signal that already gates the bank's write enable.

Power and IR drop
-----------------

Static IR drop is at most 2% of the supply on each rail. The macros add 2.0 mW for each 64 x 256 and 1.0 mW for each
256 x 64 and 128 x 64, 19 mW in all. The power of the logic comes from the testbench's workload on the final netlist
and is recorded in runs/. The 2% is this block's share of the chip's drop, measured from its M9 supply pins.

Model checking
==============

The block's main job is ordering and replay, so the message protocol and the pipeline are model-checked in Murphi, and
``make model`` runs both models. The message model covers sender, lossy and reordering network, window, park and
resend. The pipeline model runs the stages cycle by cycle with the write-back buffer, a row's write-staging register,
the bypasses and the park queues. What the models cover, what they leave out and what their writing decided are
described in `Murphi models <models.html>`_. They found three faults that the design review had not, which the design
adopts and the design review lists as P1, M1 and P2.

B0 provisions
=============

The B0 ECO adds and resizes cells only, with logic, macros, pins, keep-out and clock tree frozen. A0 therefore keeps
the local placement density below about 70% everywhere, and closes hold with the clock tree that B0 keeps. No spare
cells are needed.
