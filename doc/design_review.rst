.. ==========================================================================
.. design_review.rst: findings on the plan and their coverage
.. ==========================================================================

=================================
Auction scheduler: design review
=================================

1 Review
========

The plan of the auction scheduler, now its specification, was read against
the requirements by reviewers who had no part in it. Each finding is a case
worked through the plan step by step until it failed. The plan was fixed
after each reading, and the specification holds the fixes.

2 Findings on the first plan
============================

The first reading found ten serious faults (R1 to R10) and eight lesser
ones (R11 to R18). They are listed below with the run that covers each.

.. table:: Findings on the first plan

   ==== ============================================== ======== ========================================== ========================== ======
   No.  Failing case                                   Severity Fix                                        Covered by                 Status
   ==== ============================================== ======== ========================================== ========================== ======
   R1   With a start taking two side operations and    serious  One side operation admits and folds in a   test=expiry_load           passed
        every auction ending by its timer, 24 cycles            start, and the wheel engine appends it
        needed nine side operations for eight slots,            afterwards. Six of eight slots are used.
        so a start came only every nine cycles.
   R2   With 28 of 32 close entries queued and a slow  serious  Credits. Every event and expiry reserves   test=backpressure          passed
        fence, two events three cycles apart each saw           four close entries and returns the unused
        four free entries and each closed four                  ones at load. A start reserves its result
        auctions, which needed 33. Expiries and the             entry, and a close leaves only with one
        result queue had the same gap.                          reserved.
   R3   A side operation read the index before an      serious  The group stage computes one operation a   group stage model,         passed
        older event's write landed, closed an auction           cycle in a fixed order, taking older       test=series_mix
        that the event had just closed, and wrote the           results from the write buffers.
        closed member back.
   R4   Keeping side operations out of rounds whose    serious  The rule is removed. Ordering with bypass  test=series_mix            passed
        event hit their series let 20 rounds of events          (R3) replaces it.
        hold a start for 60 cycles, with every later
        start and expiry behind it.
   R5   A fold-in held behind event writes to the same serious  A queued index write is dropped when a     group stage model,         passed
        way overwrote a younger group, so two auctions          younger one to its set and way is queued.  test=series_mix
        that a later event had closed came back and             An entry stays visible while an earlier
        were closed again.                                      read can still use it.
   R6   Two starts of new series hashing to a set with serious  Starts are single operations computed in   test=collide               passed
        one free way, back to back, both took that              order, so the second sees the first's
        way. The second overwrote the first, whose              entry and is refused with code 2.
        auction never closed.
   R7   Evaluating over two cycles moved the index     serious  The six-cycle schedule stays fixed, and    placed timing of the       passed
        write and the write-back into the side lane's           evaluation must fit one cycle, about 700   evaluation cycle,
        phases, and deferring them let the next event           ps at SS.                                  test=latency
        miss an update and close an auction twice.
   R8   An expiry under full event load found the      serious  Phase 1 of the terms half serves the side  test=expiry_load           passed
        terms half busy in every phase, so its close            lane, a write for a start and a read for
        had no remaining size.                                  an expiry.
   R9   The kit's SRAM models OR each write into the   serious  The project's own overwrite models of both every run (overwrite       passed
        word. The clear left unknowns, and a size of            macros, named in the sign-off              models of both macros),
        10 written back as 4 read as 14.                        configuration.                             test=workload
   R10  A write in the first cycle after the fabric    serious  ahb_hresetn is released synchronously and  test=core_reset,           passed
        reset was lost behind a two-stage                       timed as an input. A core transfer in the  test=fabric_reset
        synchronizer, and the core readies fell only            synchronizer window is discarded by the
        at the third edge after rst_n, so transfers             reset.
        slipped through.
   R11  A gated register group whose enable is low in  lesser   A gate is open while its domain is in      four-state simulation      passed
        reset kept its old value.                               reset.                                     after reset, gate-level
                                                                                                           runs from random starts
   R12  A window plus walker lag of 256 slots or more, lesser   The walker compares the full 16-bit expiry test=timebase              passed
        or a backward timebase step, expired auctions           tick. A backward step is flagged and the
        a lap early.                                            walker holds.
   R13  A lost or wrong-tag fence stalled the close    lesser   A fence timeout sets a status bit, and a   test=fences                passed
        link until a core reset.                                host write retires the awaited tag.
   R14  An auction closed early stayed at its slot's   lesser   The unlink is requested when the close is  test=timebase              passed
        head until its unlink, so the slot's expiry             decided, and the walker skips a closed
        could close it again.                                   head.
   R15  The terms half had only 18 bits left for start lesser   The expiry tick moved to the wheel half,   field layouts of the       closed
        time and state.                                         and the specification fixes every field.   specification (no test)
   R16  An outline of 186 by 124 um gave 56.9% with    lesser   About 188 by 125 um (55.9%), set from the  floorplan check            passed
        the plan's own figures.                                 first synthesis.
   R17  The block took the whole 3% of static drop on  lesser   Feed points at the bump pitch on the M9    IR drop check in sign-off  passed
        an assumed feed.                                        straps. The 3% is the block's share,
                                                                stated in the integration notes.
   R18  The index cycle with 145 um of wire and five   lesser   The budget uses 960 ps, which leaves 290   placed timing of the index passed
        hold buffers comes to about 960 ps, not 770             ps at SS.                                  cycle
        ps.
   ==== ============================================== ======== ========================================== ========================== ======

