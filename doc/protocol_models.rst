.. ==========================================================================
.. protocol_models.rst: Murphi models of the close link and group stage
.. ==========================================================================

=================================================
Auction scheduler: model checking of the protocol
=================================================

1 Models
========

Two Murphi models check the ordering and replay rules of the block before its
RTL is written. The close link model covers the close sequencer, the fences of
the book engine, the fence timeout and the host's RETIRE write. The group stage
model follows one series through the three-phase rounds cycle by cycle, with
the index way and its write buffer, the terms, the side lane, the event lane,
the wheel engine's row order and the close acknowledgments. Both are checked
with Rumur (Debian package ``rumur``), and each verifier is compiled with
``gcc -std=c11 -O2 -mcx16`` and run with four threads. Idle fields are
undefined, so that a register that holds nothing adds no states.

Each model is run as written and must pass, and in the variants listed in
sections 2.4 and 3.4, where one switch is set false, it must fail with the
named counterexample. The runs of the model as written are listed below
(four threads, ``--pack-state off``).

.. table:: Runs of the models as written

   ============ ================ ============ ========== ======== ========
   Model        File             States       Rules      Time     Memory
   ============ ================ ============ ========== ======== ========
   Close link   close_link.m     499,152      5,841,056  11 s     36 MB
   Group stage  group_stage.m    1,204,768    9,905,776  217 s    93 MB
   ============ ================ ============ ========== ======== ========

The times include the liveness proof, which takes about 170 s of the group
stage run. The limit for a run is five minutes, four threads and 8 GB.

2 Close link model
==================

2.1 Contents
------------

The close queue feeds the sequencer one close at a time. A close takes the
next tag when it is loaded into the output register, transfers, and is then
in flight until its fence arrives or a RETIRE write releases it. The release
queues the close's result. The book engine holds each transferred allocation
until it sends its fence. A fence in transit can be delivered late, in any
order, twice or never, and a fence with any tag but the awaited one can arrive
at any time. The fence timeout can expire at any time while a close is in
flight, so every nonzero CONTROL value is covered. The host reads STATUS,
writes RETIRE with the tag that it read, and then writes 1 to
``fence_timeout``. Both writes cross to the core with any delay, one transfer
at a time. Starts share the result queue, and the publisher takes results at
any time.

Its sizes are listed below.

.. table:: Close link model sizes

   ==================== ========== ===========
   Item                 Model      Block
   ==================== ========== ===========
   Fence tags           4          256
   Close queue          2          20 to 48
   Result queue         2          8
   Fences in transit    3          unbounded
   Host transfers       1          1
   ==================== ========== ===========

The tag counts modulo 4 and is compared exactly as the 8-bit tag, so the rules
are unchanged. Only the distance at which a late message meets a newer close
with its tag shrinks from 256 closes to 4 (section 2.3).

2.2 Checks
----------

Every close carries its number, which stands for its data. The checks are:

- ownership: a close is released only by a fence of its own allocation or by
  a RETIRE write whose tag was read while that close was in flight;
- order: the close in the output register or in flight is always the next one
  after those already acknowledged, and its tag is one behind the next tag;
- data: the publisher sees the close results once each, in close order, each
  carrying the number of the close that was acknowledged;
- deadlock: from every state the close link can return to idle with every
  result taken (liveness, in the sense that such a state stays reachable).

No rule of the book engine depends on the event link, which is the condition
of the interface specification, section 5.4. Coverage points confirm that a
late fence releases a timed-out close, that a RETIRE write releases one, that
a RETIRE write is ignored after a late fence, and that a fence of an earlier
close and a fence with no close in flight are ignored.

2.3 Decisions not settled by the specification
----------------------------------------------

The model rests on the following choices.

1. A close is timed out from its own timeout until it is released. The
   ``fence_timeout`` status bit is a separate sticky bit. A RETIRE write acts
   only on a close that has timed out itself, not on one that follows a
   timed-out close.
