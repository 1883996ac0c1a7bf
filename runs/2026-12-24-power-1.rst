.. ==========================================================================
.. 2026-12-24-power-1.rst: power at TT on release-1.3-3's routed database
.. ==========================================================================

=====================================================================
Run power-1: where release 1.3's power goes, and three flavour trials
=====================================================================

1 Why
=====

Release 1.3's power target at TT is release 1.2's 52.35 mW (52.3468 mW in
``runs/signoff.csv``) plus the spares' own figure. Run release-1.3-3
(commit 0e051ab) drew 52.522 mW at sign-off, 0.175 mW more than release
1.2. This run finds where the difference lies and tries three ways to cut
it on that run's routed database, each without routing again.

2 Where the power goes
======================

The project's power check (``check-power``) on both runs' final databases,
TT, the same workload:

.. table:: Power by group at TT, mW

   ============= ============= ============= =======
   Group         release-1.2-2 release-1.3-3 change
   ============= ============= ============= =======
   registers     2.1563        2.2108        +0.0545
   clock network 2.5293        2.6474        +0.1181
   logic         3.2371        3.2385        +0.0014
   ============= ============= ============= =======

The spares' own cells draw 0.0529 mW (the same check), which is the
register group's rise. ``scripts/spare_clock_power.tcl`` charges each
clock-tree cell's power to the clock pins that it drives, in equal parts:
the 52 spare flops' share is 0.1132 mW of the tree's 2.5338 mW, 0.0497 mW
of it in 7 cells that clock spare flops only. That is the clock group's
rise within 5 uW. So the spares account for the whole difference: 0.166
mW of their cells and clock, against 0.175 mW measured. Read with that
share, the target is 52.3468 + 0.0529 + 0.1132 = 52.513 mW, and
release-1.3-3 is 0.009 mW over it; read with the cells alone, the target
is 52.400 mW.

3 Trials
========

Each trial swapped threshold flavours in a session on copies of
release-1.3-3's ``eco.odb`` and ``route.spef``, with the workload's
activity (``read_saif``), and read the cells' power at TT with
``sta::design_power`` and the slacks with the flow's extraction. Flavour
twins keep footprint and pins, so no wire changes.

.. table:: Flavour trials (cells' power at TT; before: 8.0987 mW, setup +60.8 ps, hold +3.0 ps)

   ========================================== ======= ========== ======== =======
   Trial                                      Cells   Power mW   Setup ps Hold ps
   ========================================== ======= ========== ======== =======
   1 data-path SLVT cells with 40 ps to spare 399     -0.011     +60.8    +3.0
     back to LVT (38 put back on the worst
     paths; sequential and clock cells kept)
   2 the tree's dummy loads (518, every       518     -0.058     +60.9    +3.0
     output open) to LVT
   3 the tree's balance pads (514 ``BUFx2``)  +514,   -0.128,    +47.0,   +1.8,
     and then its buffers (1,146) to LVT,     +1,146  -0.445     +53.6    +0.4
     on top of trial 2                                in all
   ========================================== ======= ========== ======== =======

Trial 3 saves most, but the pads are the tree's balance (specification,
clock trees): in LVT they delay their branches, hold falls to +0.4 ps and
the insertion delay grows (not measured here; the SLVT tree was chosen for
the 400 ps limit). It is not taken.

Trial 2 changes no path: the dummy loads only add capacitance. It went
into the ECO stage (commit 8dbcb48, before the setup swap). Trial 1 also
went into a trial of the stage; that session read +60.9 ps after it, but a
fresh session on the database that it wrote read +50.9 ps, on the input
path from ``pub_res_ready`` to ``u_result_queue.buffered[3]``. A fresh
session on the stage's result without trial 1 read the same +50.9 ps, so
the difference comes with trial 2, not trial 1: the input budgets count
from the register that ``at_mean_arrival`` picks nearest the mean clock
arrival when the constraints are read, and with the dummy loads in LVT a
session that reads the constraints before the parasitics picks another
one. Sign-off reads its own; its figure on the stage's result is in the
record of the run that used it. Trial 1 saves only 0.011 mW and was left
out.

With trials 1 and 2, release-1.3-3 would draw about 52.45 mW: under the
52.513 mW reading, over the 52.400 mW one by about 0.05 mW. Only the tree
itself holds that much (trial 3), and it is needed for the insertion and
hold limits.
