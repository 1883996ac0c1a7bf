.. ==========================================================================
.. 2026-12-23-cts-1.rst: placement and trees with the fitted wire values
.. ==========================================================================

=====================================================
Run cts-1: placement and clock trees, fitted wires
=====================================================

1 Run
=====

``make cts`` at 8 threads on the working tree that became commit 95c0346
(RTL of 2792d1c), in the working build folder. It tried the fitted wire
values, the 30 ps setup margin, the clustered ``scan_en`` tree and the
clock trees built with SS alone. The skew was read with
``scripts/clock_skew.tcl`` on the tree before repair (placement
estimates).

2 Figures
=========

The flow's figures are listed below, setup at SS and hold at FF.

.. table:: cts-1 flow figures

   ===================== ============ ============ ============
   Figure                place_global place        cts
   ===================== ============ ============ ============
   cells (taps aside)    --           43,807       50,165
   setup WNS ps          -958.9       +31.0        +17.3
   hold WNS ps           --           +10.0        -7.4
   SLVT share            --           2.1%         1.9%
   utilization           59%          60%          63%
   ===================== ============ ============ ============

Before repair, global placement read -958.9 ps with the fitted values,
against -766.1 ps with the platform's in route-1, as expected from the
higher wire values. Placement repair met the 30 ps margin. The scan_en tree
came out as 331, 64 and 8 buffers over 8,267 loads, and placement reported
no slew, capacitance or fanout violation.

3 Clock trees
=============

The tree builder ran with SS alone and raised no CTS-0118, so it used its
dummy loads. The tree's arrivals at the registers and SRAMs are listed
below.

.. table:: cts-1 tree (placement estimates, before repair)

   ====== ====== ====== ====== ====== ====== =========================
   Clock  Corner Min    Mean   Max    Skew   Project limits
   ====== ====== ====== ====== ====== ====== =========================
   clk    SS     305.2  360.6  407.9  102.7  75 skew, 400 insertion
   clk    FF     160.1  187.4  214.3   54.2  75 skew, 400 insertion
   hclk   SS     133.8  137.1  139.2    5.4  125 skew, 400 insertion
   hclk   FF      68.9   69.8   70.5    1.6  125 skew, 400 insertion
   ====== ====== ====== ====== ====== ====== =========================

The clk skew at SS falls from 113.7 ps (route-1, no dummy loads) to
102.7 ps and still misses 75 ps, and the latest register is 7.9 ps over the
400 ps insertion limit. Grouped by their clock gate, the earliest sinks
are whole gated groups: the four 256-register map groups of the side lane
(mean 314 ps) and some close-queue entry groups (from 305 ps), while other
close-queue groups arrive at up to 408 ps. The free registers span 357 to
399 ps. The builder therefore still places some gated groups a level
higher than others. The next step is a delay in front of each early clock
gate, sized from these arrivals, which has not been tried.