3 Findings of the second reading
================================

A second reading of the revised plan found five more cases (S1 to S5). A
reading of the fabric reset against an assertion at any time, which AHB-Lite
allows, found a sixth (S6). Each of them breaks a stated rule or stops the
block, so all are rated serious. They are listed below in the same form.

.. table:: Findings of the second reading

   ==== ============================================== ======== ========================================== ========================== ======
   No.  Failing case                                   Severity Fix                                        Covered by                 Status
   ==== ============================================== ======== ========================================== ========================== ======
   S1   A start issued again is overtaken by a younger serious  A start issued again keeps its place       test=series_mix, group     passed
        start of its series, which takes the bank or            (interface specification, section 6.5).    stage model
        row that the older start needed.
   S2   The index write buffer can overflow, because   serious  The buffer has a stated depth, and a side  group stage model,         passed
        nothing stalls the operations that fill it.             operation issues only when both ways have  assertion on the write
                                                                room for it and every operation in flight. buffers in the RTL
   S3   A host write after a fence timeout arrives     serious  RETIRE carries the tag and acts only on    test=fences, close link    passed
        after the late fence and retires the next               the awaited, timed-out tag (interface      model
        close's tag.                                            specification, section 7.4).
   S4   An expiry waiting for a slot closes a new      serious  A waiting expiry is cancelled when its     test=timebase, directed    passed
        auction that has reused its row.                        auction closes (interface specification,   (room contest, cancel
                                                                section 6.6). The walker's own path to     before reuse);
                                                                the same fault is W1.                      test=expiry_load (W1);
                                                                                                           group stage model
   S5   With the close queue full, the book link       serious  The book engine must return fences without test=backpressure, close   passed
        stalls, and a book engine that holds its fence          waiting for the event link (interface      link model
        until an event is accepted deadlocks.                   specification, section 5.4).
   S6   ahb_hresetn may fall at any time. A fall       serious  The fall reaches the AHB side through a    test=fabric_reset: falls   passed
        close to an hclk edge set the request flop              two-flop synchronizer, ORed with the raw   between edges in each
        while the bundle's clock gate missed the                input, and the synchronous release passes  cycle of a read and a
        edge, so the core repeated the previous                 straight through. The reset is low for at  write of CONTROL, at the
        access with its stale address and data.                 least 4 hclk cycles and high for 2 before  minimum lengths
                                                                it falls again (interface specification,
                                                                section 9.2).
   ==== ============================================== ======== ========================================== ========================== ======

4 Findings on release 1.3
=========================

Three more faults were found in the RTL of release 1.3 by cases worked
through it (W1 to W3). Each broke a stated rule, and each has a directed
test that failed on that RTL and passes on the repaired one. The repair of
W3 changes the wheel engine's queues and the close sequencer's loads
(specification, sections 5 and 6). That change was not read apart from these
cases; the bench runs, coverage and mutants cover it.

.. table:: Findings on release 1.3

   ==== ============================================== ======== ========================================== ========================== ======
   No.  Failing case                                   Severity Fix                                        Covered by                 Status
   ==== ============================================== ======== ========================================== ========================== ======
   W1   A quote closes the last of four auctions due   serious  A pass is dropped and its slot read again  test=expiry_load: the      passed
        in one slot while the walker works down the             when an unlink completes for the member    directed case and a
        slot. Its fence returns at once, and a start            that it is about to follow, for the next   random phase of closes
        of the same series takes the row. The walker            member of a member found due, or for the   just before the tick,
        follows the old tail's stale link into the row          pass's tail (specification, section 6).    quick fences and reuse
        and closes the new auction a tick early.
        A member checked as its unlink completes
        entered the due queue the same way.
   W2   After the 32-bit timebase wraps, the walker's  serious  The walker advances while the timebase     test=timebase: a wrap      passed
        tick stays at 0xFFFF and no auction expires             leads its tick by 1 to 2^31 - 1 ticks, so  with windows of 10 to 200
        again.                                                  the wrap is one more tick (interface       ticks, WALKER_TICK read
                                                                specification, sections 2.3, 6.3, 6.4).    across it
   W3   120 one-close events at every round with       lesser   Appends and unlinks wait in queues of      test=backpressure:         passed
        prompt fences: after 27 events the wheel                their own, 4 and 64 entries. The close     book-link rounds of both
        engine's work queue of 12 decisions holds the           sequencer loads no close while 64 -        cases and of events
        book link while the close queue is nearly               CLOSE_QUEUE_DEPTH loaded closes await      closing two, three and
        empty (4.56 cycles an event).                           their unlink, so the unlink queue cannot   four auctions with prompt
                                                                fill, and the book link's ready comes from fences, checked against
                                                                close queue room alone (specification,     the close queue's credits
                                                                sections 5 and 6).
   ==== ============================================== ======== ========================================== ========================== ======

5 Coverage
==========

Bench runs are named by the plusarg that selects them (``+test=NAME``). The
close link model and the group stage model are the Murphi models run by
``make model``. Timing, floorplan and IR drop rows are covered by the flow's
placed and signed-off runs and by the floorplan check.

A row stands at passed when its covering runs pass at commit db96727: the
twelve bench runs under ``signoff run --only design,bench``, the Murphi
models under ``make model`` and, for R16, the floorplan check. R15 is closed
by the field layouts of the specification, which no run tests. Of the rows
whose cover is the routed layout, R7 and R18 pass in run route-2, where
sign-off reads every path at SS with at least 5.8 ps of slack, so the
evaluation cycle and the index cycle both fit their one cycle (neither
cycle was reported apart). R17 passes in route-2 with 1.75% on VDD and
2.99% on VSS at sign-off's feed points, and the project's own drop check at
SS, run on route-1's layout, read 3.43% on VSS. R11 is covered by gate-level
runs from random starts (sign-off's gatesim) and by the four-state run of
the final netlist, both passing in route-2.

S6 and the directed runs that now cover S4 were added later. They stand at
passed because the twelve bench runs, line and branch coverage and the
mutants pass under ``signoff run --only bench,coverage,mutants`` on the RTL
of commit 2792d1c. Those runs are simulations without delays, so they cannot
show the race of S6 itself. They show that the AHB side holds the fall back by
two edges, that a fall in any cycle of an access gives either the requested
access or none, and that the reset acts within its minimum length.

W1 to W3 stand at passed because their tests failed on the RTL of release
1.3 and pass on the repaired RTL (run function-1.4), and the twelve bench
runs, coverage, mutants and the gate-level runs pass in release 1.4's
sign-off (run release-1.4-b, commit b20118d). W3 is passed in full. Its
book-link rounds in test=backpressure include events that each close two,
three and four auctions with prompt fences, which failed on the RTL of
release 1.4 and pass on the RTL whose close sequencer holds its loads for
the unlink queue (run function-1.5). The bench runs, coverage, mutants and
the gate-level runs pass in that RTL's sign-off (run release-1.5-c,
commit cb2ff12).
