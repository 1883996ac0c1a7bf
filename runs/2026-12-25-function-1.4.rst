.. ==========================================================================
.. 2026-12-25-function-1.4.rst: bench, coverage and mutants of the repairs
.. ==========================================================================

===================================================
Run function-1.4: tests of findings W1 to W3
===================================================

1 Runs
======

Three tests were added to the bench, one for each finding of the design
review's section 4, in existing runs, since the bench holds twelve runs
at most. Each was run first on the RTL of release 1.3 (commit 337e3c5,
with the new bench and model) and then on the repaired RTL (commit
f5f73c5), with ``signoff run --only design,bench`` and, on the repaired
RTL, ``--only design,bench,coverage,mutants``.

.. table:: New tests

   ============ ================================================================
   Run          Test
   ============ ================================================================
   expiry_load  directed: auctions 0.0, 1.1 and 1.3 due at T ahead of A = 0.1,
                a quote closes A, its fence returns at once and a start of
                A's series takes row 0.1 with a tick of T + 1; then 30 random
                trials of that pattern (event -4 to +4 edges from the tick,
                fence after 0 or 1 edges, sweep or cross)
   timebase     wrap: the clear ends at 0xFFFFFFD7, one tick every 20 cycles,
                windows of 10, 30, 40, 41, 60 and 200 ticks; every auction
                expires within two ticks of its tick, WALKER_TICK and STATUS
                read across the wrap
   backpressure case 1: 120 one-close events with fences returned at once;
                case 2: 43 events with no fence; any round without its event
                while section 5's credit rule gives the close queue room fails
   ============ ================================================================

In the directed case the start transfers one edge after the fence, since
on the RTL of release 1.3 a start on the fence edge was issued before A's
unlink had completed and took row 0.4.

2 Results
=========

On the RTL of release 1.3 the three runs failed and the other nine
passed::

    expiry_load: unexpected close tag 203: auction 0.1 ... reason expired ... expiry tick 1714..1714, walker 1713
    timebase: wrap: auction of window 41 (expiry tick 0x0000) not expired at timebase 0x00000002
    timebase: WALKER_TICK reads 0xffff, expected 0x0003
    backpressure: 62 rounds passed without their event while the close queue had room ... (4.56 cycles an event)
    backpressure: 10 rounds passed ..., first at cycle 24316 with at most 24 closes queued and 8 entries reserved (3.79 cycles an event)

On the repaired RTL all twelve runs passed (5.6 s of simulation). Case 1
ran at 3.00 cycles an event and case 2 at 3.14 with no round lost while
the close queue had room; the start took A's row again in 26 of 31
trials. Coverage: 1,036 of 1,036 lines and 455 of 455 branches. Mutants:
30 of 30 caught, and 19 of 20 in control logic. The survivor inverts the
load enable of ``event_price_q`` (``evaluator.sv``), which is read only in
evaluation cycle 4 while its source holds the same event from cycle 0 to
the end of cycle 3, so no output changes.

The first coverage run on the repaired RTL failed in ``series_mix`` ("start
... admitted as auction 0.27: row 12 is free"): the reference model took a
released row as surely free 160 cycles after its fence, and with the
unlinks of a burst waiting in the new queue the row was freed later. The
interface specification (section 4.7) gives no bound for that time, so
the model now counts a released row as maybe free until a start takes it
(commit d361b8a), which weakens its check of the lowest free row once
every row has been used.

3 Weakness found
================

A scratch copy of the bench, which read the design's own queue counts and
was not kept, measured events that each close two to four auctions with
fences returned at once:

.. table:: Book link with multi-close events (scratch bench)

   ================== ================ =================== ====================
   Closes an event    Cycles an event  Unlinks waiting     Free close entries
   ================== ================ =================== ====================
   2                  6.06             48 to 52 (holding)  6 to 11
   3                  10.03            48 to 52 (holding)  6 to 11
   4                  12.41            48 to 52 (holding)  6 to 11
   ================== ================ =================== ====================

The wheel engine unlinks one auction in 2 to 5 cycles on single-port link
memories, slower than the close link sends closes with prompt fences, so
such a run fills the unlink queue and holds the book link while the
close queue still has room (about 5.1 cycles an event for two closes). No
committed test covers it, since it fails the repaired RTL. Not run: a
forward step of the timebase of 2^31 ticks or more, which the model
handles and no scenario drives.
