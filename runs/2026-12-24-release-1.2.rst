.. ==========================================================================
.. 2026-12-24-release-1.2.rst: first release run of commit 3c334e3
.. ==========================================================================

=====================================================
Run release-1.2: clean build of commit 3c334e3 (open)
=====================================================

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
M3) through its 48th pass. Route-3, on a placement of the same netlist
with the old mesh, reached none at its 27th pass. From the 41st pass on
the router's full passes took six to ten minutes each, and the 49th had
taken 18 minutes to reach 70%. The run was stopped at 05:55:45, 2 hours
26 minutes into the stage, as not converging: at that rate the stage's
last pass (the 64th) and the sign-off that follows could not end within
the session. No routed database was written.

The shorts lie on M2 and M3, below the layers that the new mesh changed
(M8 and M9, and the V7 and V8 cuts between M7 and M9); the placement and
tree also differ slightly from route-3's (50,296 cells against 50,299,
setup after the tree +20.8 ps against +22.0 ps), so the new mesh is not
shown to be their cause. Their nets were not known when the run was
stopped: the router names them only in its report at the end of the
stage.

3 Status
========

Stopped: no figure of this run stands in the README or the integration
notes. The next attempt started from the nets and places of the three
shorts (section 4, run eco-3); the release run of commit a07da5e (run
release-1.2-2) repeated this run's databases up to routing and was
signed off.

4 Where the shorts lie
======================

To find the nets, the run's own global-routing database was routed again
in a scratch folder with the same script and thread count, stopping after
the 22nd pass (``-droute_end_iter 22``). It repeated the stopped run's
counts pass for pass (26,165, 7,604, 6,693, 1,068, ... 60 at the 11th)
and ended with 5 markers, all within 0.7 um by 2.4 um at x = 136.2 to
136.9 um, y = 46.7 to 49.0 um::

    Short  M3  _12079_ and VDD            (136.527, 46.693)-(136.530, 46.727)
    Short  M2  _11339_ and _11642_        (136.849, 48.438)-(136.895, 48.456)
    Short  M2  _11641_ and u_context_bank0_a.read_data[44]
    Short  M4  _11339_ and u_context_bank2_a.read_data[44]
    Lef58CutSpacingTable V3  _11339_ and u_context_bank2_a.read_data[44]

The place is the foot of the middle band just east of the bottom band's
last context bank (the banks end at x = 134.68 um), where the read data of
both halves of the wheel channel's banks meet. The one short with a supply
net is a signal on M3 against the M3 pad of a VDD via stack (rail at
y = 46.71 um). The others are between signal nets, which the ECO stage
leaves alone, so the routing check would have failed. The cause to work on
next is the routing demand at that corner, not the upper mesh.
