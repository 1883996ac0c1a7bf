.. ==========================================================================
.. 2026-12-24-release-1.3.rst: release runs with spare cells
.. ==========================================================================

==========================================================
Runs release-1.3-1, -2 and -b: clean builds with spares
==========================================================

1 Runs
======

Each run is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a
fresh worktree of its commit with an empty build folder. Runs release-1.3-2
and release-1.3-b ran side by side from 16:53, so each had about half of
the machine's 15 cores when both were routing.

.. table:: The three runs

   ============= ======== =================================================
   Run           Commit   Flow
   ============= ======== =================================================
   release-1.3-1 07517a6  spares, read-data corner keep-out (run spares-2),
                          last hold round; stopped at ``finish``
   release-1.3-2 66434b7  as 1.3-1, spares' supply pins connected
   release-1.3-b 539b76f  as 1.3-2 without the keep-out and capacity cut
   ============= ======== =================================================

Run release-1.3-1 stopped at the finish stage::

    [ERROR FLW-0009] 1240 supply pins are unconnected, for example
    spare_c00_xor2_0/VDD spare_c00_xor2_0/VSS ...

``global_connect`` leaves a ``dont_touch`` cell's supply pins open, and the
spare gates were ``dont_touch`` before it ran. Commit 66434b7 connects them
first and stops the place stage on any open spare supply pin. Its routed
setup (section 3) was the reason for running release-1.3-b beside
release-1.3-2.

2 Stages and routing
====================

.. table:: Stage times in seconds

   ============ ============= =============
   Stage        release-1.3-2 release-1.3-b
   ============ ============= =============
   synth        44            46
   floorplan    40            44
   place_global 572           582
   place        158           157
   cts          105           108
   grt          574           549
   route        2,345         3,312
   eco          87            93
   ============ ============= =============

Detailed routing ended with no marker by itself in all three runs, and the
ECO step had nothing to do (``FLW-0130 no marker, database unchanged``).
The violation counts after each pass were as follows.

.. table:: Router's violations by pass

   ============= =========================================================
   Run           Passes
   ============= =========================================================
   release-1.3-1 25,027 7,232 6,530 642 139 84 9 8 8 0
   release-1.3-2 25,027 7,232 6,526 572 168 86 40 29 20 19 11 3 3 0
   release-1.3-b 25,835 7,339 6,833 1,176 598 388 281 250 194 160 87 49 39
                 20 10 10 0
   release-1.2   26,165 7,604 6,693 1,068 ... 60 at the 11th, 3 from the
                 21st to the 48th
   ============= =========================================================

Release 1.2's spot east of ``u_context_bank3_a`` did not recur in either
flow. With the spares, the keep-out and capacity cut of run spares-2 brought
the clean pass from the 17th to the 14th (10th in release-1.3-1, before
the supply fix changed the pins the router sees), but they are not needed
for routing to end clean.

3 Sign-off figures
==================

Both runs gave SIGNOFF PASS, 28 checks passed, lock included. The figures
against release 1.2 are as follows.

.. table:: release-1.3 runs against release-1.2-2

   ============================= ============= ============= =============
   Figure                        release-1.3-2 release-1.3-b release-1.2-2
   ============================= ============= ============= =============
   setup at SS ps                +18.1         +21.4         +57.0
   setup at TT ps                +209.3        +210.3        +209.0
   setup at FF ps                +290.0        +291.1        +290.8
   hold at SS ps                 +29.8         +25.5         +14.9
   hold at TT ps                 +16.0         +15.0         +8.7
   hold at FF ps                 +3.0          +2.8          +4.47
   power at TT mW                52.519        52.499        52.35
   drop, worst rail (sign-off)   1.149%        1.148%        1.147%
   drop VSS at SS (project)      1.41%         1.41%         1.41%
   clock-pin slew ps             48.4          36.7          37.2
   clk skew at SS ps (project)   57.7          57.4          64.0
   clk insertion at SS ps        372.9         374.5         383.2
   port skew ps                  27.6          27.6          16.9
   SLVT share                    6.5%          6.5%          6.4%
   placed cells                  50,960        50,880        50,296
   cell area um2                 7,146.1       7,142.2       7,052.2
   wire um                       489,031       486,795       484,782
   ============================= ============= ============= =============

The worst setup path of both runs runs from a ``load_entry`` register to
the address of ``u_index_way0`` (release-1.3-b after routing)::

    load_entry[9]/QN (SDFHx2)    17.9 fF  132.0 ps slew
    _44169_/Y (INVx2)            18.8 fF  124.3 ps slew
    ...
    u_index_way0.u_sram/addr_in  slack 19.7 ps (flow's extraction)

Global routing gave +28.9 ps (1.3-2) and +30.4 ps (1.3-b) at SS, about
release 1.2's +30.3 ps, but detailed routing lost 9 to 14 ps where release
1.2 gained 22 ps. On release-1.3-2's path, two nets of it were routed at
twice their half-perimeter (53.6 um for 24.4 um), and repair at global
route had left a 100 um net on one ``AO21x2`` where release 1.2 had a
buffer. The cause of the loss as a whole is not found. Raising the
global-route repair margin to 60 ps on release-1.3-2's global-routing
database was tried in a scratch session: repair reached +60 ps on its own
estimate, and the incremental global route after legalization gave
-3.2 ps, so that was not taken.

The spares' own power is 0.053 mW at TT and 0.049 mW at SS, of which
0.0007 and 0.0060 mW leakage (project power check, release-1.3-b). The TT
target, release 1.2's 52.35 mW plus that figure, is 52.403 mW; the runs
drew 52.499 and 52.519 mW. The tree's buffers and wire for the 52 spare
flops are not in the spares' figure, and the rest of the difference is
not analysed.

4 Project checks
================

Every project check passed in both runs except ``check-vt-fails``, whose
bad copy stopped on a spare::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_c00_xor2_0

Commit 84290a9 skips ``dont_touch`` cells in that copy; run on
release-1.3-2's placement, the check then rejected the copy at 50.3% SLVT
as it must. In release-1.3-2, ``views`` and ``read-views`` did not finish:
a ``make check-vt-fails`` started from the main checkout against that run's
build folder rewrote its placement stamp, so the views target began to
rebuild from global placement and was stopped. Release-1.3-b's views were
written and read back. ``check-spares`` passed in both: 672 spares in 40
clusters, worst reach 21.4 um for a gate kind and 21.1 um for the
flip-flop.

5 Status
========

Neither run is a release. Setup at SS (+21.4 ps at best against at least
+45.8 ps), hold at FF (+2.8 ps against release 1.2's +4.47 ps, not yet
reasoned), power (52.499 against 52.403 mW) and a run with every project
check passed stay open in ``signoff/pending``. Release 1.2 stays the
signed-off release. The branch of commit 539b76f is kept for its
comparison; the main line keeps the keep-out.
