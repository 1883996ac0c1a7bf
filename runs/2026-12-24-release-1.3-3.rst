.. ==========================================================================
.. 2026-12-24-release-1.3-3.rst: clean build of commit 0e051ab
.. ==========================================================================

==========================================================
Run release-1.3-3: clean build with the flavour swap
==========================================================

1 Run
=====

Commit 0e051ab: release-1.3-2's flow with the fixed bad copy of
``check-vt-fails`` and the ECO stage's threshold-flavour swap (run
flavour-1). In a fresh worktree of that commit with an empty build folder,
one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` (8 threads) from
21:17 to 22:57, then ``signoff run signoff/auction_scheduler.toml
--release`` in the same worktree.

.. table:: Stages (8 threads)

   =================== ======= =================================================
   Stage               Time s  Result
   =================== ======= =================================================
   synthesis           50      42,184 cells, release 1.2's netlist
   floorplan           45
   global placement    548
   placement           152     with the spares; setup +20.4 ps (ideal clocks)
   clock tree          53
   tree repair         111
   global route        500     overflow 0 on every layer; setup +28.9 ps,
                               hold +10.0 ps
   detailed route      2,099   0 violations after the 6th pass (0th to 5th);
                               extracted: setup +16.3 ps, hold +3.0 ps
   ECO stage           102     56 cells to SLVT: setup +60.8 ps, hold +3.0
                               ps; no marker, no ECO round
   finish and GDS      81
   =================== ======= =================================================

The flow up to detailed routing is release-1.3-2's, and so are its
figures. The ECO stage's swap (``flow/eco.tcl``)::

    [INFO FLW-0090] routed: setup 16.3 ps, hold 3.0 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0050] SLVT cells 3393 of 50960 (6.7%)
    [INFO FLW-0087] 56 cells swapped to SLVT: setup 60.8 ps, hold 3.0 ps, 0 slew and 0 capacitance misses

2 Sign-off
==========

``make signoff``: SIGNOFF PASS, 28 checks passed (record not applicable:
the run wrote its figures to ``runs/signoff.csv``). ``--release``: SIGNOFF
PASS, 29 checks passed, record among them. The ``--release`` run wrote its
reports into the default folder, ``build/signoff/auction_scheduler``, and
so emptied the first run's reports there; the first run's log is kept in
``build/auction_scheduler/signoff_logs``.

.. table:: release-1.3-3 against release-1.2-2

   ============================== ======================= =======================
   Figure                         release-1.3-3           release-1.2-2
   ============================== ======================= =======================
   setup at SS / TT / FF ps       +62.6 / +209.3 / +290.0 +57.0 / +209.0 / +290.8
   hold at SS / TT / FF ps        +29.8 / +16.0 / +3.0    +14.9 / +8.7 / +4.47
   power at TT mW                 52.522                  52.35
   drop VDD / VSS (sign-off)      0.904% / 1.149%         0.903% / 1.147%
   drop VDD / VSS at SS (project) 1.10% / 1.41%           1.10% / 1.41%
   clock-pin slew ps              48.4                    37.2
   clk skew / insertion at SS ps  57.7 / 372.9            64.0 / 383.2
   port skew at SS ps             21.2                    16.9
   SLVT share                     6.7%                    6.4%
   cell area um2                  7,146.1                 7,052.2
   wire um                        489,031                 484,782
   ============================== ======================= =======================

The worst setup path at SS runs from ``load_entry[1]`` to the address of
``u_index_way0``, +62.6 ps. The worst hold path at FF is the scan link
between two spare flops, ``spare_c31_dff_0/QN`` to ``spare_c33_dff_0/SI``,
+3.0 ps, a direct wire whose capture clock comes 40 ps after its launch at
FF. On the final database the next endpoints at FF (flow's extraction,
which gives that link +3.0 ps as sign-off does) are the design's own:
``u_close_queue.entry[2678]/SI`` at +8.8 ps and four more close-queue scan
inputs at +9.1 ps. Every register of the design holds more than release
1.2's +4.47 ps; only the spares' own scan link is below it.

3 Project checks
================

Every project check and its ``-fails`` twin passed, and ``views`` and
``read-views`` ran: ``check-spares`` (672 spares, reach 21.4 um for a gate
kind and 21.1 um for the flip-flop), ``check-vt`` (6.7% SLVT) and its bad
copy, ``check-skew-final`` (clk 57.7 ps skew and 372.9 ps insertion at SS,
hclk 42.0 and 119.0 ps), ``check-ir`` (1.10% VDD and 1.41% VSS at SS, no
pin over 3%), ``check-power`` (26.95 mW at SS and 27.10 mW at TT with the
SRAM estimates; the spare cells 0.0529 mW at TT, 0.0489 mW at SS, of which
leakage 0.0007 and 0.0060 mW).

4 Status
========

Setup, hold (with the reason above), the clock, drop and SLVT targets and
every check are met. Power at TT, 52.522 mW, is over the target under
either reading of the spares' figure (run power-1): 0.009 mW over 52.513
mW with their clock share, 0.122 mW over 52.400 mW with their cells alone.
Run power-1 found a cut that changes no path (the tree's dummy loads in
LVT, 0.058 mW), and commit 8dbcb48 builds it; run release-1.3-4 is the
clean build of that commit.
