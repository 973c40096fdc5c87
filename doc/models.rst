Protocol models
===============

The ordering and replay rules of Fretwork-ROE are checked in two Murphi models before the pipeline RTL is
written. The message model checks the protocol between a sender and the receive window. The pipeline model
runs the stages IS, RD, EX, FZ and WB cycle by cycle with the write-back buffer, the bypasses, the park chains,
the walker and the re-entry queue, and compares every commit with a reference window that applies the
operations one at a time in commit order.

Both models are kept small, at the size where two requests first collide: a window of 3 or 4 packets and a PSN
space of 16 instead of 2^24. A distance d is still computed modulo a power of two larger than twice the window,
and a PSN's bit is still (base index + d) mod W.

Running the models
------------------

You need the ``rumur`` package (``apt-get install rumur``). Then run::

    make model

This generates the checkers under ``build/model/``, compiles them with ``cc -O2 -mcx16``, runs each on four threads,
or on ``MODEL_THREADS`` if you set it, and prints one line per run. The target fails when a checker reports an error
or runs longer than five minutes. Each run leaves its log, with any counterexample, in ``build/model/RUN.log``.

To see each faulty rule caught, run::

    make model-switches

Each faulty rule is a constant in the model, false in the committed files. The target sets one or two of them
in a copy under ``build/model/``, checks on one thread so that the counterexample is the shortest one, and fails
if the checker does not report an error.

Message model
-------------

``model/murphi/roe_messages.m`` has a sender per source, a network that loses, duplicates (up to two copies of a
PSN in flight) and reorders descriptors, and a receiver with the window, the park chains, the detached-chain
queue, the walker, the re-entry queue and the timer. A timer check may come due at any time while its source is
armed. A resend request travels back on a channel that can lose it. The sender resends what is requested and
probes its last PSN once the network holds nothing of its source.

Every step is atomic. The checks are:

* A PSN is accepted at most once, and a duplicate is only reported for a PSN accepted before.
* The delivered-through PSN never moves back.
* A re-entered descriptor is never beyond the window.
* Every park entry has exactly one owner: free, an attached chain, the detached-chain queue, the walker or its
  remainder.
* The park gap is never later than the lowest parked PSN.
* A source with a hole is armed, and a resend request names only a PSN that was sent.
* From every state all PSNs can still be delivered, and no state is stuck.

Pipeline model
--------------

``model/murphi/roe_pipeline.m`` has two sources on one bank, so that they share the bank's read port, write bus and
write-staging register. One rule is one clock cycle. In each cycle the environment chooses whether a descriptor is
presented and of which source, which write-back entry, if any, is offered to the staging register, whether issue is
stalled for lack of an output credit, whether a wheel slot comes due, and whether a source init is written. The staged
write lands in every cycle in which the bank is not read and no operation of its source issues, except that in
scenarios 1 and 2 the environment may also hold it once, as a waiting candidate of its bank would. Its entry stays in
the write-back buffer until it lands, and stays after that if a commit has rewritten it. An offer replaces a staged
write that did not land. RD takes its copy from the write-back buffer, after the commit of that cycle and before a
landing. Each source sends a fixed script of PSNs, so the model explores every timing and interleaving of the scripts
but not other orders.

The checks are:

* The committed context (bitmap, base and base index) equals the reference window after every commit, and every
  record agrees with the reference's classification.
* Every descriptor gets exactly one record, and the delivered-through PSN of a source never moves back.
* Every park entry has exactly one owner, including a reattach operation in flight, and the gap is never late.
* A source has at most one wheel entry, and a timer check only reaches an armed source.
* EX always finds a version, and the op behind never holds an older new base than the op ahead.
* The newest stored context, taken from the write-back buffer, then the staging register, then the bank, equals
  the reference after every cycle.
* An op never recirculates without a re-entry credit, an in-order stream never recirculates, and no op
  recirculates more than twice.
* A recirculated op at the head of the re-entry queue is passed over at most six times.
* No descriptor parked or queued before a source init is classified against the new window.
* From every state, every descriptor can still be recorded and every park entry freed.

.. list-table:: Pipeline scenarios
   :header-rows: 1

   * - Scenario
     - Source 0 sends
     - Source 1 sends
     - Also allowed
   * - 1, bypass
     - 0, 1, 4, 2, 3
     - 0
     - drains
   * - 2, in-order stream
     - 0 to 7
     -
     - drains
   * - 3, park and walk
     - 4, 5, 6, 0, 1, 2, 3
     -
     - drains, stalls, timer
   * - 4, recirculation at the queue head
     - 1, 2, 3, 0, 4, 5, 6, 7, then any number of duplicates of 1
     -
     - drains
   * - 5, init during a walk
     - 4, 0, init to 8, 8
     -
     - drains, timer
   * - 6, re-entry credit
     - 4, 5, 1, 3, 0, 2, 6
     -
     - drains, stalls
   * - 7, init credit
     - 4, init to 8, 8
     - 4, 5, 1, 0, 6, 2
     - timer for a refused detach
   * - 8, far PSN behind an advance
     - one of 1, 0, 8, 2, 3, 4 or 1, 2, 0, 8, 3, 4 or 1, 2, 0, 9, 3, 4, 5 or 1, 2, 0, 10, 3, 4, 5, 6
     -
     - drains

