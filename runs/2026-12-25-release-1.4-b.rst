.. ==========================================================================
.. 2026-12-25-release-1.4-b.rst: release 1.4
.. ==========================================================================

==========================================
Run release-1.4-b: release 1.4
==========================================

1 Run
=====

Commit eb3b2cc, in a fresh worktree with an empty build folder: the
repaired RTL of commit f5f73c5 with the outline fixed in the flow, leaf
buffers moved to their sinks and a second slew repair at global routing
(run release-1.4-a). One ``make signoff SIGNOFF_FLAGS=--record`` at 8
threads (95 minutes) gave SIGNOFF FAIL on hold and slew. The worktree was
then moved to commit b20118d, which changes only ``flow/eco.tcl`` (the ECO
round) and ``scripts/read_views.*`` against eb3b2cc, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again in the same build folder: the stages up
to routing, whose inputs did not change, were kept, and the ECO stage, the
finish, ``signoff`` and every project check ran anew. Then ``signoff run
--release`` with its own ``--out``.

.. table:: Stages (8 threads)

   ================ ======= ===================================================
   Stage            Time s  Result
   ================ ======= ===================================================
   synthesis        46      43,373 cells
   floorplan        47      core 185.49 x 123.66 um, 56.7%
   global placement 493
   placement        207     with the 672 spares
   clock tree       126     split 16 leaves, moved 81 leaf buffers to their
                            sinks; 354.9 to 386.6 ps (31.8 ps) at placement
   global route     1,000   overflow 0; setup -19.3 ps, hold +10.0 ps
   detailed route   1,924   0 violations; extracted: setup +30.8 ps,
                            hold -3.8 ps, 11 slew misses
   ECO stage        897     514 dummy loads to LVT, 189 cells to SLVT,
                            then the round: 28 cells, 27 nets routed again
   ================ ======= ===================================================

The ECO stage's log (commit b20118d)::

    [INFO FLW-0087] flavours: 514 dummy loads to LVT, 189 cells to SLVT; setup 64.0 ps, hold -3.8 ps, 11 slew and 0 capacitance misses
    [INFO FLW-0092] 28 cells changed, 27 nets to route again
    [INFO FLW-0093] repaired, with estimates for the new wires: setup 64.0 ps, hold 10.1 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0094] after the ECO round: setup 64.0 ps, hold 9.3 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0130] no marker, database unchanged

At commit eb3b2cc the round ran only on request and the stage passed the
routed database on with ``spare_c31_dff_0/QN`` to ``spare_c33_dff_0/SI``
3.8 ps short of hold at FF and 11 data pins over the slew limit. A scratch
run of the round on that database stopped with ``RSZ-3009 insert_buffer
failed on drvr_pin 'spare_c31_dff_0/QN'``, the spare flops being
dont_touch; with the mark lifted for hold repair and a margin of 5 ps it
ended at -0.2 ps after routing against +5.3 ps estimated, so the margin
is 10 ps.

.. image:: 2026-12-25-release-1.4-b.png

2 Sign-off
==========

``make signoff`` at b20118d: SIGNOFF PASS, 28 checks passed (record not
applicable: the run wrote its figures to ``runs/signoff.csv``).
``signoff run --release`` (own ``--out``): SIGNOFF PASS, 29 checks passed,
record among them, nothing open. At eb3b2cc the same command had given
SIGNOFF FAIL on ``slack`` (hold at FF -3.8 ps on the spare link) and
``electrical`` (11 pins over the slew limit), with 26 checks passed.

.. table:: release 1.4 against release 1.3

   ============================== ======================= =======================
   Figure                         release-1.4-b           release-1.3-4
   ============================== ======================= =======================
   setup at SS / TT / FF ps       +64.9 / +222.5 / +286.9 +62.7 / +209.0 / +290.0
   hold at SS / TT / FF ps        +29.3 / +16.7 / +8.69   +29.8 / +16.0 / +2.95
   shift setup at SS ps           +591.9                  +610.3
   power at TT mW                 53.048                  52.463
   drop VDD / VSS (sign-off, TT)  0.911% / 1.154%         0.903% / 1.148%
   drop VDD / VSS at SS (project) 1.11% / 1.41%           1.10% / 1.41%
   clock-pin slew at TT ps        36.8                    48.4
   clk skew / insertion at SS ps  93.8 / 487.3            57.9 / 372.8
   port skew at SS ps             47.9                    21.4
   SLVT share                     6.6%                    5.6%
   scan flops, chains             8,423, 8                8,219, 8
   synthesized cells              43,373                  42,184
   placed cells                   53,899                  50,960
   cell area um2                  7,537.3                 7,146.1
   wire um                        530,360                 489,031
   ============================== ======================= =======================

