==========================
Fretwork-ROE design review
==========================

The plan of Fretwork-ROE was reviewed before design work, against the requirements alone. The review worked concrete
cases through the plan step by step and reported only faults it could show, each with its failing case. Faults 1 to
11 came from that review. A second reading of the fixed plan found faults 12 to 16. The Murphi models of the fixed
plan found three more, P1 and P2 in the pipeline model and M1 in the message model. Every fault was fixed in the plan
or, for the last three, in the specification, which describes the fixed design.

The last column records what the covering runs have shown, and at which commit. Bench runs are named by their plusargs,
and the Murphi models run with ``make model``. Work that later changes the architecture is reviewed the same way and
added here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - One source sends PSN 0, 1, 2 and onward, one a cycle. Each operation bypasses a version that still has base 0,
       so PSN 128 looks beyond and recirculates. The recirculating operations then take every issue slot for good.
     - high
     - EX applies the clear mask and new base of the operation two ahead to the bypassed version, so a version lags
       the newest base by at most one operation. A recirculated operation does not issue while its source has an
       operation in EX or FZ.
     - ``test=same_source``, ``test=workload``, ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - 2
     - At W = 96 the base is 0xFFFFF6 at bit 54 and that packet is lost. Since 2^24 mod 96 = 64, PSN 54 (d = 64)
       maps to bit 54 as well. FZ advances past the lost packet, and its retransmission is taken as a duplicate.
       W = 192 fails the same way.
     - high
     - A PSN's bit is (base index + d) mod W. The base index starts at 0 and advances with the base, and is never
       derived from the PSN.
     - ``test=wrap``, ``scripts/run_width.sh`` (W = 96 and 192)
     - ``test=wrap`` passes at 0aaa602 (W = 192).
   * - 3
     - PSN 128 and 129 of one source park in consecutive cycles. The second operation's park head predates the first
       commit, so the first entry falls out of the chain and its handle leaks. The same gap lets two advances detach
       one chain twice and two hole-opening arrivals arm one source twice.
     - high
     - WB forwards park head, park trigger and timer state from its own last two commits when the source matches.
     - ``test=park``, ``test=same_source``, ``test=random,seed=1,passes=2`` (seeds 1 and 2),
       ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - 4
     - Operation X of source 9 (bank 1) commits in cycle 4, and operation Y of source 9 issues in the same cycle
       without a bank read. X's entry drains to bank 1 in cycle 5 while bank 2 is read, so Y reaches EX with no
       version and commits a wrong context.
     - high
     - A write-back buffer entry does not drain while an operation of its source is in IS, RD or EX.
     - ``test=same_source``, ``test=random,seed=1,passes=2`` (seeds 1 and 2), ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - 5
     - Random in-order traffic from all 512 sources. With one drain a cycle on a single bus and 8 entries, 5 of them
       held by operations in flight, issue stalls about once every 500 to 1,500 cycles and the rate falls below one
       descriptor a cycle.
     - medium
     - One write bus per macro row, each draining one entry a cycle, and 12 entries.
     - ``test=workload``
     - ``test=workload`` gives 1,000 descriptors per 1,000 cycles at 0aaa602.
   * - 6
     - A long detached chain fills the re-entry queue while ``dlv_ready`` is low. An operation then reaches WB needing
       to recirculate and finds no room, so WB would have to stall or lose it.
     - high
     - Re-entry space is a credit taken at issue.
     - ``test=backpressure``, ``test=park``
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327).
   * - 7
     - One loss on each of 512 sources arms 512 sources in 512 cycles. Inserts by read-modify-write with probing
       overflow the staging, and a dropped arm leaves a source armed with no wheel entry, so its hole is never
       resent. At a timeout of 127, spilled entries wrap to slots that come due one tick later.
     - high
     - Slot occupancy counts in flip-flops, a staging register for the slot being filled, an insert credit at issue,
       and a lap bit on entries that spill past the current slot.
     - ``test=nack``
     - ``test=nack`` passes at 0aaa602.
   * - 8
     - Software writes ``CTRL`` and ``NACK_TIMEOUT`` while ``rst_n`` is low. The ring side of the crossing is held
       clear, so after the reset the core runs on the default values while reads return the written ones.
     - high
     - After either reset ends, the ring node sends the whole configuration across once, and ``desc_ready`` stays
       low until the core holds it.
     - ``test=resets``, ``test=ring``
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327).
   * - 9
     - A source has 50 descriptors parked at PSN 1300 to 1349 while its base advances one at a time from 1000. Each
       advance detaches and re-enters all 50, which park again, so intake for every source falls to about one
       descriptor in 51 cycles.
     - medium
     - The context keeps a park trigger, the base at which the lowest parked PSN enters the window, and the chain is
       detached only when the base reaches it. The walker re-enters only entries inside the window or behind the base
       and relinks the rest, and a reattach operation returns them to the chain.
     - ``test=park``
     - ``test=park`` passes at 0aaa602 and at the RTL freeze (4537327).
   * - 10
     - A source init is written while that source's chain is detached. The walker later re-enters the old
       descriptors and classifies them against the new window, so an old packet can be accepted.
     - medium
     - A source init issues only when its source has nothing in flight or queued, and it hands the attached chain to
       the walker, which returns those descriptors as dropped.
     - ``test=init``
     - ``test=init`` passes at 0aaa602 and at the RTL freeze (4537327).
   * - 11
     - The park pair's two 16.72 um macros at x 0 to 42 leave a channel of 8.6 um, not the 20 um that the plan gave
       for every pair.
     - low
     - The plan states 8.6 um for the park pair.
     - ``scripts/check_floorplan.tcl`` in CI
     - The floorplan check holds the pairs' orientation and pin faces. It does not measure the channel width, which ``flow/macros.tcl`` sets.
   * - 12
     - One source sends PSN 0, 1, 128 and 2 back to back at W = 128. The commit mask of PSN 1 covers indices 0 and 1.
       When EX applies it to the version for PSN 2, index 0 already holds PSN 128, so that bit is cleared. PSN 128 is
       then requested again, and a second copy of it is accepted.
     - high
     - FZ forms a commit mask for WB and a separate bypass mask, which starts at the new base index of the
       same-source operation ahead. EX applies the bypass mask of the operation two ahead.
     - ``test=same_source``, ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - 13
     - A source init issues while the walker is partway through that source's chain, which has already left the
       detached-chain queue. The walked entries re-enter and the remainder reattaches into the new window. With the
       detached-chain queue full, the init also has nowhere to hand over its own chain at WB.
     - high
     - A source init takes a detached-chain queue slot as a credit at issue, and waits while the walker, the
       detached-chain queue, the re-entry queue or a pending reattach holds anything of its source.
     - ``test=init``, ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - 14
     - The block of port 0 answers a READ with a frame of hop count 0. The block of port 1 receives that frame with
       hop count 0 and handles it as a request of its own, so it can execute a write that was never sent to it.
     - high
     - Responses have their own command codes (READ_OK, WRITE_OK, ERROR), and every node forwards a response, or an
       unknown command, unchanged.
     - ``test=ring``
     - ``test=ring`` passes at 0aaa602.
   * - 15
     - At W = 128 a source has 2 to 127 received and PSN 128 and 129 parked at base 0. PSN 0 moves the base to 1,
       which detaches the chain, and the walk re-enters 128 and relinks 129. PSN 1 arrives during the walk, and the
       re-entry of 128 then moves the base to 129. The reattach restores a gap counted from base 1, so 129 sits at
       the base waiting for an advance that only its own resend can bring.
     - medium
     - A reattach operation carries the remainder's trigger. WB checks it against the newest base and detaches the
       chain again at once if the remainder's lowest PSN is already inside the window.
     - ``test=park``, ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - 16
     - A source has 1 to 127 received and then sends 0, 128, 129, 130 and onward, one a cycle. PSN 128 follows 0 too
       closely, sees the old base and recirculates. The stream behind it keeps the source in EX and FZ every cycle,
       so 128 never issues again and every re-entry behind it waits too.
     - high
     - While a recirculated operation waits at the head of the re-entry queue, new arrivals of its source are not
       issued.
     - ``test=same_source``, ``make model`` (roe_pipeline)
     - Bench runs pass at 0aaa602 and at the RTL freeze (4537327), and ``make model`` passes.
   * - P1
     - One source sends PSN 0 to 4 in order, issued in cycles 1, 3, 4, 6 and 7 (W = 4 in the model). Operation 1
       takes its version from operation 0 at the WB input, which under the plan's wording is operation 0's merged
       bitmap with its old base 0. Operation 2 takes operation 1's version from FZ with no operation of the source
       at WB, so nothing moves the base, and the pattern repeats. PSN 4 sees base 0 and d = W, and recirculates
       although the base is 4. At full width an in-order stream with such gaps recirculates from PSN W onward, which
       costs rate and latency.
     - high
     - A version taken from the WB input alone is that operation's merged bitmap less its commit mask, with its new
       base and base index.
     - ``make model`` (roe_pipeline), ``test=same_source`` (one source at one descriptor every two cycles)
     - ``make model`` and ``test=same_source`` pass at 0aaa602.
   * - M1
     - PSN space 16, W = 3, base 14, one detached-chain slot. The sender sends 14, 15, 0, 1 and 2. PSN 0 arms the
       source and 1 parks. PSN 14 moves the base to 15 and detaches chain {1}, which fills the queue. PSN 2 parks on
       a new chain, and 15 moves the base to 1, but the detach of {2} is refused and the chain stays attached with
       its lowest PSN inside the window. A resent 2 and a resent 1 are accepted, and the base reaches 3. At the next
       check the bitmap is empty and only the stale chain {2} is attached, so the plan's rule asks for PSN 3, which
       was never sent.
     - medium
     - A timer check sends a request only when the bitmap is not empty, or a chain is attached whose lowest PSN is
       still beyond the window. With only a chain that has entered the window, the check retries the detach and arms
       again.
     - ``make model`` (roe_messages)
     - ``make model`` passes.
   * - P2
     - W = 4. PSN 4 parks and arms the source. PSN 0 moves the base to 1 and detaches the chain, and 4 re-enters and
       is accepted, which leaves a hole at 1 to 3 with the source armed. An init of the source issues in cycle 14,
       the source's slot comes due in the same cycle, and its timer check issues right behind the init. The init's
       WB clears the armed bit, and the check then reaches a source that is not armed. Had the source armed again
       in between, it would hold two wheel entries, which breaks the sizing of 512 entries in 127 slots of six.
     - medium
     - An init keeps the armed bit and sets a stale bit. The pending entry comes due as usual, sends no request, and
       arms the source again only if the new window has a hole.
     - ``make model`` (roe_pipeline), ``test=init``
     - ``make model`` and ``test=init`` pass at 0aaa602.

