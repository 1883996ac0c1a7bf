.. ==========================================================================
.. runs.rst: table of flow runs
.. ==========================================================================

=======================
Auction scheduler: runs
=======================

1 Flow runs
===========

Each run of the flow that decided something is listed below, newest last,
with its record. Slack is in ps at the stage reached, setup at SS and hold
at FF with ideal clocks, 5% OCV and 10% on the SRAMs' typical-only views.
Overflow and DRC count need global and detailed routing, which no run has
reached yet.

.. table:: Runs

   ======= ========== ========= ====== ===== ====== ======== ======= =========== =========================
   Run     Commit     Stage     WNS    TNS   Hold   Overflow DRC     Area um2    Record
   ======= ========== ========= ====== ===== ====== ======== ======= =========== =========================
   place-1 before     placement +10.7  0     +5.0   not run  not run 12,101 synth 2026-12-22-place-1.rst
           aeb2bb6                                                   
   place-2 0e722b8    placement +14.4  0     +5.0   not run  not run 13,655       2026-12-22-place-2.rst
   ======= ========== ========= ====== ===== ====== ======== ======= =========== =========================

2 Function runs
===============

The runs of the testbench, its mutants and the protocol models that decided
something are recorded in 2026-12-22-function.rst.
