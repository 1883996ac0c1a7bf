.. ==========================================================================
.. 2026-12-26-pending-1.5.rst: make signoff with the miss read from tb/pending
.. ==========================================================================

=====================================================================
Run pending-1.5: make signoff with the listed miss in the pending list
=====================================================================

1 Purpose and run
=================

Commit a3e0c48 puts the clk tree's miss into the pending list
``tb/pending`` under the key ``check-skew-final`` and has the Makefile take
``LISTED_MISSES`` from the rows of that list whose key has no colon; until
then the Makefile held its own list. No RTL, constraint or layout step
changed. ``make signoff`` ran at a3e0c48 in the build folder of run
clean-1.5 (the layout built from a clean checkout of e37d78f), as at commit
a458710 in that run. No stage ran again, since no stage input changed by
content. ``signoff lock`` and ``signoff run --only lock`` passed at
a3e0c48 with the row in the list.

2 Result
========

``make signoff`` took 48 minutes and exited with 0. Its output::

    pass  check-cells
    ...
    pass  check-vt-fails
    MISS  check-skew-final (listed miss)
            FAIL  clk  ss  sinks  8363  insertion min  348.2 mean  380.2 max  468.3 ps  skew 120.1 ps (limits 75, 400)
            FAIL  clk  ff  sinks  8363  insertion min  192.0 mean  212.0 max  282.0 ps  skew  90.0 ps (limits 75, 400)
    pass  check-skew-fails
    ...
    pass  read-views
    project checks: 22 passed, 1 listed misses, 0 failed
    signoff: SIGNOFF PASS auction_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures are clean-1.5's: setup +30.2 ps, hold +6.89 ps,
53.167 mW; the record check passed against ``runs/signoff.csv``.

``signoff run --release`` on the same layout at a3e0c48, in its own output
folder, took 10 minutes: SIGNOFF PASS, 29 passed, nothing open; the row
under ``check-skew-final`` is the project's own and not one of its items.

``make check-listed-misses-fails`` passed at a3e0c48; with the colon filter
taken out of the Makefile's reading of the list, it failed on its stand-in
pending list, as it should::

    error: the stand-in pending list gave 'auction_scheduler:bench:* selftest-fail' as listed misses

Local CI (``.ci/run`` with HOME unset, fresh clone of a3e0c48): 7 passed,
0 failed.

3 Open
======

- ``check-skew-final`` stays a miss: 120.1 ps of skew and 468.3 ps of
  insertion at SS and 90.0 ps of skew at FF on this layout, against 75 and
  400 ps; the pending row gives release-1.5-c's 123.9 and 473.6 ps.