The worst setup path at SS runs from ``u_wheel.u_sram/rd_out[12]`` to the
address of ``u_context_bank0_a`` (an SRAM path, so an estimate). The worst
hold path at FF runs from ``u_index_lookup.buffer_entry[176]`` to the
write data of ``u_index_way0``.

3 Project checks
================

Every project check and its ``-fails`` twin passed but
``check-skew-final``, and ``views`` and ``read-views`` ran and passed:
``check-cells``, ``check-spares`` (672 spares, reach 21.4 um for a gate
kind and 21.4 um for the flip-flop) and its bad copy,
``check-withdrawn``, ``check-floorplan`` (56.7% at the floorplan),
``check-chains-fails``, ``check-vt`` (6.6% SLVT) and its bad copy,
``check-skew-fails``, ``check-scan`` (8,423 scan flops in 8 chains,
flushed), ``check-four-state``, ``check-annotation``, ``check-power``
(27.43 mW at SS and 27.58 mW at TT with the SRAM estimates; the spare
cells 0.053 mW at TT) and ``check-ir`` (1.11% VDD and 1.41% VSS at SS, no
pin over 3%), each with its bad copy. ``read-views`` read the models 6.2
to 26.6 ps over the earliest arrival at SS and 2.5 to 13.5 ps at FF,
within the top's margins of 30 and 15 ps (integration notes, section
11).

``check-skew-final`` failed::

    FAIL  clk  ss  sinks  8355  insertion min  393.5 mean  425.9 max  487.3 ps  skew  93.8 ps (limits 75, 400)
    PASS  clk  ff  sinks  8355  insertion min  221.3 mean  245.1 max  293.7 ps  skew  72.4 ps (limits 75, 400)

The tree was balanced to 354.9 to 386.6 ps on placement estimates. After
routing the latest pin, ``u_close_queue.entry[1545]``, sits behind a
BUFx8 of its entry group's subtree that drives 39.1 fF, a long wire to the
pad ahead of a leaf that was moved next to its sinks, and that one stage
reads 97.3 ps. The move met the clock-pin slew limit (36.8 ps at TT,
against 284 ps on 174 pins in run release-1.4-a) but did not shorten the
close queue's subtrees, whose entry registers spread over the middle and
bottom east. This is the second attempt; the miss is open.

The same pin's path at placement estimates (``cts.odb``) and routed
(``final.odb`` with its SPEF), read after the run, shows where the time
goes. No cell on it moved between the two. The stage behind
``clkbuf_2_3_0`` of entry group 25 drove 8.7 fF estimated and 39.1 fF
routed, and its wire is 177.1 um long for a half perimeter of 47.6 um:
the driver stands in the channel west of ``u_context_bank3_a`` and its
loads north-east of the macro, which obstructs M1 to M4, and the route
goes round it. Of the 1,309 clock nets with a half perimeter of 5 um or
more, 23 are routed more than twice as long, all but one of them stages of
the close queue's entry subtrees. The one other is the ``clk`` port's own
net, 143.1 um routed for 9.0 um, which takes the root from 48.7 to 73.9 ps
for every pin. The balance sees neither detour, since placement estimates
run straight. Not yet tried: tree nodes kept out of the macro channels, or
the balance on global-routing estimates for these nets alone.

.. table:: Latest clk pin at SS, placement estimate against routed (ps)

   ================================================= ========= ======
   Stage                                             Estimate  Routed
   ================================================= ========= ======
   ``clk`` port net                                  48.7      73.9
   root to clock gate of entry group 25              209.1     232.2
   gate to ``clkbuf_2_3_0``                          52.0      55.2
   ``clkbuf_2_3_0`` net and pad ``clkpad_93``        26.7      97.4
   leaf and its wire                                 26.1      28.6
   total                                             362.6     487.3
   ================================================= ========= ======
