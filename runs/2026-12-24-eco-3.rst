.. ==========================================================================
.. 2026-12-24-eco-3.rst: nets routed again at the router's last markers
.. ==========================================================================

==========================================================
Run eco-3: the shorts of release-1.2 routed again by ECO
==========================================================

1 Run
=====

Scratch runs at 8 threads (one at 6) on the database of run release-1.2's
section 4: the run's own global-routing database of commit 3c334e3, filled
and routed to the 22nd pass with the route stage's script. The router's
report of that pass holds 5 markers in one spot (run release-1.2,
section 4). Three things were run on it: the router's checker afresh, the
sign-off routing check, and versions of the ECO step ``flow/eco_drc.tcl``,
the last of which is the one of commit a07da5e. ``signoff run --only
routing`` then judged the result. Nothing else of sign-off was run on
these copies.

2 Three readings of the same database
=====================================

.. table:: markers on the database after 22 passes

   ===================================================== =========
   Reading                                               Markers
   ===================================================== =========
   router's report at the end of its 22nd pass           5
   ``signoff run --only routing`` (221 s)                5
   ``drt::check_drc`` in a new session, from the .odb    365
   ``drt::check_drc`` in a new session, from its DEF     365
   ===================================================== =========

Sign-off's routing check failed with the router's five markers and no
other: the shorts on M2 (two), M3 (one, ``_12079_`` against a VDD via-stack
pad) and M4, and the V3 cut spacing beside the M4 short. The router's
checker run afresh in a flow session reported 360 more, 291 of them naming
one net only (212 end-of-line keep-out, 56 corner spacing, 44 metal
spacing, 31 end-of-line spacing, 17 minimum width), spread over the whole
core. Written to DEF and read back, the database gave the same 365. The
ECO step of commit 3c334e3 read its markers from such a fresh check, so on
a database like this one it would have routed 198 nets again for markers
that neither the router nor sign-off reports; that version was tried once
and stopped on a pin without an access point (below) before it ended. The
ECO step now reads the router's own report of the same run instead.

3 Supply vias through DEF
=========================

The route-3 miss (a signal wire 1 nm too close to a VSS via stack's M4
pad, passed by the router) was thought to come from a via definition that
differs between the router's database and the DEF that sign-off reads.
On this database's grid, the 12 via definitions of the supply nets have
the same metal shapes in the database and after writing and reading DEF,
and the 36,762 supply vias stand at the same places. The M4 pads are
92 nm by 24 nm (VIA34) and 104 nm by 24 nm (VIA45). That explanation is
therefore refuted for this grid; route-3's own database no longer exists,
so the cause of its miss stays open.

4 The ECO step
==============

The step destroys the wire of every signal net that a marker of the
router's report names (six nets), puts a 0.1 um obstruction on M3 over the
one short against VDD, and routes with incremental global routing and
detailed routing.

.. table:: attempts of the ECO step

   ======= ========================================== ========================
   Attempt Nets routed again                          End
   ======= ========================================== ========================
   1       6 (the markers' nets)                      DRT-1231 on
                                                      ``u_close_queue.entry[1890]/SE``
   2       11 (and that flop's nets)                  DRT-1231 on
                                                      ``u_evaluator.lane_size[41]/SE``
   3       16 (and that flop's nets)                  0 markers after 11 passes
   ======= ========================================== ========================

The two pins without access points belong to scan flops whose nets were
not routed again, as the closing notes of the sign-off command describe
for ECO routes. A variant without incremental global routing stopped on
the same pin of the first attempt, so global routing is not its cause.
``flow/eco.sh`` now runs the step again with the pin's cell's nets added,
up to five attempts. The third attempt's detailed routing went 249, 24,
11, 10, 10, 4, 3, 3, 2, 2, 2 and 0 markers in 11 minutes; the three
attempts took 24 minutes in all.

5 Result
========

``signoff run --only routing`` on the result: **PASS**, 5 of 5 items, 148
s, 484,780 um of wire. The nets routed again include two clock leaf nets,
two scan-enable nets and data nets; their timing was not judged on this
copy. A fresh ``drt::check_drc`` of the result in a flow session reported
359 markers (212 end-of-line keep-out, 55 corner spacing, 44 metal
spacing, 31 end-of-line spacing, 17 minimum width), none of them a short,
where sign-off's routing check passed: the 360 extra markers of section 2
stay, less one, and are not what sign-off judges. Why the fresh check
reports them was not found.

6 Change
========

Commit a07da5e: the route stage ends after its 22nd pass (the release-1.2
router had reached its floor at the 21st and the same global route routed
again repeated its counts exactly), and the ECO stage routes again the
nets at the markers of the router's last report, rechecking with the
router's report of its own route, at most three rounds. A release run
from an empty build of that commit repeats this database up to the ECO
stage if the flow repeats exactly at 8 threads, as it has so far.

7 Shared pin step
=================

After the release, the cell-net lookup for pins without access points,
written twice (ECO round and ECO step), became one procedure in
``flow/eco_pins.tcl``, and the log reading one shell function in
``flow/eco.sh``. The ECO step of the new code, run again on this database
with the same three attempts, wrote an ECO database byte-identical to
that of run release-1.2-2 (same SHA-256). The ECO round's unroute step
with the new procedure dropped 5 nets for the first attempt's pin and
stopped (FLW-0139) on a pin of a missing instance; the ECO round itself
was not run.
