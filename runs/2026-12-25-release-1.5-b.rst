.. ==========================================================================
.. 2026-12-25-release-1.5-b.rst: release 1.4's tree on the new netlist
.. ==========================================================================

=====================================================
Run release-1.5-b: release 1.4's tree, stopped
=====================================================

1 Run
=====

Commit c231d23: the RTL of commit e2ae70f with release 1.4's clock tree
settings, after run release-1.5-a. The stages up to placement were those
of run release-1.5-a in the same build folder (their inputs unchanged);
the clock tree, global routing and part of detailed routing ran anew.

.. table:: Stages (8 threads)

   ================ ======= ===================================================
   Stage            Time s  Result
   ================ ======= ===================================================
   clock tree       154     balanced to 367.6 to 398.2 ps (30.6 ps) at
                            placement; setup -37.1 ps, hold +2.1 ps
   global route     1,156   overflow 0; setup -83.8 ps (TNS -5,888.5), hold
                            at FF -79.1 ps (TNS -2,429.9) after repair
   ================ ======= ===================================================

2 Result
========

Read from ``grt.odb`` with global-route estimates, clk arrived at 446.4 to
647.1 ps at SS (skew 200.7 ps, median 486.8 ps). Release 1.4's
``grt.odb`` read 406.6 to 531.4 ps the same way. The worst setup path
launches at 647.1 ps from ``load_entry[187]``, behind the gated group of
the evaluator's results (``u_evaluator.result_clk``). One node net of that
group, driven by a buffer at (107.9, 71.4) um that repair had put on the
clock net, spans 118 um to a leaf at (159.4, 4.2) um, and its stage to
pad ``clkpad_311`` read 170.5 ps. The worst hold path at FF ends at
``push_expiry[7]``, whose clock arrives 188 ps after its launch clock.
With clk read at global routing before repair, this placement's tree gave
489.2 to 622.6 ps.

The run was stopped at 40% of detailed routing, since repair after
routing does not make up 84 ps of setup. The next run buffers the tree's
branches every 50 um and keeps tree buffers off the macros (commit
cb2ff12). A trial of that on this run's placement read 407.2 to 514.2 ps
at global routing before repair, and setup -174.3 ps against -246.3 ps.
