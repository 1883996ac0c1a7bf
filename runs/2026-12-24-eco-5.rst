.. ==========================================================================
.. 2026-12-24-eco-5.rst: metal-only ECO rehearsal on release-1.3-3
.. ==========================================================================

==========================================================
Run eco-5: metal-only ECO rehearsal on release-1.3-3
==========================================================

1 Run
=====

In the worktree of run release-1.3-3 (commit 0e051ab), after its
``make signoff`` and beside its ``--release`` run::

    make eco-rehearsal
    make metal-eco
    make signoff-eco SIGNOFF_ECO_FLAGS="--record -j 3"

``ECO_BASE`` was the default, that run's ``build/auction_scheduler/final.odb``.
The generator chose the same register and cone as in run eco-4, since the
placement is release-1.3-2's: ``u_close_queue.g_bank[1].lane[1]`` (setup
593.6 ps at SS, hold 74.5 ps at FF) and the 8 gates of its D cone on 12
spares; the written patch differs from the committed one only in the line
that names its database.

2 Stage and sign-off
====================

The patch generator took 70 s, synthesis 45 s, and the stage 1,791 s at 4
threads with one pin-access retry (DRT-1231 on
``u_evaluator.result_list[5]/SE``, as in eco-4), sharing the machine with
two other runs. ``signoff run`` of the ECO configuration: SIGNOFF PASS, 29
checks passed, ``frozen`` 5 of 5 (base layers, placement, pins, pin order,
outline: 0 changes each).

.. table:: release-1.3-3 before and after the rehearsal

   ======================== ============= =============
   Figure                   before        after
   ======================== ============= =============
   cells added              --            0
   cells removed            --            0
   cells resized            --            0
   cells moved              --            0
   nets with other wires    --            116, and 3 new nets
   setup at SS ps           +62.6         +62.0
   hold at FF ps            +3.0          +3.9
   power at TT mW           52.522        52.522
   ======================== ============= =============

Cells and nets were counted by comparing the COMPONENTS and NETS sections
of the two final DEF files. Release-1.3-3 is not the release (run
release-1.3-4 is), so this run is a second rehearsal; the one on the
release's database is run eco-6.
