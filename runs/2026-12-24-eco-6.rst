.. ==========================================================================
.. 2026-12-24-eco-6.rst: metal-only ECO rehearsal on release 1.3
.. ==========================================================================

==================================================================
Run eco-6: metal-only ECO rehearsal on release 1.3 (release-1.3-4)
==================================================================

1 Run
=====

In the worktree of run release-1.3-4 (commit 8dbcb48, release 1.3), after
its ``make signoff`` and beside its ``--release`` run::

    make eco-rehearsal
    make metal-eco
    make signoff-eco SIGNOFF_ECO_FLAGS="--record -j 10"

``ECO_BASE`` was the default, that run's ``build/auction_scheduler/final.odb``.
The generator chose the register ``u_close_queue.g_bank[1].lane[1]``
(setup 593.7 ps at SS, hold 74.5 ps at FF on its D) and the 8 gates of its
D cone (AND3, AO21, two NAND2, XOR2, NOR2, AND2, INV), built again on 12
spares 3.8 to 16.9 um from the cells they replace, in 57 actions. The
patch, ``eco/rehearsal.patch``, is committed as this run wrote it. The
old register stays in its scan chain with D tied low, and its functional
load moves to the spare flip-flop's QN net. The synthesized netlist of the
unchanged RTL, the stage's ``files.synth``, is the release's.

2 Stage
=======

.. table:: Steps of the stage (4 threads)

   ====================== ======= ============================================
   Step                   Time s  Result
   ====================== ======= ============================================
   patch generator        72      57 actions
   synthesis of the RTL   47      the release's netlist
   edit                   6       12 spares used, 8 cells disconnected, 17
                                  inputs tied low, 3 nets made, 26 nets to
                                  route again
   detailed route         513     stopped on DRT-1231 at
                                  ``u_evaluator.result_list[5]/SE``
   pin retry              7       5 nets of that cell routed again
   detailed route         1,235   0 violations, 0 antenna violations
   markers                3       none
   finish and GDS         76
   ====================== ======= ============================================

The stage took 1,842 s in all (step times from its logs' write times),
sharing the machine with the release's ``make signoff`` and ``--release``
runs. The flow's own timing after it::

    [INFO FLW-0094] after the ECO round: setup 49.6 ps, hold 3.9 ps, 0 slew and 0 capacitance misses

The flow's +49.6 ps is the input path from ``pub_res_ready``; its
register-to-register paths start at +63.5 ps. The flow's sessions read the
constraints before the parasitics, so ``at_mean_arrival`` picks the
register that the input budgets count from on unextracted clock arrivals;
with the tree's dummy loads in LVT it picks one about 10 ps later than
sign-off does (run power-1). Sign-off's figure is below.

3 Sign-off
==========

``signoff run`` of the ECO configuration (``--record``): SIGNOFF PASS, 29
checks passed, among them ``frozen`` 5 of 5 (base layers, placement,
pins, pin order, outline: 0 changes each), ``equiv``, ``rtl``, ``bench``,
``gatesim``, timing at every corner, ``drc``, ``lvs`` and ``routing``.
It wrote the ``auction_scheduler-eco`` rows of ``runs/signoff.csv``.

.. table:: release-1.3-4 before and after the rehearsal

   ======================== ============= ====================
   Figure                   before        after
   ======================== ============= ====================
   cells added              --            0
   cells removed            --            0
   cells resized            --            0
   cells moved              --            0
   nets with other wires    --            116, and 3 new nets
   setup at SS ps           +62.7         +62.8
   hold at FF ps            +2.95         +3.87
   power at TT mW           52.463        52.464
   wire um                  489,031       489,317
   ======================== ============= ====================

Cells and nets were counted by comparing the COMPONENTS and NETS sections
of the two final DEF files; the stage itself routed 31 nets (26 of the
patch, 5 of the pin retry), and the router rewired the others around
them. The worst setup path after the ECO is the input path from
``pub_res_ready`` (+62.8 ps at sign-off); hold at FF is still the spare
scan link, now +3.87 ps. The mask layers were not compared here; the
``frozen`` check found no change in the base layers, and run eco-4's
layer-by-layer comparison of the same patch found changes on M1 to M7 and
V1 to V6 only.
