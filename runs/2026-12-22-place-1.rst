.. ==========================================================================
.. 2026-12-22-place-1.rst: first placement of the full RTL
.. ==========================================================================

======================================
Run place-1: first placement, full RTL
======================================

1 Run
=====

The flow took the full-size RTL from synthesis to a legal placement for the
first time, from the working tree shortly before commit aeb2bb6, with
CLOSE_QUEUE_DEPTH at 32. Its database was not kept, and the figures below
are those that the run printed.

2 Findings
==========

The scan-flop swap puts about 7,000 loads on ``scan_en``. ``repair_design``
drove them through a chain of buffers about 3.5 ns long, which broke the
1,250 ps bound on the paths from ``scan_en`` into the fabric-clock flops.
The flow now builds a two-level tree for ``scan_en`` by tiles of the core
(``flow/scan_enable_tree.tcl``), and the same paths then had 206 ps of slack.

Synthesis gave 38,384 cells at a depth of 32, well under the planned 48,000.
A synthesis at a depth of 48 gave 41,307 cells, and the plan adds about
5,000 cells of scan, clock tree and repair after synthesis. So the depth was
set to 48, the end of its accepted range, in commit aeb2bb6.

3 Figures
=========

The run's figures are listed below.

.. table:: place-1 figures

   ============================= ====================
   Figure                        Value
   ============================= ====================
   cells after synthesis         38,384
   flip-flops                    6,965
   clock gates                   80
   core                          181.062 x 120.690 um
   utilization at the floorplan  56.06%
   utilization after placement   60%
   setup WNS at SS               +10.7 ps
   hold WNS at FF                +5.0 ps
   SLVT share                    0.7%
   ============================= ====================

The last lines of the placement log were::

   [INFO FLW-0050] SLVT cells 286 of 38997 (0.7%)
   worst slack max 9.7
   worst slack min 5.0
   Design area 13054 um^2 60% utilization.

The printed 9.7 ps is from an intermediate pass of the run, and 10.7 ps from
its last one.
