.. ==========================================================================
.. 2026-12-24-flavour-1.rst: threshold-flavour swap on a routed database
.. ==========================================================================

=====================================================================
Run flavour-1: threshold-flavour swap after routing, on release-1.3-b
=====================================================================

1 Why
=====

In runs release-1.3-2 and release-1.3-b, setup at SS stayed at +18.1 and
+21.4 ps against the target of at least +45.8 ps. Global routing gave +28.9
and +30.4 ps, as in release 1.2, and detailed routing then lost 9 to 14 ps
on the paths from ``load_entry`` registers to the address of
``u_index_way0`` (run release-1.3, section 3). Two attempts were recorded
there: the build without the read-data corner's keep-out (release-1.3-b,
+21.4 ps) and a repair margin of 60 ps at global route (scratch session,
-3.2 ps after legalization). This run is the third attempt, and it works
where the others could not: on the routed database, with the extraction
that sign-off reads.

Reading the worst path on release-1.3-b's routed database (flow's
extraction, the same path as sign-off's) against release-1.2-2's showed
no detour and no clock loss: the SRAM's capture clock was 9 ps later in
1.3-b than in 1.2, and the launch 4.5 ps later. The data path was 40 ps
longer, in the sizes and flavours that repair at global route had left:
an ``AO21x1`` SLVT driving the 18.5 fF address net (86 ps, where release
1.2 had an ``AO21x2``, 63 ps), an ``INVx2`` where 1.2 had an ``INVx3``
(+12.7 ps), an ``AND3x1`` where 1.2 had an ``AND3x2`` (+6.4 ps). Repair at
global route sizes on estimates, and which paths it leaves short after
routing changes from build to build; only a step after routing sees them.

A cell swapped to its SLVT twin keeps its footprint and pin shapes: in the
kit's LEF, the 212 LVT and SLVT pairs differ only in the implant layers of
their obstructions (compared for every pair). So the routed wires and
their extraction stay valid, and nothing has to be routed again.

2 Run
=====

On copies of release-1.3-b's ``route.odb``, ``route.spef`` and router
report (commit 539b76f), the ECO stage of commit 0e051ab was run alone
(``flow/eco.sh``, 8 threads), then ``flow/finish.tcl`` and
``scripts/stream_gds.sh``, then ``signoff run signoff/auction_scheduler.toml``
from a checkout of commit 0e051ab (6 cores), in scratch folders.

The first form of the step (commit a525b03) used the resizer's flavour move
(``repair_timing -sequence vt_swap``, with the global router opened, since
without it the move crashed in ``GlobalRouter::addDirtyNet``). It read
+62.8 ps, but the final DEF showed that the 53 nets of its 23 swapped
cells had lost their wires, and those nets had been timed on estimates.
Commit 0e051ab swaps with the database's own ``swapMaster`` instead, and
checks every signal net's wire before and after. With the resizer's move
put back in a scratch copy of the stage, that check stopped it as it
must::

    [ERROR FLW-0086] the flavour swap changed the wires of 74 signal nets, for example _01336_ _01347_ _03086_ _06908_ _06911_

The step of commit 0e051ab (2 minutes in all)::

    [INFO FLW-0090] routed: setup 19.7 ps, hold 2.8 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0050] SLVT cells 3378 of 50880 (6.6%)
    [INFO FLW-0087] 61 cells swapped to SLVT: setup 62.3 ps, hold 2.8 ps, 0 slew and 0 capacitance misses

The 61 cells are 23 kinds of gate, buffer and flip-flop (10 ``BUFx6f``, 8
``AO21x1``, 5 ``INVx1``, 4 ``OA211x2``, 4 ``NOR2x1``, 3 ``SDFHx2``, one
``SDFHx1`` and others). The NETS section of the final DEF is byte for byte
that of release-1.3-b.

3 Sign-off
==========

SIGNOFF PASS, 29 checks passed (record among them, against release-1.2-2's
rows). The figures against release-1.3-b:

.. table:: flavour-1 against release-1.3-b

   ========================= =============== ===============
   Figure                    flavour-1       release-1.3-b
   ========================= =============== ===============
   setup at SS ps            +62.2           +21.4
   setup at TT ps            +210.3          +210.3
   setup at FF ps            +291.1          +291.1
   hold at SS ps             +25.5           +25.5
   hold at TT ps             +15.0           +15.0
   hold at FF ps             +2.8            +2.8
   power at TT mW            52.503          52.499
   drop VDD / VSS (sign-off) 0.903% / 1.148% 0.903% / 1.148%
   clock-pin slew ps         36.7            36.7
   SLVT share                6.6%            6.5%
   wire um                   4.8679e+05      4.8679e+05
   ========================= =============== ===============

The worst setup path at SS is now ``u_wheel.u_sram/rd_out[10]`` to
``u_context_bank0_a.u_sram/addr_in[3]`` at +62.2 ps.

4 Hold and power
================

Hold at FF, +2.8 ps, is the scan link between two spare flops,
``spare_c31_dff_0/QN`` to ``spare_c33_dff_0/SI``: a direct wire, with the
capture clock 40 ps after the launch at FF. The next endpoints are
``spare_c22_dff_0/SI`` at +7.3 ps and the design's own
``u_close_queue.entry[2866]/SI`` at +7.4 ps (the flow's extraction, which
gave the worst path's +2.8 ps as sign-off does). So every register of the
design's own holds more than release 1.2's +4.47 ps; only the spares' own
scan links are below it.

Power at TT rose 0.004 mW with the swap. Against release-1.2-2, the whole
rise is the spares': the project's power check gives +0.053 mW in the
register group (the spares' own cells) and +0.113 mW in the clock network
group. ``scripts/spare_clock_power.tcl`` charges each clock-tree cell's
power to the clock pins that it drives, in equal parts; on this run's final
database it gives the 52 spare flops 0.112 mW of the tree's 2.528 mW, 0.048
mW of it in 7 cells that clock spare flops only. The tree's cells drew
2.436 mW on release-1.2-2's database, 0.092 mW less. With the spares'
figure taken as their cells and their clock share (0.053 + 0.112 = 0.165
mW), the target is 52.515 mW; with the cells alone (0.053 mW), 52.403 mW.
