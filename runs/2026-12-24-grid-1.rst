.. ==========================================================================
.. 2026-12-24-grid-1.rst: where the static drop arises, and the new mesh
.. ==========================================================================

===============================================
Run grid-1: static drop by layer, mesh variants
===============================================

1 Runs
======

The flow of commit 152853a (release 1.1) was built again from an empty
folder up to global routing at 8 threads. Its databases give the same
figures as run route-3 (50,299 cells, setup +30.2 ps and hold +10.0 ps at
global routing). From there, one detailed-routing pass (the router's
iterations 0 and 1, 12 threads, about 8 minutes) gave wires for
extraction; that preview layout keeps the router's open violations and
serves the power and drop analysis only. Its nets and registers took the
names that the finish stage gives them.

Each grid variant was put on the same preview layout by removing the
supply nets' special wires and pins and running ``flow/pdn.tcl`` with the
variant's straps, and its feed points were written by
``scripts/bump_sources.tcl`` (same bumps: 50 um pitch per rail, rails
alternating every 25 um, 16 um pads). The sign-off command then ran its
power and drop checks alone (``--only power,ir``) on each, from a scratch
configuration with the block's limits, mode, macros and those feed points.
The project's drop check (``scripts/ir_drop.tcl``) ran on the base and the
chosen variant with the SS parasitics and the workload activity of the
same layout.

On the unchanged grid the sign-off command read 52.343 mW and 2.997% on VSS
(20.98 mV at ``u_index_way0.u_sram``, 9.44, 103.49), 1.758% on VDD: the
figures of release 1.1 to the last digit, so the preview layout stands for
the release layout in this analysis.

2 Variants
==========

Straps are given as width and pitch of each net in um. M7 and below are
those of release 1.1 except where named.

.. table:: Sign-off drop at TT (0.7 V), 52.34 mW on every variant

   ======= =============================== ============= ============= ===========
   Variant Straps                          VDD           VSS           Feed points
   ======= =============================== ============= ============= ===========
   base    M8, M9 1.6 every 21.6           1.758% 12.31  2.997% 20.98  60, 60
   V1      M8, M9 2.0 every 10.8           0.903% 6.32   1.147% 8.03   105, 90
   V2      M8, M9 2.0 every 7.2            0.870% 6.09   0.907% 6.35   120, 105
   V3      V1 and M7 every 5.4             0.708% 4.95   1.061% 7.43   105, 90
   V4      V2 and M7 every 5.4             0.610% 4.27   0.735% 5.14   120, 105
   ======= =============================== ============= ============= ===========

Drops are in % of the supply and in mV. With the straps closer than the
16 um pad, every pad covers one or two straps of its own net, so the same
bumps feed more points (five a strap under the pad, 4 um apart); on the
base grid the VSS pads at x = 37.5 and 187.5 um covered none and fed the
nearest strap, 9.8 and 10.6 um away. To separate the two effects, V1 was
also run with one strap a bump, the nearest, as on the base grid (60 feed
points a rail, from a scratch copy of ``bump_sources.tcl``): VDD 1.134%
(7.94 mV), VSS 1.171% (8.19 mV). The mesh, not the count of feed points,
takes the drop down.

V1 was chosen. It meets the 2.7% target of sign-off with margin, changes
only the power-only layers M8 and M9 (2.0 um is the deck's maximum width
there, rules M8.W.5 and M9.W.5), leaves signal routing the same grid on M1
to M7, and has fewer V8 cuts than V2. M7 at 5.4 um (V3, V4) would take
another 10% of the top signal layer for 0.1 to 0.4 points.

3 Why the project's check read higher
=====================================

Release 1.1's own check read 3.76% on VSS at SS against the sign-off
command's 2.997% at TT. Both were run on the base preview layout, and
where they part was found as follows.

