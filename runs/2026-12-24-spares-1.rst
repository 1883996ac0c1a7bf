.. ==========================================================================
.. 2026-12-24-spares-1.rst: spare cells judged at global route
.. ==========================================================================

=====================================================
Run spares-1: spare cells judged at global route
=====================================================

1 Run
=====

A scratch run at 8 threads of the placement, tree and global-routing stages
of the flow with ``flow/spares.tcl`` (commit 3860298 without its
global-routing keep-out), started from release 1.2's global placement
(run release-1.2-2, commit a07da5e). Global placement is the same in both,
since the spares go in after it. No detailed routing was run.

The stage put 672 spare cells in 40 clusters, 12 of them control
clusters::

    [INFO FLW-0141] control unit u_close_queue: registers at (121.8, 51.6)
    [INFO FLW-0141] control unit u_host_interface: registers at (163.2, 115.5)
    [INFO FLW-0145] 672 spare cells in 40 clusters

The close sequencer's 34 registers are spread over the block, and the mean
of their places falls in the wheel channel of the top band (104.8, 92.0), so
its control clusters are the two in that channel. This follows the rule of
the specification and was left so.

2 Figures
=========

The table compares the stages with release 1.2's own (same global
placement, no spares).

.. table:: spares-1 against release-1.2-2

   ======================== ============ ============
   Figure                   spares-1     release 1.2
   ======================== ============ ============
   setup WNS at place ps    +23.5        +31.0
   hold WNS at place ps     +10.0        +10.0
   setup WNS after tree ps  +20.4        +20.8
   hold WNS after tree ps   +9.0         +9.6
   setup WNS at grt ps      +30.4        +30.3
   hold WNS at grt ps       +10.0        +10.0
   overflow                 0            0
   M2 / M3 usage            45.39/44.26% 45.12/43.84%
   wire at grt um           577,630      573,641
   cells after grt          50,880       50,296
   design area um2          14,618       14,528
   SLVT share               6.5%         6.4%
   ======================== ============ ============

The spares cost 87.9 um2 of cell area and 0.4 points of usage on M2 and M3,
and left setup and hold at global route where they were. The reach check
on the placed database gave a worst distance of 21.4 um for any gate kind
and 21.1 um for the flip-flop (limits 25 and 40 um), at the bottom band's
east end, as the specification's derivation expects. The spare placement
was taken as it is.

3 What was not run
==================

Detailed routing, sign-off and the power and drop checks were not run on
this placement. The spares' own power is given by the release run.
