.. ==========================================================================
.. 2026-12-23-eco-1.rst: ECO round tried on the routed database of route-1
.. ==========================================================================

================================================
Run eco-1: ECO round on the routed route-1 block
================================================

1 Run
=====

``flow/eco.sh`` as of commit 95c0346 (with its round forced on, and one
difference: the nets of every cell abutting a changed cell were routed
again as well), on the routed database and the renamed-net SPEF of run
route-1, at 8 threads pinned to 4 cores, beside other runs. The round
repaired slew, capacitance, setup and hold on sign-off's extraction, with
only new and resized cells free to move, then routed again in detail.

2 Result
========

The round repaired on its own figures, and the extraction of the rerouted
block read worse setup than before. The figures are listed below.

.. table:: eco-1 figures (extracted, setup at SS, hold at FF)

   ============================ =========== ================ ===========
   Figure                       route-1     round, its view  after route
   ============================ =========== ================ ===========
   setup WNS ps                 -87.3       +5.1             -105.1
   setup TNS ps                 -5,680      --               -1,894
   hold WNS ps                  -4.8        +5.0             -4.9
   slew misses                  1,316       3                73
   capacitance misses           1           1                0
   ============================ =========== ================ ===========

The round resized 80 cells and added 290 buffers for slew and capacitance,
resized 91 cells and cloned 2 for setup (57 threshold swaps, 34 upsizes),
and worked on 93 hold endpoints. 562 cells changed, 3,588 cells abutted
them, and 7,134 nets lost their wires.

The first detailed route stopped after 91 s::

    [ERROR DRT-1231] Pin u_close_queue.entry\[422\]/SI does not have access point

although that cell's nets had been among those routed again. ``eco.sh``
then dropped the wires of that cell's nets, ran global routing for them
and routed again, which completed. The detailed route of 7,134 nets took
about 90 minutes on the four shared cores.

3 Cause and decision
====================

The round times new and resized cells with wire-load estimates
(EST-0027: no estimated parasitics), since the database holds no
placement estimate beside the SPEF. Its setup figure of +5.1 ps was
therefore optimistic by about 110 ps on the clear path, which was the
worst path before and after. Rerouting the neighbours did not prevent
DRT-1231, and the retry in ``eco.sh`` handled it.

The ECO stage keeps the retry and drops the neighbours' nets. The round
runs only when asked for (``ECO_ROUND=1``), because on this evidence it
makes setup worse. The wire estimates of the whole flow were corrected
instead (specification, section 10.7), so that repair before routing sees
the routed delays.

4 Not checked
=============

Sign-off was not run on the result, only the flow's own extraction with the
kit's rules, which equalled sign-off's figure on route-1 (-87.3 ps).