Results
-------

.. list-table:: Committed models, ``MODEL_THREADS=4 make model``
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``roe_messages``
     - one source, PSN 14 to 2 (wraps), W = 3, 2 park entries, 2 re-entry slots
     - 68,977
     - 1 s
     - no error
   * - ``roe_messages_two_sources``
     - two sources of 4 PSNs, one copy of a PSN in flight
     - 3,379,348
     - 105 s
     - no error
   * - ``roe_pipeline``
     - scenarios 1 to 8, W = 4, 4 park entries, 5 re-entry slots, 1 detached-chain slot, one staging register
     - 615,934
     - 158 s
     - no error

Counting generation and compilation, ``make model`` took 4 minutes 50 seconds on four threads. Scenario 8 adds
19,556 states. On two threads the pipeline model took 253 s before scenario 8 was added, within a minute of the
five-minute limit, so run it on four threads.

Each row below restores one faulty rule. Cycle numbers are the cycles in which an op is at IS (it is in WB four
cycles later), and W = 4.

.. list-table:: Faulty rules and their counterexamples
   :header-rows: 1

   * - Faulty rule
     - Error reported
     - Shortest case
   * - A PSN's bit taken as PSN mod W
     - duplicate of a PSN never accepted
     - Message model, W = 3, base 14: 14 is lost, 15 is accepted at bit 0, and PSN 0 also maps to bit 0.
   * - EX does not apply the new base of the op two ahead, and a recirculated op reissues at once
     - in-order stream recirculated, op recirculated repeatedly
     - PSN 0 to 4 at IS 1 to 5: op 4 sees base 0 and recirculates. With 1, 2, 3, 0, 4, 5, 6, 7 at IS 1 to 8,
       ops 4 to 7 recirculate and reissue back to back, each again with base 0.
   * - WB takes a PSN behind its version's base as a duplicate without judging it against the newest base
     - duplicate differs from the reference
     - 1, 0, 8 back to back: 8 is at EX while 0, at FZ, holds the version with base 0, so d = 8. The newest base is 2,
       so d = 6 and 8 is beyond.
   * - A version from the op two ahead is taken without its commit mask and new base
     - in-order stream recirculated
     - PSN 0 to 4 at IS 1, 3, 4, 6, 7: every version keeps base 0, and op 4 recirculates.
   * - WB takes park head, gap and timer state from the version
     - source armed twice
     - PSN 4 and 5 at IS 1 and 2, both parked: both arm, and the second push loses the first entry.
   * - A staged write lands while an op of its source is at IS
     - no context version at EX
     - PSN 0 at IS 1 commits in cycle 5 and is offered in cycle 6. PSN 1 at IS 7 finds the entry and skips the bank
       read, and the staged write lands in cycle 7, so RD finds no copy in cycle 8.
   * - An entry leaves the write-back buffer when it is offered to the staging register
     - committed context differs from the reference
     - Source 0 sends PSN 0 at IS 1 and source 1 PSN 0 at IS 2. Source 0's entry is offered in cycle 6 and leaves
       the buffer. In cycle 7 its staged write is held, and source 1's offer replaces it, so source 0's base of 1
       is lost.
   * - A staged write frees its entry even when a commit has rewritten it
     - committed context differs from the reference
     - PSN 0 at IS 1 and PSN 1 at IS 3. The entry is offered in cycle 6 while PSN 1 commits into it, and the older
       word lands in cycle 7 and frees the entry, which leaves base 1 in the bank against base 2 in the reference.
   * - No re-entry credit at issue, re-entry queue of 2
     - re-entry queue full at recirculation
     - 4, 5, 1, 3, 0, 2, 6 at IS 1, 2, 3, 4, 5, 7, 8. The walker pushes 5 and 4 in cycles 11 and 12 while issue
       is stalled, and op 6 must recirculate in cycle 12.
   * - The walker re-enters every entry
     - re-entered descriptor beyond the window
     - 4, 5, 6 parked, 0 at IS 4: the walker re-enters 6 and 5, beyond base 1.
   * - A source init issues with ops of its source in flight
     - op behind holds an older new base
     - 4 at IS 1, 0 at IS 5, init at IS 6, timer check at IS 7.
   * - EX applies the commit mask, not the bypass mask, of the op two ahead
     - committed context differs from the reference
     - 0, 1, 4, 2 at IS 1 to 4: op 2 clears the bit that op 4 set, and the commit loses PSN 4.
   * - A source init does not wait for the walker
     - old descriptor classified against the new window
     - 4 at IS 1, 0 at IS 2 (detach in cycle 6), init at IS 8 while the walker holds the chain, re-entry of 4
       at IS 9.
   * - A source init takes no detached-chain slot
     - detached-chain queue full
     - Source 0 parks 4 at IS 1. Source 1 sends 4, 5, 1, 0, 6, 2 at IS 2 to 7 and detaches twice, in cycles 9 and
       11. The init of source 0 at IS 8 finds the queue full.
   * - Reattach restores the gap from the base at detach
     - gap later than the lowest parked PSN
     - 4, 5, 6 parked, 0 at IS 4 (detach at base 1), 1 at IS 12 (base 2), reattach at IS 14 with gap 1 although
       5 is already inside the window.
   * - Arrivals of a source pass its recirculated op at the queue head
     - recirculated op starved
     - 1, 2, 3, 0, 4 at IS 1 to 5 (4 recirculates), then 5, 6, 7 and duplicates of 1 almost every cycle.
   * - A timer check counts a chain at gap 0 as a hole to resend
     - resend request for a PSN never sent
     - Message model, W = 3, base 14, one detached-chain slot: the chain keeps a copy of 2 after 2 is accepted,
       and the check asks for PSN 3, which was never sent.
   * - A source init clears the armed bit
     - timer check of a source that is not armed
     - 4 at IS 1, 0 at IS 2, init at IS 14, and the source's slot comes due in cycle 14.

