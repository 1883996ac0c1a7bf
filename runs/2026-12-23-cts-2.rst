.. ==========================================================================
.. 2026-12-23-cts-2.rst: clk tree balanced by pads
.. ==========================================================================

=============================================
Run cts-2: clk tree balanced by pads
=============================================

1 Runs
======

The tree stage (``flow/cts_tree.tcl``) was run at 4 and 8 threads on the
placed database of run route-2 (commit f721894), each variant in a scratch
folder of its own, and the chosen one then through ``make grt`` in a
working build folder. The result is commit f51c0b8. Arrivals are the
latest rising arrivals at SS at the 8,099 register and SRAM clock pins of
``clk``, read by STA on placement estimates unless stated.

2 Cause
=======

On run route-2 the extracted arrivals spanned 319.7 to 449.4 ps. Grouped by
clock gate, the four 256-register map groups of the side lane came first
(mean 323 ps), and close-queue entry groups were spread from 335 to 442 ps.
The latest groups sat behind delay buffers that the tree builder had added
for its own balance, one of them a 154 um net with 13 loads, so its
estimate of the gated subtrees was wrong by some 100 ps. The placement
estimate also missed the extracted arrival by 19.6 ps on average with a
standard deviation of 10.2 ps, and by up to 44 ps on those groups, while
global routing came within 5.9 ps (standard deviation) of the extraction.

The worst clock-pin slew (85.6 ps at TT) was on ``load_entry`` behind the
evaluator's result gate: one leaf buffer drove 16 registers spread over
x = 35 to 175 um. The builder's 40 um cluster limit did not hold for that
net.

3 Variants
==========

Each variant below takes the builder's delay buffers out and splits wide
leaves before padding, so that the arrival range before pads shows what
the tree itself gives.

.. table:: cts-2 variants (placement estimates, ps)

   ============================== ============== ============== =========== =====
   Variant                        Before pads    After pads     Skew after  Pads
   ============================== ============== ============== =========== =====
   LVT tree, ICGx1 LVT            269.3 - 445.0  389.6 - 446.8  57.2        158
   SLVT tree, ICGx1 LVT           231.6 - 390.8  331.0 - 380.0  49.0        108
   SLVT tree, ICGx2 SLVT          231.6 - 373.4  311.9 - 359.5  47.6        101
   LVT tree, BUFx24 and BUFx16f   257.5 - 414.2  333.5 - 394.0  60.5         84
   ============================== ============== ============== =========== =====

These four padded each tree node by the room of its branch less that of its
parent, each rounded down on its own, so the rounding added up along a
path and left some 48 ps. The first version also began with a pad delay of
20 ps against 25.8 ps read back, and overshot the latest arrival. The
padding was then changed to count the pads already set above each node,
which keeps the rounding to one pad on any path.

The first run of that version split only 6 leaf nets. The builder's dummy
loads hang on leaf nets as buffers without an output, and the splitter
counted them as child nodes, so the 140 um ``load_entry`` leaf was kept.
With dummy loads ignored, 16 leaves were split with 19 added buffers, and
the latest arrival before pads fell to 356.3 ps.

.. table:: cts-2 chosen tree (SLVT, ICGx2 SLVT, 16 leaves split)

   ==================== ====== ====== ====== ======
   Round                Min    Max    Skew   Pads
   ==================== ====== ====== ====== ======
   before pads          231.6  356.3  124.7  0
   1                    303.2  346.9   43.7  219
   2                    322.1  351.6   29.6  387
   3                    322.1  352.2   30.1  474
   4 (final)            322.1  352.2   30.1  502
   ==================== ====== ====== ====== ======

A variant whose target was the latest arrival, capped at the latest arrival
before pads, came to 336.7 to 364.5 ps (27.8 ps) with 646 pads. It gains
2 ps of skew for 12 ps of insertion delay and was not taken.

4 Balance on global-routing estimates
=====================================

The same procedure was run in the global-routing stage, between
incremental global routes. It started from 347.7 to 414.1 ps (66.4 ps) and
did not converge: the rounds read 47.3, 59.5 and 85.3 ps of skew while the
latest arrival rose to 470.3 ps, and the stage then stopped with EST-0104
(inconsistent parasitics state). The pads of each round moved cells in
legalization, and the incremental routes of the moved nets changed branches
that had no pads. The step was removed, and the pads are set on placement
estimates only.

5 Flow figures
==============

The chosen tree ran through repair and global routing without the second
balance. Setup is at SS and hold at FF.

.. table:: cts-2 flow figures

   ===================== ============ ============
   Figure                cts          grt
   ===================== ============ ============
   setup WNS ps          +22.0        +30.2
   hold WNS ps           +9.3         +10.0
   SLVT share            6.4%         6.5%
   cells                 49,646       50,299
   ===================== ============ ============

``scripts/clock_skew.tcl`` on the repaired tree read the following
(placement estimates).

.. table:: cts-2 trees after repair

   ====== ====== ====== ====== ====== ======
   Clock  Corner Min    Mean   Max    Skew
   ====== ====== ====== ====== ====== ======
   clk    SS     321.8  340.5  351.9  30.1
   clk    FF     182.6  191.2  200.5  17.9
   hclk   SS      76.3  105.7  117.9  41.6
   hclk   FF      42.4   58.6   65.3  22.9
   ====== ====== ====== ====== ====== ======

On global-routing estimates the clk arrivals span 348.6 to 404.0 ps
(55.4 ps). The estimate read 25.8 ps later than the extraction on run
route-2, so about 378 ps of latest arrival is expected after routing. The
widest groups are now close-queue entries (up to 33 ps inside one group),
whose registers are spread over the middle band.

6 Checks
========

The clock gates are swapped from ``ICGx1_ASAP7_75t_L`` to
``ICGx2_ASAP7_75t_SL`` in the flow. ``signoff run --only equiv`` on the
route-2 database with the same swap passed (6 of 6 items). Slew, setup and
hold after routing and the extracted skew were not read in this run.
