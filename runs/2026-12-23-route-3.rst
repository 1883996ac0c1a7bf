.. ==========================================================================
.. 2026-12-23-route-3.rst: padded clock trees to GDS and sign-off
.. ==========================================================================

=============================================
Run route-3: padded clock trees to GDS
=============================================

1 Run
=====

``make finish`` at 8 threads in the working build folder of run cts-2,
from its placed database, with the flow of commit e8219c1 (the clock
stages as in f51c0b8). The placed database is byte-identical to that of a
clean build of e8219c1 (same SHA-256 for ``synth.v`` and ``place.odb``), and
so are the tree and global-routing databases, so the result is the one a
clean build gives. ``signoff run`` then ran on it in a worktree of commit
72bb34a, which has no pending list. A second run of the stages from
placement shared the machine, so the stage times below are longer than
those of route-2.

.. table:: route-3 stages

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   cts_tree     76       0.79
   cts          145      1.29
   grt          942      2.28
   route        6,583    10.91
   eco          112      2.43
   finish       82       1.03
   ============ ======== =========

.. image:: 2026-12-23-route-3.png

2 Flow figures
==============

The flow's own figures are listed below, setup at SS and hold at FF.

.. table:: route-3 flow figures

   ===================== ======= ======= ======= ======= =====
   Figure                place   cts     grt     route   eco
   ===================== ======= ======= ======= ======= =====
   setup WNS ps          +31.0   +22.0   +30.2   +44.0   +44.0
   hold WNS ps           +10.0   +9.3    +10.0   +4.6    +4.6
   SLVT share            2.1%    6.4%    6.5%    6.5%    6.5%
   utilization           60%     63%     63%     63%     63%
   ===================== ======= ======= ======= ======= =====

Global routing had no overflow. Detailed routing went from 25,423
violations after its first pass to none at its 27th pass, with 484,632 um
of wire and 646,654 vias. It held at 60 violations (M2 and M4 end-of-line
keep-out and spacing) from the 11th to the 16th pass, which made it take
1.6 times as long as on route-2. The ECO stage read setup +44.0 ps and hold
+4.6 ps, so no round ran.

3 Sign-off figures
==================

``signoff run`` in both modes: SIGNOFF FAIL, 25 checks passed, and
routing, drc and record failed. The worst slack of each mode and corner is
listed below.

.. table:: route-3 slack (ps)

   ====== ====== ======= ======
   Mode   Corner Setup   Hold
   ====== ====== ======= ======
   func   SS     +45.8   +15.4
   func   TT     +209.7  +9.0
   func   FF     +291.4  +4.6
   shift  SS     +609.1  +15.4
   shift  TT     +801.0  +9.0
   shift  FF     +912.5  +4.6
   ====== ====== ======= ======

The worst setup path at SS runs from ``load_count[0]`` into the address of
``u_index_way0``, the index cycle, and every path of the index and
evaluation cycles meets timing at SS by at least 45.8 ps. The worst hold
path is a scan path inside the index lookup.

.. table:: route-2 against route-3

   =============================== ================= =================
   Class                           route-2           route-3
   =============================== ================= =================
   setup at SS                     +5.8 ps           +45.8 ps
   hold (worst corner)             +4.0 ps           +4.6 ps
   clock-pin slew at TT            85.6 ps (23 pins) 37.8 ps (0 over)
   clk skew at SS (project)        129.7 ps          64.2 ps
   clk insertion at SS, max        449.4 ps          382.5 ps
   clk skew at FF (project)        72.2 ps           45.5 ps
   port-register skew, clk SS      55.9 ps           17.2 ps (limit 62.5)
   slew and capacitance            0 over            0 over (304.6 ps, 16.7 fF)
   power at TT (workload)          51.9 mW           52.3 mW
   IR drop VDD, VSS                1.75%, 2.99%      1.76%, 3.00%
   routing and DRC                 0                 1 (M4 spacing)
   =============================== ================= =================

The clock work of run cts-2 closed both clock rows. The tree is SLVT with
SLVT gates, the builder's delay buffers are out, 16 wide leaves are split,
and 502 pads balance the branches. The clock-pin slew fell from 85.6 to
37.8 ps, and the extracted ``clk`` skew at SS from 129.7 to 64.2 ps with a
latest arrival of 382.5 ps. SLVT grew from 2.1% to 6.5% of cells and the
power by 0.5 mW. The VSS drop reads 2.997% against 3%, with the same feed
points as route-2.

.. table:: route-3 clock trees (scripts/clock_skew.tcl, extracted)

   ====== ====== ====== ====== ====== ====== ========
   Clock  Corner Min    Mean   Max    Skew   Verdict
   ====== ====== ====== ====== ====== ====== ========
   clk    SS     318.3  341.8  382.5  64.2   PASS
   clk    FF     174.0  188.4  219.5  45.5   PASS
   hclk   SS      76.7  106.5  118.7  41.9   PASS
   hclk   FF      42.5   59.0   65.6  23.1   PASS
   ====== ====== ====== ====== ====== ====== ========

4 Failures
==========

Routing and drc report the same single miss::

    fail rules/Metal_Spacing/M4: VSS and net10244 at 6.832 76.698 um
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm'
      at (6.83, 76.70) in auction_scheduler

``net10244`` joins a hold buffer to ``event_size[18]`` at the west edge. The
VSS shape is the M4 landing pad of a via stack from the M2 rails to an M5
strap. The router finished with no violation, and the overlap found after
the layout is read back from DEF is 1 nm by 12 nm. It is fixed by the ECO
stage (run eco-2).

The record check compared the figures with those of route-2 in
``runs/signoff.csv`` and failed on the setup slack (45.8 ps against
5.8 ps). The release run writes the file anew. ``lock`` reads not
applicable in a worktree outside the project's own folder.

5 Not run
=========

The project's own checks and ``make views`` were not run on this layout;
they run in the release run.
