.. ==========================================================================
.. 2026-12-22-place-2.rst: placement at a close queue depth of 48
.. ==========================================================================

===========================================
Run place-2: placement at queue depth of 48
===========================================

1 Run
=====

``make place image`` from commit 0e722b8 (RTL of aeb2bb6, CLOSE_QUEUE_DEPTH
48), at 8 threads. Stages and their run times are listed below.

.. table:: place-2 stages

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   synth        76       0.52
   floorplan    56       1.22
   place_global 596      1.48
   place        160      1.00
   ============ ======== =========

.. image:: 2026-12-22-place-2.png

The picture shows the two macro bands flush with the core's top and bottom
edges, the channels between macros covered by soft blockages, the logic in
the middle band and in the east region, and the book pins on the west edge.

2 Figures
=========

The figures of the run are listed below, setup at SS with ideal clocks,
5% OCV, 10% on the SRAMs and 37.5 ps of uncertainty, and hold at FF.

.. table:: place-2 figures

   ============================= ====================
   Figure                        Value
   ============================= ====================
   cells after synthesis         41,775
   scan flip-flops swapped       7,943
   cells after placement         42,489
   core                          185.112 x 123.390 um
   utilization at the floorplan  56%
   utilization after placement   60%
   setup WNS / TNS at SS         +14.4 ps / 0
   hold WNS / TNS at FF          +5.0 ps / 0
   SLVT share                    1.1% (467 cells)
   ============================= ====================

From the logs::

   [INFO FLW-0020] cells 5402.6 um2, macros 7373.5 um2, core 185.112 x 123.390 um
   [INFO FLW-0042] 7943 flip-flops swapped for scan flip-flops
   [INFO FLW-0010] every supply pin is connected
   [INFO FLW-0050] SLVT cells 467 of 42489 (1.1%)
   worst slack max 14.4
   worst slack min 5.0

3 Worst paths
=============

The worst setup paths start at the wheel engine's ``push_append`` register and
end at the address pins of ``u_index_way0`` and at the side lane's target
register (+14.4 to +17.5 ps). The fixed index cycle and the evaluation cycle
are within the same few picoseconds. The worst hold paths at FF are
``tbase_time`` into its port register and the free-row search into the
context banks' address pins (+5.0 and +5.2 ps).

4 Not checked
=============

Clocks are ideal, and no clock tree, routing or extraction was run, so these
slacks are placement estimates. The scan chains are not stitched, and IR drop
was not analysed.
