.. ==========================================================================
.. 2026-12-25-function-1.5.rst: book link with multi-close events
.. ==========================================================================

=====================================================
Run function-1.5: book link rounds of 1 to 4 closes
=====================================================

1 Change
========

On release 1.4's RTL the book link's ready also needed room for 16 more
unlinks in the wheel engine's queue of 64, and events that each close two
to four auctions with fences returned at once held the link on that queue
while the close queue had room (run function-1.4, section 3). Commit
e2ae70f takes the ready from the close queue's room alone. The close
sequencer counts closes loaded less unlinks completed and loads no close
while that lag is ``64 - CLOSE_QUEUE_DEPTH`` or more (16 at the depth of
48). Closes that are not loaded hold close queue entries, so at most 64
unlinks wait at any depth (specification, section 5).

2 Tests
=======

The bench and the reference model changed in commits 4e75cc9, 1556013,
ac6568d and b841888. Each run was made with ``signoff run --only
design,bench`` or ``--only design,bench,coverage,mutants`` in its own
output folder.

.. table:: New and changed tests

   ============ ================================================================
   Run          Test
   ============ ================================================================
   backpressure book link rounds of 100 events closing 2, 100 closing 3 and
                60 closing 4 auctions, fences returned one edge after each
                close; any round without its event while section 5's credit
                rule gives the close queue room fails, and every close, fence
                and result is checked, with the counters and the open count
   backpressure an expiry cancelled while it waits for close queue room takes
                no room afterwards
   backpressure each book link round starts once no close has been sent for
                1,024 cycles, and the model then counts released rows as free,
                so that every start must take the lowest free row
   latency      waits out the close sequencer's hold before its second
                extreme-limit quote
   (model)      an event counts as idle for the decision-latency check only if
                no close was sent in the 32 cycles before it, or fewer than
                ``64 - CLOSE_QUEUE_DEPTH`` closes in the 1,024 cycles before it
   ============ ================================================================

3 Results
=========

With the new bench and model on release 1.4's RTL (commit a7a5a93) the
backpressure run failed and the other eleven passed::

    book link with 100 events of 2 closes and fences returned at once: 100 rounds passed without their event while the close queue had room, first at cycle 28687 with at most 39 closes queued and 4 entries reserved (6.06 cycles an event)
    book link with 100 events of 3 closes and fences returned at once: 224 rounds passed without their event ... (10.03 cycles an event)
    book link with 60 events of 4 closes and fences returned at once: 171 rounds passed without their event ... (12.41 cycles an event)

On the new RTL all twelve runs passed (commit b841888). The bench check
took 68 s with its build.

.. table:: Book link rounds with fences returned at once (new RTL)

   =============== ================ ===========================
   Closes an event Cycles an event  Rounds lost with room
   =============== ================ ===========================
   1               3.00             0
   2               5.76             0
   3               9.70             0
   4               12.10            0
   =============== ================ ===========================

Coverage: 1,044 of 1,044 lines and 459 of 459 branches. Mutants: 30 of 30
caught, and 19 of 20 in control logic. The survivor is the one of run
function-1.4, the load enable of ``event_price_q`` in ``evaluator.sv``,
which changes no output. Wheel engine mutant 110 (the cancel by a
decision's first close held at 0) survived the first full run and is
caught by the cancelled-expiry phase. With the close sequencer's hold
removed by hand, the unlink queue reached 108 entries, and the bench
passed until the row check of commit b841888, which now fails on it
("start ... admitted as auction 1.66: row 34 is free").

4 Weaknesses
============

- The model cannot see the wheel engine's progress, so its latency rule
  rests on an engine bound that is reasoned, not proved: with nothing due,
  a queued unlink completes within 32 cycles and a close loaded over 1,024
  cycles ago has been unlinked. The 1,024-cycle settle of the book link
  rounds rests on the same bound.
- The rule leaves out many events of the random runs. Latency samples with
  seed 1 fell from 355 to 17 in ``workload``, 200 to 25 in
  ``fabric_reset``, 123 to 54 in ``series_mix`` and 65 to 11 in
  ``backpressure``; the directed ``latency`` run keeps its 39. Over seeds
  2 to 9, ``workload`` kept 21 to 33.
- The RTL's assertions on the lag and on every unlink push are stripped in
  the mutant runs, so there the row check above is the only cover of a
  lost unlink.
- With random register values before reset (``+verilator+rand+reset+1``)
  the assertion at ``side_lane.sv`` line 287 fires at 1 ns, before reset
  is applied. The sign-off's RTL runs do not randomize, and no run here
  did beyond that probe.
- Not run here: the gate-level runs, which the release run makes.