Rules the models fix
--------------------

The models rely on these rules, which the architecture's text leaves open:

* A version taken from the op two ahead is that op's merged bitmap without its commit mask, with its new base.
  Otherwise an in-order stream issued with one-cycle gaps never moves the base in the versions.
* A timer check with no progress sends a resend request only when the bitmap is not empty or the chain is
  attached with a gap above 0. At gap 0 the chain may hold only PSNs already received, so the check retries the
  detach and re-arms.
* A source init keeps the armed bit, so that the wheel entry that is already there stays the only one.
* A source init takes effect at its issue. It starts the new window in EX so that ops behind it bypass the new
  window.
* An op takes a re-entry credit at issue when an op of its source is in RD or EX, because only such an op can
  take a lagging version.
* WB lowers the gap by the new base minus the base of the commit it takes the park and timer fields from.
* A write-back entry can be offered to the staging register in the cycle in which its source commits. The older word
  is staged, and the entry then stays with the new context after the write lands.
* An entry leaves the write-back buffer only when its staged write lands, and a write does not land while an op of
  its source issues. An op in RD takes its copy before a landing in the same cycle.
* The walker takes a detached chain in the cycle after the detach and holds its remainder until the reattach
  operation issues.

With the first rule in place the model also passes without the two recirculation holds (a recirculated op not
reissued while its source has an op in EX or FZ, and arrivals held behind it). They are kept.

The RTL takes these rules up in a few other forms, which the models do not contain:

* The pipeline keeps a park trigger, the base at which the lowest parked PSN enters the window, instead of a gap,
  and the bank word stores it as a saturating distance from the base. A trigger needs no update on an advance, so
  the rule on lowering the gap has no counterpart.
* Recirculated ops have their own queue, apart from the walker's re-entries, and every op that classifies takes a
  credit for it at issue.
* A recirculated op also waits while its source has an op in RD.
* A staged write lands only in a cycle in which no waiting issue candidate may read its bank, which is a subset of
  the cycles in which the model may land it. The RTL can hold a write for several such cycles, and the model holds
  it at most once, and only in scenarios 1 and 2, apart from the cycles in which the bank is read.
* The north row shares its entry select with RD and withdraws its offer in a cycle in which RD needs a copy from
  the buffer. Offers in the model are free choices of the environment, so a withdrawn offer lies within what it
  covers.
* The walker takes two or three cycles for each entry and holds its remainder until the reattach op commits.

What the models leave out
-------------------------

The message model has no timing and no pipeline, no source init, no register ring and no enables. The sender
sees the delivered-through PSN directly.

The pipeline model has one bank and one write bus with its staging register, and a write-back buffer with one entry
per source that never fills. Output FIFO credits are the stall input. A wheel slot comes due when the environment
chooses, so slots, staging and lap bits are not modelled, and neither is the content of a resend request. Park memory
port conflicts, the free-entry prefetch and drops for a full park buffer are left out (the park buffer is sized so it
never fills), and the intake holds one descriptor. Orders other than the eight scenarios' scripts are not explored.