2. A fence and a RETIRE write for the same close in one cycle release it once.
   The fence acts and the write is counted as ignored.
3. A corrupted fence that carries the awaited tag cannot be told from the real
   one, so a wrong tag is any tag but the awaited one.
4. A fence, and a RETIRE write since the host's STATUS read, never outlive 255
   further closes. The model drops such states (a Rumur assumption), because
   with 4 tags a late message would otherwise meet a newer close after 4
   closes. The interface specification does not state this limit (section
   2.4, counterexample C2).
5. The book engine accepts a close while it still allocates an earlier close
   that a RETIRE write has released. The interface specification does not say
   so (counterexample C3).
6. The host retires a close on a live indication that the close in flight has
   timed out. STATUS has no such bit today (counterexample C4). The model
   reads it as ``fence_waiting`` together with a timed-out close in flight.

2.4 Counterexamples
-------------------

Each variant below sets one switch false. The traces are the shortest ones,
from a single-thread run.

.. table:: Close link counterexamples

   ==== ====================== ========================= =============================================
   Name Switch set false       Check that fails          Meaning
   ==== ====================== ========================= =============================================
   C1   ``RETIRE_HAS_TAG``     ownership                 RETIRE without a tag releases the next close
   C2   ``LATE_LIMIT``         ownership                 a fence 256 closes late releases a new close
   C3   ``ENGINE_OVERLAP``     unexpected message        a close reaches a book engine still allocating
   C4   ``LIVE_TIMEOUT``       deadlock (liveness)       a clear of the sticky bit hides a new timeout
   ==== ====================== ========================= =============================================

**C1, RETIRE without a tag (13 steps).** Close 0 transfers with tag 0 and
times out. The host reads STATUS and sees tag 0 awaited. The late fence of
close 0 arrives and releases it. Close 1 transfers with tag 1 and times out.
The host's RETIRE write now reaches the core and, lacking a tag, releases
close 1, whose allocation was never fenced. With the tag, the write carries 0,
does not match tag 1, and is ignored. This is the case of the interface
specification, section 6.2 (host retire and a late fence). Bench scenario:
hold one fence back past the timeout, write RETIRE with the awaited tag, then
deliver the fence before the write lands and make the next close time out
before it lands. The next close must stay in flight, RETIRES_IGNORED must count
1, and no result may come out for the next close until its own fence.

**C2, fence 256 closes late (28 steps).** The fence of close 0 is duplicated.
One copy releases close 0, closes 1 to 3 follow with their own fences, and
close 4 transfers with tag 0 (tag 0 again after 256 closes in the block). The
other copy arrives and releases close 4. The block cannot tell the two apart,
so the interface specification must require that the book engine never
delivers a fence 256 or more closes after its close, and that the host writes
RETIRE within 255 closes of its STATUS read. Bench scenario: deliver a
duplicate fence 1, 100 and 255 closes late. Each must be ignored and counted
in FENCES_IGNORED.

**C3, book engine allocating one close at a time (10 steps).** Close 0
transfers and times out while the book engine still allocates it. The host
retires it, so close 1 transfers while the book engine has not yet answered
close 0. A timeout does not mean that the fence was lost, so a RETIRE write can
always do this. The interface specification must state that a book engine
accepts a close while an earlier allocation is unfinished once that close has
been retired, or that the host retires only a fence known to be lost. Bench
scenario: a book engine model that answers close 0 only after the timeout and
the RETIRE write, while close 1 transfers. Both allocations must be fenced and
the late fence of close 0 ignored.

