.. ==========================================================================
.. 2026-12-24-release-1.3-4.rst: release 1.3
.. ==========================================================================

==========================================================
Run release-1.3-4: release 1.3
==========================================================

1 Run
=====

Commit 8dbcb48: release-1.3-3's flow with the tree's dummy loads made LVT
in the ECO stage's flavour step (run power-1). In a fresh worktree of that
commit with an empty build folder, one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` (8 threads) from 23:15 to 00:49, then ``signoff
run signoff/auction_scheduler.toml --release --out build/signoff/release``
in the same worktree, and beside it the rehearsal of run eco-6 on this
run's final database.

.. table:: Stages (8 threads)

   =================== ======= =================================================
   Stage               Time s  Result
   =================== ======= =================================================
   synthesis           44      42,184 cells, release 1.2's netlist
   floorplan           47
   global placement    612
   placement           147     with the 672 spares
   clock tree          58
   tree repair         124
   global route        580     overflow 0; setup +28.9 ps, hold +10.0 ps
   detailed route      2,003   0 violations after the 6th pass (0th to 5th);
                               extracted: setup +16.3 ps, hold +3.0 ps
   ECO stage           102     518 dummy loads to LVT, 56 cells to SLVT:
                               setup +60.9 ps, hold +3.0 ps; no marker, no
                               ECO round
   finish and GDS      85
   =================== ======= =================================================

Global and detailed routing are release-1.3-3's to the figure (the flow
before the ECO stage is the same); a scratch run of this ECO stage on
release-1.3-3's routed database gave the same sign-off figures before this
run (setup +62.7 ps, hold +2.95 ps, power 52.463 mW). The stage's log::

    [INFO FLW-0090] routed: setup 16.3 ps, hold 3.0 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0050] SLVT cells 2875 of 50960 (5.6%)
    [INFO FLW-0087] flavours: 518 dummy loads to LVT, 56 cells to SLVT; setup 60.9 ps, hold 3.0 ps, 0 slew and 0 capacitance misses

The twin check of the step (``flavour_twin`` in ``flow/eco.tcl``) was seen
to stop on a bad pair, in a scratch session with a made-up LVT and SLVT
master of different widths::

    [ERROR FLW-0086] BADx1_ASAP7_75t_SL differs from BADx1_ASAP7_75t_L in size

and its wire check on the resizer's flavour move (run flavour-1).

2 Sign-off
==========

``make signoff``: SIGNOFF PASS, 28 checks passed (record not applicable:
the run wrote its figures to ``runs/signoff.csv``). ``--release``:
SIGNOFF PASS, 29 checks passed, record among them (against the figures
that the first run wrote), nothing open; its reports are in
``build/signoff/release``, so the first run's stayed in place. The
release commit's ``signoff/pending`` still held the four project rows of
the earlier runs, which ``signoff`` does not judge; the commit after the
run replaces them (README).

.. table:: release 1.3 against release 1.2

   ============================== ======================= =======================
   Figure                         release-1.3-4           release-1.2-2
   ============================== ======================= =======================
   setup at SS / TT / FF ps       +62.7 / +209.0 / +290.0 +57.0 / +209.0 / +290.8
   hold at SS / TT / FF ps        +29.8 / +16.0 / +2.95   +14.9 / +8.7 / +4.47
   shift setup at SS ps           +610.3                  +610.0
   power at TT mW                 52.463                  52.35
   drop VDD / VSS (sign-off)      0.903% / 1.148%         0.903% / 1.147%
   drop VDD / VSS at SS (project) 1.10% / 1.41%           1.10% / 1.41%
   clock-pin slew ps              48.4                    37.2
   clk skew / insertion at SS ps  57.9 / 372.8            64.0 / 383.2
   port skew at SS ps             21.4                    16.9
   SLVT share                     5.6%                    6.4%
   scan flops, chains             8,219, 8                8,167, 8
   placed cells                   50,960                  50,296
   cell area um2                  7,146.1                 7,052.2
   wire um                        489,031                 484,782
   ============================== ======================= =======================

The worst setup path at SS runs from ``load_entry[1]`` to the address of
``u_index_way0``. The worst hold path at FF is the scan link between two
spare flops, ``spare_c31_dff_0/QN`` to ``spare_c33_dff_0/SI``, a direct
wire whose capture clock comes 40 ps after its launch at FF. On this run's
database (flow's extraction, which gives that link +2.95 ps as sign-off
does) the next endpoints at FF are the design's own:
``u_close_queue.entry[2678]/SI`` at +8.87 ps and four more close-queue
scan inputs at +9.1 ps. Every register of the design holds more than
release 1.2's +4.47 ps; only the spares' own scan link is below it.

3 Project checks
================

Every project check and its ``-fails`` twin passed, and ``views`` and
``read-views`` ran: ``check-cells``, ``check-spares`` (672 spares, reach
21.4 um for a gate kind and 21.1 um for the flip-flop) and its bad copy,
``check-withdrawn``, ``check-floorplan``, ``check-chains-fails``,
``check-vt`` (5.6% SLVT) and its bad copy, ``check-skew-final`` (clk 57.9
ps skew and 372.8 ps insertion at SS, 39.8 ps skew at FF; hclk 42.0 and
119.0 ps), ``check-scan`` (8,219 scan flops in 8 chains, flushed),
``check-four-state``, ``check-annotation``, ``check-power`` (26.81 mW at
SS and 27.04 mW at TT with the SRAM estimates; the spare cells 0.0529 mW
at TT and 0.0489 mW at SS, of which leakage 0.0007 and 0.0060 mW) and
``check-ir`` (1.10% VDD and 1.41% VSS at SS, no pin over 3%), each with
its bad copy.

4 Power
=======

Release 1.2 drew 52.3468 mW at TT. The spares' own cells draw 0.0529 mW
(``check-power``) and their flops' share of the clock tree 0.1132 mW
(``scripts/spare_clock_power.tcl`` on release-1.3-3's database, whose tree
this run keeps but for the dummy loads' flavour), so the bar with the
clock share is 52.513 mW, and this run's 52.463 mW meets it. With the
spare cells alone the bar is 52.400 mW, which this run misses; run power-1
gives the three trials and why the rest lies in the clock tree.

5 Status
========

Release 1.3 is declared from this run: SIGNOFF PASS in both runs of
``signoff``, every project check passed, and the targets of the
specification met, hold at FF with its reason (section 2) and power with
the spare flops' clock share counted (section 4). Run eco-6 is the
rehearsal of a metal-only fix on this run's database.