- Layer resistances. The sign-off command's drop analysis (its ``ir/VSS.tcl``
  in the run folder) sets each layer's sheet resistance to the platform's
  value (its resistance per um times the layer's minimum width: M1 1.268,
  M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.380, M7 to M9 0.401 ohm a
  square) and each cut to the platform's (V1 to V3 17.2, V4 and V5 11.8,
  V6 and V7 8.2, V8 6.3 ohm). The project's check took the database's
  values, which are the flow's timing fit (``layer_rc.tcl``, with the
  signal vias' share folded into the wires): M2 1.608, M3 0.924, M4 0.702,
  M5 0.553, M6 0.443, M7 0.491 ohm a square, 15 to 94% too high for a
  strap, and the extraction rules' M8 0.336 and M9 0.356, below the
  sign-off command's. The check now sets the platform's values on every
  layer, with M8 and M9 at M7's 0.401. On the base layout its VSS drop
  went from 3.76% (release 1.1, route-2's layout) to 3.67% (23.08 mV).
- Feed points. The check fed each point as a voltage source of 1.0 um; the
  sign-off command makes each point a pin as wide as the strap. The check
  now feeds a square as wide as its strap. With the points made pins in a
  scratch copy of the check, VSS still read 23.10 mV: the feed is not
  where the two part.
- Power. The check printed 26.8 mW drawn at SS (cells 7.8 mW and the
  SRAM estimates, 19.0 mW) and the sign-off command 52.3 mW at TT (cells
  8.0 mW, SRAMs 44.3 mW: the Liberty's 25.3 mW and the estimates). Yet the
  check's pin voltages were 1.048 to 1.258 times the sign-off command's at
  every one of the 113,719 pins (median 1.097), which is the ratio of the
  two currents if the check's SRAMs draw their Liberty figure as well:
  (7.8 + 25.2 + 19.0) mW / 0.63 V against 52.3 mW / 0.7 V is 1.10. With the
  SRAM estimates set to 1e-12 W in a scratch copy, the analysis reported
  7.79 mW drawn and still read 9.6 mV on VDD at the SRAMs (13.5 mV with the
  estimates). The power set for an instance is added to the timer's own
  figure for it, and the analysis report counts the set figure alone. The
  check therefore drew, and draws, each SRAM's Liberty power with the
  estimate on top, as the sign-off command does; it now prints the power
  drawn with the SRAMs' Liberty figure added (52.0 mW at SS) and says so.
- SRAM pin hookup. Both analyses run the same solver on the same database,
  and the two worst pins are the same SRAM pin; nothing further differs.

So the check's higher percentage came from its SS supply (0.63 V against
0.7 V) at about the same current, and 2 to 3% from the timing fit's
resistances. A table mode that fed the check the sign-off command's own
per-instance powers gave nonsense (591 mV) since the set powers added to
the timer's figures, and it was not kept.

4 Where the drop arises
=======================

The breakdown below runs the project's check at SS with one group of
layers given no resistance at a time (``IDEAL_LAYERS``). The difference to
the full figure is the drop that the group carries on the way from the
bumps to the worst pin, ``u_index_way0.u_sram`` on VSS in both. The
figures overlap and do not add up: a layer without resistance also
shortens the paths through the others.

.. table:: VSS worst drop at SS (mV) with one group ideal

   ============================ ============ ============
   Group given no resistance    base grid    V1
   ============================ ============ ============
   none (the check as it runs)  23.08        8.86
   M1, M2 rails, V1             16.40 (-6.7) 7.63 (-1.2)
   V2 to V4, M3, M4 (stacks,    19.60 (-3.5) 6.74 (-2.1)
   SRAM M4 pins)
   M5, V5                       19.90 (-3.2) 7.29 (-1.6)
   M6, V6                       7.75 (-15.3) 3.82 (-5.0)
   M7, V7                       16.30 (-6.8) 6.55 (-2.3)
   M8, V8                       9.22 (-13.9) 6.63 (-2.2)
   M9                           18.50 (-4.6) 7.12 (-1.7)
   ============================ ============ ============

On the base grid the current of the west-edge SRAMs spread sideways
through M8 (one strap a net every 21.6 um) and M6, under a VSS bump 28 um
away whose pad covered no VSS strap. The wider and closer M8 and M9 of V1
take most of that: VSS falls to 8.86 mV (1.41% of 0.63 V). M6 (0.288 um
every 5.4 um) is now the largest single share and is the next lever if a
later floorplan needs one.

5 Grid rules
============

The V1 grid alone (floorplan database, no signal wires) was streamed to
GDS and checked by the sign-off command's drc check (``--only drc``) with
seeds 1 to 4, 50 of the die's 247 windows each: the deck's rules and
``gds/wires`` passed on every seed; ``gds/cells`` failed as it must on a
database whose standard cells are not placed yet.

6 Pictures
==========

Worst sign-off drop in each 1 um square (``scripts/drop_map.py`` on the
sign-off command's ``ir/NET.voltage.csv``), from dark blue (none) to red at
3% of 0.7 V, white over 3%; each SRAM shows as the one point of its pin.

.. image:: 2026-12-24-grid-1-VSS-before.png

VSS, base grid: 2.997% at the west-edge index SRAM.

.. image:: 2026-12-24-grid-1-VSS-after.png

VSS, V1: 1.147%.

.. image:: 2026-12-24-grid-1-VDD-before.png

VDD, base grid: 1.758%.

.. image:: 2026-12-24-grid-1-VDD-after.png

VDD, V1: 0.903%.

7 Power by group
================

Both power analyses ran on the V1 preview layout with the same workload
(the project's check on its own Verilator run of the testbench's workload,
the sign-off command on its own run of the same test; 100% of pins
annotated in the project's check). Figures in mW at TT unless named.

.. table:: Block power by group, V1 preview layout

   ============================= ============== =================
   Group                         sign-off       project's check
   ============================= ============== =================
   clock network                 2.531          2.530
   sequential (registers)        2.176          2.156
   combinational (logic)         3.296          3.232
   cells                         8.003          7.918
   SRAMs, Liberty figure         25.338         25.177
   SRAMs, estimates              19.000         19.000
   total                         52.342         26.918 (printed)
   internal, switching, leakage  28.259, 3.496, --
                                 1.586
   leakage of the cells          0.168          0.168 (1.323 at SS
                                                100 C)
   ============================= ============== =================

The sign-off command's internal, switching and leakage figures add up to
its total without the estimates (33.34 mW); 1.418 mW of its leakage is the
SRAMs' Liberty figure. The cells agree within 1.1%. The two totals part on
the SRAMs alone: the sign-off command counts the Liberty figure and adds
the estimate (44.3 mW), the project's check prints the estimate alone in
its total (19.0 mW) and lists the Liberty figure beside it. As found in
section 3, the project's drop check draws both as well.

From the sign-off command's ``power/instances.tsv`` at TT: the clock tree's
1,625 buffers draw 2.044 mW, the 502 balance pads (BUFx2, SLVT) 0.389 mW
and the 100 clock gates 0.056 mW; the 5,623 SLVT cells (tree, pads, fill of
their implant and repair cells) leak 0.107 mW of the cells' 0.168 mW.
