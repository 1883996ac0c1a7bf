.. ==========================================================================
.. 2026-12-23-route-2.rst: second pass to GDS, release 1.0 candidate
.. ==========================================================================

================================================
Run route-2: second pass to GDS and sign-off
================================================

1 Run
=====

``make finish`` at 8 threads in a fresh worktree of commit 95c0346 with an
empty build folder, then, in the same worktree and build folder, the
worktree moved to later commits whose changes reach only the finish stage
and files that no stage reads, and ``make signoff SIGNOFF_FLAGS=--record``
at commit f721894. The stamps found every stage up to the ECO current and
ran finish, GDS and sign-off again, so the result is the one that a clean
build of f721894 gives. A first sign-off at commit a7cdab9 stopped in
five checks on a netlist fault (section 4). Stage times are listed below.

.. table:: route-2 stages

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   synth        67       0.52
   floorplan    54       1.22
   place_global 828      1.39
   place        235      0.97
   cts          229      1.29
   grt          1,011    2.28
   route        4,198    11.17
   eco          111      2.46
   ============ ======== =========

.. image:: 2026-12-23-route-2.png

2 Flow figures
==============

The flow's own figures are listed below, setup at SS and hold at FF.

.. table:: route-2 flow figures

   ===================== ======= ======= ================ ======= =====
   Figure                place   cts     grt              route   eco
   ===================== ======= ======= ================ ======= =====
   cells (taps aside)    43,807  50,165  50,947           50,947  same
   setup WNS ps          +31.0   +17.3   -52.6, then +30.1 +4.1   +4.1
   hold WNS ps           +10.0   -7.4    -23.5, then +10.0 +4.0   +4.0
   SLVT share            2.1%    1.9%    2.1%             2.1%    2.1%
   utilization           60%     63%     64%              64%     64%
   ===================== ======= ======= ================ ======= =====

Global routing had no overflow. Detailed routing went from 25,378
violations after its first pass to none, with 487,495 um of wire and
650,924 vias. The ECO stage read setup +4.1 ps, hold +4.0 ps and no slew
or capacitance miss on the extracted block, so no round ran.

3 Sign-off figures
==================

``signoff run`` in both modes: SIGNOFF OPEN, 26 checks passed, clocks open.
The worst slack of each mode and corner is listed below.

.. table:: route-2 slack (ps)

   ====== ====== ======= ======
   Mode   Corner Setup   Hold
   ====== ====== ======= ======
   func   SS     +5.8    +27.4
   func   TT     +206.3  +12.1
   func   FF     +288.3  +4.0
   shift  SS     +599.9  +27.4
   shift  TT     +794.3  +12.1
   shift  FF     +907.9  +4.0
   ====== ====== ======= ======

The worst setup path at SS runs from ``load_entry[5]`` into the address of
``u_index_way0`` (the index way's address select), and the worst hold path
at FF from the wheel queue into a close-queue SI pin. Every path of the
index and evaluation cycles meets timing at SS by at least 5.8 ps.

.. table:: route-1 against route-2

   =============================== ================= =================
   Class                           route-1           route-2
   =============================== ================= =================
   setup at SS                     -87.3 ps (384)    +5.8 ps
   hold (worst corner)             -21.2 ps          +4.0 ps
   slew, SE pins at SS             465 ps (~1,100)   0 over, worst 302 ps
   capacitance                     27.3 fF (1)       0 over, worst 17.0 fF
   clock-pin slew at TT            65.7 ps (5 pins)  85.6 ps (23 pins)
   clk skew at SS (project)        113.7 ps          129.7 ps
   clk insertion at SS, max        --                449.4 ps
   port-register skew, clk SS      34.6 ps           55.9 ps (limit 62.5)
   parasitics, power, IR drop      stopped           pass; 51.9 mW; 2.99%
   =============================== ================= =================

Setup was closed at its cause: the flow's wire values now follow the kit's
extraction (specification, section 10.7), so repair before routing saw
the routed delays, and the flow's own extraction after routing read +4.1 ps
against sign-off's +5.8 ps. Hold closed with the 10 ps register margin and
the flow-only 30 ps input margin. The scan-enable tree of 403 buffers
removed every slew miss. Signoff's own parasitics annotated every net once
the 144 registers named after their port bits took a ``_reg`` suffix, so
power and IR ran and passed.

The clock trees got worse. The SRAM clock buffers join leaf-level nets that
run up to 66 um to their SRAM, and the tree's gated groups still arrive
apart: the clock-pin slew reaches 85.6 ps at TT on 23 pins, ``clk`` skew is
129.7 ps at SS with a latest arrival of 449.4 ps. Both stay open.

4 Failed first sign-off
=======================

The first sign-off on this layout stopped in rtl, structure, crossings,
equiv and gatesim::

    ERROR: Cannot add cell `\clkbuf_sram_u_context_bank0_a_u_sram' because a
    signal with the same name was already created

Each SRAM clock buffer drove a net of its own name, which a Verilog netlist
cannot hold, and the same 11 nets were unannotated. The finish stage now
gives such nets a ``_net`` suffix (FLW-0101, 11 nets), and the run above
passed all five checks. The project's scan flush and four-state checks
failed on the same netlist and pass now.

5 Project checks
================

All pass except the skew check: cells, withdrawn SRAM, floorplan and its
bad copy, chains, SLVT (2.1%) and its bad copy, skew's bad copy, scan
flush, four-state and its bad copy. ``make check-skew-final`` fails:

.. table:: route-2 clock trees (scripts/clock_skew.tcl, extracted)

   ====== ====== ====== ====== ====== ====== ========
   Clock  Corner Min    Mean   Max    Skew   Verdict
   ====== ====== ====== ====== ====== ====== ========
   clk    SS     319.7  380.1  449.4  129.7  FAIL
   clk    FF     166.8  195.8  239.0   72.2  PASS
   hclk   SS     134.5  138.7  141.0    6.5  PASS
   hclk   FF      69.6   70.6   71.2    1.6  PASS
   ====== ====== ====== ====== ====== ====== ========

6 Not run
=========

``make views`` and the project's own annotation, power and drop checks
were written and run on route-1's database only; they were not run on this
layout. ``lock`` reads not applicable in a worktree, as in route-1.