**C4, sticky timeout status only (liveness).** The host reads STATUS with
``fence_timeout`` set, retires close 0 and sends its write of 1 to clear
``fence_timeout``. Before that write lands, closes 1 and 2 complete, close 3
transfers, times out (setting ``fence_timeout`` again) and loses its fence.
The clear then lands and removes the only sign of the new timeout, so the host
never reads it and close 3 is never released. STATUS should carry a live bit
set while the close in flight has timed out, or the interface specification
should tell the host to retire on ``fence_waiting`` with an unchanged awaited
tag. Bench scenario: a CONTROL timeout of a few cycles, a RETIRE write and a
write of 1 to ``fence_timeout`` back to back, and the next close's fence
dropped. The close in flight must remain visible as timed out to the host.

2.5 Left out
------------

The close link model leaves out the close queue's credits (four entries for
each event and expiry), the fence port register and cycle timing, the counters,
a CONTROL timeout of 0 (which disables retirement by design), a host that
writes a tag it did not read, resets, and the book and gateway links beyond
the close and result queues.

3 Group stage model
===================

3.1 Contents
------------

One rule firing is one ``clk`` cycle, and the phase counts 0, 1, 2. The
operations of one round are placed as follows.

.. table:: Operation steps in the group stage model

   ====== ======================================== ==============================================
   Phase  Side operation (issued in phase 0)       Book event (transferred at the end of phase 0)
   ====== ======================================== ==============================================
   0      s0: issue, index read; s3 of the         c3: terms registered; c6: terms write-back
          previous one: computation
   1      s1: select, start allocates and writes   c1: index read; c4 of the previous one:
          terms, expiry reads terms                evaluation, index write queued
   2      s2                                       c2: select with bypass, terms read; index write
                                                   from the buffer
   ====== ======================================== ==============================================

The model holds one series in one index way. Its entry lists the members in
start order. Each row has terms (remaining size and, as a checker tag, the
auction that wrote them) and a state (free, allocated, open, closed). The
write buffer is a queue that lands its oldest queued entry in every phase 2.
An entry for the series drops every older one, and a landed entry stays
visible until the end of the next phase 1, when the event that read the index
in the landing round has been evaluated. A computation takes its final group
from the newest series entry in the buffer, or else from its own early view.
The write-back register holds the terms that the last event changed. It is
rewritten in every phase 1, lands in the next phase 0, and is forwarded to the
side computation of that phase 0 and to the evaluation of the next phase 1.
The wheel engine completes each row's requests in order (append, then unlink)
and rows in any order. A row is released once its close is acknowledged and
its unlink is done.

The inputs of each cycle are free: a quote, a response or an event of another
series (which queues an index write for another set of the same way) in
phase 0, a start in phase 0, and in phase 1 the members that the event
crosses, the size of a response (1 or 2) and the walker's find of a linked
open auction. A close is loaded the cycle after its decision and sent the
cycle after that, and its acknowledgment can come in any later cycle.

Its sizes are listed below.

.. table:: Group stage model sizes

   ========================== ========== ===========
   Item                       Model      Block
   ========================== ========== ===========
   Banks                      2          4
   Rows in each bank          1          256
   Members of a series        2          4
   Series and ways            1 and 1    512 and 2
   Write buffer of one way    2          set in the RTL
   Remaining size             0 to 2     20 bits
   Starts waiting             2          2 (skid buffer)
   ========================== ========== ===========

Requests collide at this size: events, starts and expiries of one series meet
in adjacent rounds, two starts follow back to back, a row is released and
taken again within a few rounds, and the index write buffer fills. Two rows in
each bank were tried and exceeded 17 million states in 15 minutes, so the
model was cut down to one.

3.2 Checks
----------

The checks are:

- ownership: an open row holds exactly one member of the series, members lie
  in different banks, a row is taken only when no expiry, queued close or
  wheel request names its old auction, an expiry closes only the auction it
  was issued for, a write-back never lands on a newer auction, and every
  acknowledgment finds its row closed;
- data: every computation sees the newest group, the terms used by every
  evaluation and every expiry close are the newest ones, and the index (its
  newest buffered entry, or else the way) always lists the open auctions;