Write staging at the macro rows
-------------------------------

In the sign-off of run r07 the worst setup path ran from the write-back buffer's drain select to the write data of
bank 7 (``u_ctx_bank7``, pin ``wd_in``) and missed by 139.2 ps at SS. The change launches each macro row's write bus
from a write-staging register. The write-back buffer keeps each entry until its staged write lands, a staged write
lands only when no waiting issue candidate may read its bank, and the north row shares its entry select with RD. The
specification describes it in the section Write-back buffer. This later change to the architecture gets the same
review as the plan, against the requirements, the specification and the change alone, with concrete cases worked
through it. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - Hold at the macro write-data pins. The staging register drives ``wd_in`` with no logic between, where the
       select and the pack used to give the path delay. It must cover the macro's 50 ps hold, its derate, the hold
       uncertainty (10 ps in B0) and up to about 30 ps of SRAM clock lateness, on up to 512 bits a row, in channels
       of 20.5 um.
     - risk
     - Hold repair with the SRAM pins' extra margin of the tree stage, counted in the hold-buffer share
     - FF hold report on ``wd_in`` of a routed layout, at 5 ps and at 10 ps uncertainty
     - open, no layout of this RTL yet
   * - W2
     - Long paths on the staging register's gate enable and on the landing signal. The enable starts at the issue
       candidates' registers (intake at the west edge, wheel at the north-east), crosses to the macro row through an
       8-to-1 select and meets a gate clocked ahead of its registers. The landing signal returns to the buffer's
       valid bits and credit count in the same cycle.
     - risk
     - A copy of the landing decision formed inside the buffer, if the reports show them tight
     - Setup report on the gate enable, ``buffer_credits`` and ``entry_valid`` after routing
     - open
   * - W3
     - Few-flow traffic on the north row. Each copy that RD takes from the buffer withdraws the north row's offer,
       and repeating north sources mixed with new ones then fill the buffer and stall issue. A cycle model gave 0.85,
       0.75 and 0.74 descriptors a cycle for three such patterns against 0.96, 0.89 and 0.87 before, and 1.00 for
       random sources in both.
     - risk
     - None needed for the requirement, since every case stays above the 0.53 a cycle of minimum-size frames and
       the specification lets such traffic run slower
     - ``test=few_flow``, with the buffer occupancy from an RTL build that defines ``ROE_BUFFER_PROBE``
     - ``test=few_flow`` passes at de91746. The north patterns take 0.67 to 0.82 descriptors a cycle with up to
       10 of 12 entries valid, random sources 1.00, and the south twins 1.00 and 0.86.
   * - W4
     - The comment on the offer choice says that it skips banks a waiting candidate may read, and the code does
       not. The landing rule keeps the design correct, but such offers are wasted.
     - note
     - Correct the comment, or add the term to the choice
     - Reading
     - open
   * - W5
     - The zero word after reset needs the core reset held for at least two cycles. The first reset cycle writes the
       word staged before the reset into row 0 of every bank, and later cycles overwrite it with zero.
     - note
     - State the two-cycle need in the specification, well inside the 40 ns minimum reset
     - ``test=resets``
     - stated in the specification (write-back buffer, reset); the bench's resets are longer
   * - W6
     - Two sentences of the specification are too broad. Only the write data has no logic after the staging register,
       since ``ce``, ``we`` and ``addr`` still have some, and "no free slot" should read "no credit".
     - note
     - Correct the wording
     - Reading
     - corrected in the specification
   * - W7
     - Whether sharing the north select with RD saves more area than the two staging registers add.
     - question
     - Answered by synthesis: 7,652.3 um2 of scan netlist with separate selects, 7,521.6 um2 with the shared one,
       against 7,532.6 um2 before the change
     - ``make synth``, floorplan log
     - answered
   * - W8
     - Whether the pipeline model covers the read copy predicted at issue, the north row's withdrawn offer, a landing
       blocked by a candidate that cannot issue, and both rows at once.
     - question
     - The model holds a staged write at most once and only in its first two scenarios, and the RTL can hold it
       longer, so the answer is partly
     - ``make model`` (roe_pipeline)
     - open

Cases worked through without a fault: a read between issue and RD with a landing in between, every way an
operation of the same source can be ahead, a same-source commit at the offer, at the landing and while the write
is held, a staged write replaced before it lands, credits when a landing and a coalescing commit fall in one cycle,
the credits-at-zero way out of a full buffer, half rate on a single bank, the park gap, core and ring resets, two
rows and two banks at once, and the latency, still 6 cycles.
