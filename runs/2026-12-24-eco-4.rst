.. ==========================================================================
.. 2026-12-24-eco-4.rst: metal-only ECO rehearsal on spares
.. ==========================================================================

==========================================================
Run eco-4: metal-only ECO rehearsal on release-1.3-2
==========================================================

1 Run
=====

The metal-only ECO stage of commit 84290a9 with the patch of commit
637d95a, on the final database of run release-1.3-2 (commit 66434b7,
SIGNOFF PASS), copied out of that run's build folder unchanged. The
commands were, in the main checkout::

    make eco-rehearsal ECO_BASE=<release-1.3-2>/final.odb
    make metal-eco     ECO_BASE=<release-1.3-2>/final.odb
    make signoff-eco   ECO_BASE=<release-1.3-2>/final.odb SIGNOFF_ECO_FLAGS=--record

The function does not change. ``scripts/eco_rehearsal.tcl`` chose the
register ``u_close_queue.g_bank[1].lane[1]`` (setup 593.6 ps at SS and
hold 74.5 ps at FF on its D) and the 8 gates of its D cone (AND3, AO21,
two NAND2, XOR2, NOR2, AND2, INV) and wrote ``eco/rehearsal.patch``, 57
actions, which builds them again on 12 spares 3.8 to 16.9 um from the
cells they replace. The old register stays in its scan chain with D tied
low; its functional load moves to the spare flip-flop's QN net. The
synthesized netlist of the unchanged RTL, the stage's ``files.synth``, is
the release's byte for byte.

2 Stage
=======

.. table:: Steps of the stage (4 threads)

   ====================== ======= ============================================
   Step                   Time s  Result
   ====================== ======= ============================================
   synthesis of the RTL   42      the release's netlist, byte for byte
   edit                   10      12 spares used, 8 cells disconnected, 17
                                  inputs tied low, 3 nets made, 26 nets to
                                  route again
   detailed route         492     stopped on DRT-1231 at
                                  ``u_evaluator.result_list[5]/SE``
   pin retry              8       5 nets of that cell routed again
   detailed route         1,274   0 violations
   markers                1       none
   finish and GDS         88
   ====================== ======= ============================================

The whole stage took 1,873 s, with sign-off of two other runs sharing the
machine for part of it. The flow's own timing after it::

    [INFO FLW-0094] after the ECO round: setup 17.5 ps, hold 3.9 ps, 0 slew and 0 capacitance misses

3 Sign-off
==========

``signoff run signoff/auction_scheduler_eco.toml --record``: SIGNOFF PASS,
29 checks passed (frozen, equiv, rtl, bench, gatesim, drc, lvs, routing and
timing at every corner among them), record not applicable since the run
wrote the first rows of ``auction_scheduler-eco`` to ``runs/signoff.csv``.
The frozen check kept base layers, placement, pins, pin order and outline.

.. table:: Release-1.3-2 before and after the rehearsal

   ======================== ============= =============
   Figure                   before        after
   ======================== ============= =============
   cells added              --            0
   cells removed            --            0
   cells resized            --            0
   cells moved              --            0
   nets rerouted            --            98
   setup at SS ps           +18.1         +17.5
   hold at FF ps            +3.0          +3.9
   power at TT mW           52.519        52.519
   wire um                  489,031       489,312
   ======================== ============= =============

The stage destroyed and routed 31 nets (26 of the patch and 5 of the pin
retry); the router rewired 67 neighbouring nets as well, which sign-off
counts among the 98.

4 Masks
=======

The two GDS files were compared layer by layer (XOR in KLayout). They
differ on M1 to M7 (19/0, 20/0, 30/0, 40/0, 50/0, 60/0, 70/0) and V1 to V6
(21/0 to 65/0), and are equal on the other 30 layers, among them every
layer below M1, V0, V7, M8 and M9. The M1 differences (78 shapes, 0.2 um2)
are the landings of V1 cuts.

5 Not done
==========

The base is a run that did not become a release (run release-1.3), so this
rehearses the stage, not a delivery. The patch's ``untie``, ``tie ... high``
and ``use ... at`` actions were not used here.