- order: closes leave in start order, nothing closes twice, every start is
  admitted in arrival order, an unlink never precedes its append, and the write
  buffer never overflows;
- deadlock: from every state a state stays reachable where every auction has
  closed, every row is free and every queue and pipeline is empty (liveness).

Coverage points confirm that each of these occurs: a write dropped by a
younger one, a start seen by an event before its fold-in, an event view listing
a member closed since, terms forwarded to the next event, a start issued again
and a start refused, a waiting expiry cancelled, an expiry that finds its
auction closed, an unlink queued behind its append, a side operation held for
write buffer room, and a row released and taken again. Removing in turn the
bypass of an allocated start, the visibility of landed entries, the forwarding
to back-to-back events, and the room for the event in flight each produced a
counterexample in trial runs outside ``make model``, so each of them is
needed.

3.3 Decisions not settled by the specification
----------------------------------------------

The model rests on the following choices.

1. A side operation issues in phase 0 only when the queued (not landed) write
   buffer entries, plus one for the side operation computing in that cycle,
   one for an event in cycles 1 to 3 and one for itself, fit the depth. With a
   depth of 2 the buffer never overflowed. An event accepted in the same cycle
   is not counted.
2. The issue is decided from the state at the start of the phase-0 cycle. An
   expiry whose auction is closed by that cycle's computation still issues,
   and then finds its auction closed.
3. While a start that found no room in its early view computes, no other start
   issues. If it is issued again, it takes the next side slot ahead of a
   waiting expiry. Otherwise starts and expiries alternate (counterexample G3).
4. A start that allocated a row is always folded in. Only a start without an
   allocation can be refused, so a row is never released on refusal.
5. The side computation takes terms from the write-back register, as the event
   evaluation does. The architecture plan names this forwarding only for
   back-to-back events (counterexample G1).
6. The walker does not take an auction that a computation closes in the same
   cycle, so the cancellation of the interface specification, section 6.6,
   covers the walker's find in that cycle (counterexample G2).
7. Dropping an older entry for the same set is not needed for correctness
   while the buffer drains in order. With the drop removed the model still
   passes (1,267,552 states). The drop only frees buffer room.
8. The close acknowledgment may come three cycles after the close decision,
   one cycle sooner than the block can give it, so that row reuse is tried
   early.

3.4 Counterexamples
-------------------

Each variant below sets one switch false. The traces are the shortest ones,
from a single-thread run, and cycles are counted from the first cycle after
the clear (phase 0).

.. table:: Group stage counterexamples

   ==== ====================== ========================= ===================================================
   Name Switch set false       Check that fails          Meaning
   ==== ====================== ========================= ===================================================
   G1   ``SIDE_FORWARD``       data                      an expiry close carries a stale remaining size
   G2   ``WALKER_SEES_CLOSE``  ownership                 a row is taken while an expiry names its old auction
   G3   ``START_HOLD``         order                     a younger start is admitted ahead of an older one
   ==== ====================== ========================= ===================================================

**G1, no terms forwarding to the side computation (16 cycles).** A start of
size 2 is admitted as auction A (cycle 6). A response event transfers at the
end of cycle 9, and the walker finds A due in cycle 10. A's expiry issues in
cycle 12. In cycle 13 the response fills 1 of A's 2 and the expiry reads A's
terms, which still hold 2. The write-back of 1 lands in cycle 15, the cycle in
which the expiry computes, so without forwarding its close reports a remaining
size of 2. Bench scenario: a response that partly fills an auction in one round
and that auction's expiry issued in the next round's side slot. The close
result must carry the size left after the response.

