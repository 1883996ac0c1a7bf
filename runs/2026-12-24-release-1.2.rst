.. ==========================================================================
.. 2026-12-24-release-1.2.rst: first release run of commit 3c334e3
.. ==========================================================================

=============================================
Run release-1.2: clean build of commit 3c334e3 (open)
=============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh worktree
of commit 3c334e3 with an empty build folder, started at 03:02:55. The
worktree and its commit were not touched during the run. Other work on the
machine while it ran: the grid analysis of run grid-1 up to global routing
(at most 7 threads), later only documents.

.. table:: release-1.2 stages so far

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   synth        47       0.52
   floorplan    39       1.27
   place_global 553      1.40
   place        129      0.97
   cts          89       1.30
   grt          492      2.28
   route        running  11.0
   ============ ======== =========

.. table:: release-1.2 flow figures against run route-3

   ===================== ========= ========= ========= =========
   Figure                place     cts       grt       route-3 grt
   ===================== ========= ========= ========= =========
   setup WNS ps          +31.0     +20.8     +30.3     +30.2
   hold WNS ps           +10.0     +9.6      +10.0     +10.0
   SLVT share            2.1%      6.4%      6.4%      6.5%
   cells (taps aside)    43,807    49,595    50,296    50,299
   ===================== ========= ========= ========= =========

Global routing had no overflow; M7 was used to 4.29% (4.28% on the old
grid), so the new mesh left signal routing as it was.

2 Detailed routing
==================

Detailed routing went from 26,165 violations after its first pass to 60
at its 11th and 3 at its 21st, and held at 3 shorts (two on M2, one on
M3) through its 49th pass, the last one seen when this record was written
at 05:40, two hours and eleven minutes into the stage. Route-3, on the
same placement with the old mesh, reached none at its 27th pass. The
router's full passes take six to ten minutes each from the 41st on, and
the stage stops at the 64th.

The shorts lie on M2 and M3, below the layers that the new mesh changed
(M8 and M9, and the V7 and V8 cuts between M7 and M9). Which nets they
join was not known at the time of writing: the router names them only in
its report at the end of the stage, and the ECO stage's own check lists
every marker with its nets (``reports/eco_check_drc.rpt``). The ECO stage
routes again a net that one of them joins to a supply net; a short between
two signal nets it leaves to sign-off, whose routing check then fails.

3 Status
========

Open. The run had not reached the ECO stage, the sign-off command or the
project's checks when this record was written, so release 1.2 is not
declared, and no figure of this run stands in the README or the
integration notes. The next attempt starts from what the end of this
stage shows: the nets and places of the three shorts.
