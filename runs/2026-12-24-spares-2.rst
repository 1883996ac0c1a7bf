.. ==========================================================================
.. 2026-12-24-spares-2.rst: the read-data corner and its keep-out
.. ==========================================================================

=======================================================
Run spares-2: the read-data corner east of bank 3
=======================================================

1 The spot
==========

Detailed routing of release 1.2 held three shorts from its 21st to its 48th
pass at x = 136.2 to 136.9 um, y = 46.7 to 49.0 um (run release-1.2,
section 4). That run's routed database after 22 passes and its
global-routing database were read there. The layout around the markers is
shown in ``2026-12-24-spares-2-spot.png`` (M3 to M5, markers as X, the
marker nets bright).

The cause is routing demand. Global routing of the same database, with the
flow's layers and adjustments, gave these usages in a 10 um window around
the spot against the average over the logic.

.. table:: Global-routing usage at the spot

   ======== ========================== ======================
   Layers   Window 131.5-141.5 x       Logic area average
            43.1-53.1 um
   ======== ========================== ======================
   all      90.1%                      63.2%
   M2       92.7%                      73.1%
   M4       84.9%                      55.7%
   M5       82.5%                      40.8%
   M6       87.7%                      46.7%
   M7       71.0%                      26.3%
   ======== ========================== ======================

In a 4 x 6 um core (135-139 x 45-51 um) there are 25.4 signal pins per um2
at 82.5% cell utilization, against 14.0 pins per um2 over the block's 10 um
windows and a peak of 22.4 elsewhere. The cells there are the read-data
multiplexers (AO22, AO221, AO32) of bits 44, 45, 48, 49, 52 and 62 of all
four wheel banks; the 10 um window holds 69 inputs fed straight from SRAM
pins 78 to 89 um away. 323 nets have guides in the 2.3 x 4.6 um spot, 197
with pins in it and 126 passing through. The five markers all lie within
0.3 um of the M5 supply pair at x = 136.32 to 136.63 um, and the one with a
supply net is on the M3 landing of a VDD via stack. That pair is one of 35
on the regular 5.4 um pitch and runs the full height of the core, so it is
neither a strap end nor unusual; its stacks only decide where in the
crowded spot the shorts fall. Pin access at the macro is ruled out:
``u_context_bank3_a`` has its pins on its west edge, 17 um away.

2 Fix, judged at global route
=============================

Variants were applied to a copy of release 1.2's tree database, legalized
and globally routed at 4 threads (no repair). Demand is counted as
guide-GCells in the 4 x 8 GCells of the spot.

.. table:: Demand in the spot

   ================================= ======== ====== ====== ==============
   Variant                           M2-M7    M2     M3     Nets local /
                                                            through
   ================================= ======== ====== ====== ==============
   as routed                         2,303    648    552    197 / 126
   capacity at 0.5 on M2-M5 only     1,997    436    438    197 / 55
   keep-out strip and capacity       1,643    315    336    162 / 68
   ================================= ======== ====== ====== ==============

Padding cells by one or two sites, or the keep-out alone, lowered the local
pins but not the demand: passing nets filled the room. The flow therefore
takes both steps in ``flow/grt.tcl``: a hard placement blockage over the
strap pair (136.20-136.76 x 45.30-50.70 um) and half the global-routing
capacity of M2 to M5 over 135.66-137.94 x 45.60-50.16 um. ``flow/route.tcl``
lifts the blockage before fill. The block's overflow stayed 0 and its wire
grew by 0.2%.

3 Scratch run on the spares placement
=====================================

The grt stage of commit 3860298 was run at 8 threads on run spares-1's tree
database.

.. table:: Global route with and without the keep-out

   ======================== ============ ============
   Figure                   spares-1     spares-2
   ======================== ============ ============
   setup WNS at grt ps      +30.4        +28.9
   hold WNS at grt ps       +10.0        +2.3
   overflow                 0            0
   wire um                  577,630      578,516
   ======================== ============ ============

The second hold round ended short of its 10 ps margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5 hold buffers.

on the scan path ``expiry_series[2]/QN`` to ``expiry_series[18]/SI`` at
+2.3 ps, 1 um apart at (136.9, 52.9) and (136.1, 53.7) um, just north of
the keep-out. Its capture clock arrives 47 ps after the launch, 50 ps of
that in one pad's wire at global-routing estimates. A hold-only round on the
saved database took it to +10.0 ps with two buffers and left setup at
+28.9 ps, so the stage got that round as its last (commit 07517a6).

4 What was not run
==================

No detailed route of any variant was run, so it is not shown here that the
shorts clear; the release run of commit 07517a6 tells. The analysis of
sections 1 and 2 was done on release 1.2's placement without spares; the
spares placement keeps release 1.2's global placement, and its spare
cluster c06 lies 2 um north of the keep-out.