**G2, walker find in the cycle of a close (20 cycles).** Auctions A (bank 0)
and B (bank 1) are open and linked. A's expiry issues in cycle 12. In cycle 13
a quote crosses B, closing B and sweeping A, and in the same cycle the walker
finds B due. Its cancellation sees only expiries already waiting, so B's
expiry waits on. A start arrives and wins the next side slot, both closes are
acknowledged and B's unlink completes, and in cycle 19 the start takes B's
row while B's expiry still names it. Issued later, that expiry would close the
new auction. Bench scenario: a quote evaluated in the cycle in which the walker
reaches the expiry tick of the auction that it closes, then a start of the same
series with fast fences. The new auction must not close with reason 2 before
its own expiry tick.

**G3, younger start issued past one that must be issued again (19 cycles).**
Starts S1 and S2 are admitted to banks 0 and 1, and a quote closes S1's
auction (cycle 10). Start S3 issues in cycle 12 and finds no free row in
cycle 13, because S1's row waits for its acknowledgment. The row is released
in cycle 14. In cycle 15 S3 computes, finds the row free in its final view and
must be issued again, but without the hold start S4 issues in that slot, takes
the row and is admitted ahead of S3. Bench scenario: two starts back to back on
a series whose only permitted row is released between the first start's
allocation and computation cycles. The admitted results must come in start
order, and the first start must get the row.

3.5 Left out
------------

At this size the model leaves out the choice of the lowest free row within a
bank, a start taking another row of a bank whose first row awaits release,
series of three and four members, the series-full and set-full refusals
(codes 1 and 2 apply only through a member count of 2), a second series in
the same set, way selection and tag compare, the other way and its buffer, the
closes and side operations of other series, the close queue and result queue
credits, fence loss and retirement (section 2), the timebase, the walker's
tick and the slot lists, the four-cycle expiry decision delay, the lap check,
results of refused starts, and resets.

The walker's pass over a slot is also left out. An auction is appended to its
slot only after its fold-in, through the wheel engine's queue. If the
timebase has already reached the expiry tick (a window of 1 and a jump of the
timebase), the walker can pass the slot before the append lands, and the
auction then waits for the walker tick to come round after 65,536 ticks. The
interface specification, section 6.3, says that no auction is missed, so the
walker must hold while an append to a slot at or behind its tick is pending,
or such an append must expire at once. Bench scenario: starts with a window of
1 during a burst of wheel requests while the timebase jumps ahead. Every
auction must expire within the stated lateness.

4 Running the models
====================

The models are run with ``make -C model/murphi model``, outside CI. The
target installs nothing and fails at once if ``rumur`` or ``gcc`` is missing.
It builds every configuration under ``build/murphi``, runs it with four
threads, a limit of 300 s and 8 GB of virtual memory, and prints one line for
each configuration. The target fails if a configuration of a model as written
finds an error, an uncovered point or a deadlock, if a variant finds no
counterexample or another one, or if a run times out or prints no state count.

5 Bench scenarios
=================

The counterexamples call for the following testbench runs.

.. table:: Bench scenarios from the counterexamples

   ==== =================================================================== =====================================
   From Stimulus                                                            Expected
   ==== =================================================================== =====================================
   C1   fence held past the timeout, RETIRE with the awaited tag, fence     next close stays in flight,
        delivered before the write lands, next close timed out              RETIRES_IGNORED counts 1
   C2   duplicate fence delivered 1, 100 and 255 closes late                ignored, FENCES_IGNORED counts each
   C3   book engine answers a close after its timeout and RETIRE, while     both allocations fenced, late fence
        the next close transfers                                            ignored
   C4   short CONTROL timeout, RETIRE and clear of fence_timeout back to    the timed-out close in flight stays
        back, next fence dropped                                            visible to the host
   G1   partial fill by a response, expiry of that auction in the next      close result carries the size left
        round's side slot
   G2   quote closing an auction in the cycle the walker reaches its        new auction in that row is not
        expiry tick, then a start of the series with fast fences            expired early
   G3   two starts back to back, the only permitted row released between    admitted in start order, first start
        the first start's allocation and computation                        gets the row
   3.5  window 1, timebase jump, burst of wheel requests                    every auction expires
   ==== =================================================================== =====================================
