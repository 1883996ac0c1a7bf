.. ==========================================================================
.. 2026-12-25-release-1.5-a.rst: larger clock buffers, stopped at grt
.. ==========================================================================

===================================================
Run release-1.5-a: clk tree of BUFx16f, stopped
===================================================

1 Run
=====

The third attempt at the clk tree's skew and insertion limits (75 and 400
ps at SS), after runs release-1.4-a and release-1.4-b. On release 1.4's
routed block the latest pin read 487.3 ps, behind tree stages that drive
far-spread gated groups and took 40 to 70 ps each with BUFx12 and BUFx8
(run release-1.4-b). The tree builder got BUFx16f as its root and
BUFx16f, BUFx12f and BUFx8 as its list (commit 8a2d333).

Trials on release 1.4's placement (``place.odb`` of run release-1.4-b),
read with the balance's own arrival report and at global routing without
repair, chose that change:

.. table:: Trials on release 1.4's placement (clk arrivals at SS, ps)

   ========================================= =============== =================
   Tree                                      Placement est.  Global route est.
   ========================================= =============== =================
   release 1.4 (BUFx12, BUFx8, BUFx4)        354.9 to 386.6  --
   BUFx16f, BUFx12f, BUFx8                   308.8 to 339.8  357.1 to 431.8
   as above, with a BUFx16f at the clk port  367.1 to 400.3  --
   as above, clock routes on M5 to M7 only   --              352.4 to 461.7
   as above, pads set again in three rounds  --              336.6 to 451.0,
   on global-route estimates                                 353.3 to 470.9,
                                                             354.0 to 439.0
   ========================================= =============== =================

The run itself started from an empty build folder at commit e2ae70f (the
RTL of release 1.5), which stopped in placement with DPL-0033: repair had
upsized the FIRM spare flop ``spare_c19_dff_0`` to SDFHx2 over the spare
XOR2 beside it. Commit 9c46439 keeps the span of SDFHx4 free for each
spare flop, and placement passed; synthesis, floorplan and global
placement were kept, their inputs being unchanged.

.. table:: Stages (8 threads; global routing shared the cores with trials)

   ================ ======= ===================================================
   Stage            Time s  Result
   ================ ======= ===================================================
   synthesis        41      43,599 cells
   floorplan        37      57% of the core
   global placement 430
   placement        134     with the 672 spares
   clock tree       167     balanced to 325.1 to 362.5 ps (37.4 ps) at
                            placement; setup -38.9 ps, hold +7.2 ps after
                            repair
   global route     2,208   setup -28.5 ps (TNS -207.8), hold at FF -43.9 ps
                            (TNS -345.9) after repair
   ================ ======= ===================================================

2 Result
========

At global routing, after its repair, clk arrived at 419.2 to 604.0 ps at
SS (skew 184.8 ps), read from ``grt.odb`` with global-route estimates.
Release 1.4's ``grt.odb`` read 406.6 to 531.4 ps the same way, and routed
to 393.5 to 487.3 ps. The worst hold path at FF runs between two close
queue entries, ``entry[837]`` to ``entry[435]``. Its capture clock passes
the gated root of entry group 7, a BUFx16f driving 57.6 fF over eight
loads, and one of them, pad ``clkpad_155``, reads 124.5 ps at FF. The
larger buffers drive larger groups with longer node wires, which the
routes round the macros lengthen further.

The run was stopped in detailed routing, and the tree went back to
release 1.4's list (commit c231d23, run release-1.5-b). This was the third
attempt at the skew and insertion limits, and it read worse than release
1.4 at the same stage. What limits them is the routed length of the gated
subtrees' node wires, which placement estimates do not see.
