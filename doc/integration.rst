.. ==========================================================================
.. integration.rst: what the chip needs to place the block
.. ==========================================================================

====================================
Auction scheduler: integration notes
====================================

1 Block
=======

The auction scheduler is a hard block on ASAP7 that keeps the open
price-improvement auctions of one matching engine and sends their closes to
the book engine. The chip carries eight copies, one for each matching
engine. This instance is the one hardened, and the other seven are copies of
it. The block is not signed off yet, and no view has been built, so every
figure below is the plan's and not a measured one.

2 Outline and pins
==================

The core outline is a rectangle of 1.5:1 at 56% utilization of cells and
macros. The plan's figure is about 188 um by 125 um. The outline is fixed at
RTL freeze from the first synthesis, and the LEF of that run gives the final
size. The eleven macros stand in bands along the north and south edges.

The pins are placed by interface on these edges. Every data input and
output is registered at the port, and the budget is the delay that the block
allows outside it.

.. table:: Pins and port budgets

   ======================= ====== ===== ====== =============================
   Ports                   Edge   Pins  Clock  Budget outside the block
   ======================= ====== ===== ====== =============================
   ``book_*``              west   205   clk    500 ps
   ``gw_*``, ``pub_*``     east   164   clk    650 ps
   ``hclk``, ``ahb_*``     north  86    hclk   1,000 ps
   ``tbase_*``             north  32    clk    625 ps
   ``clk``, ``rst_n``      south  2     clk    ``rst_n`` by a maximum delay
   ``scan_*``              south  17    both   40% of the period
   ======================= ====== ===== ====== =============================

3 Clocks and resets
===================

``clk`` runs at 800 MHz and ``hclk`` at 400 MHz. The block treats them as
asynchronous, so they may come from one source or from two. In the ``shift``
mode both run at 100 MHz with ``scan_en`` at 1.

The resets and their minimum lengths are given in the interface
specification, section 9, and are summarized below.

.. table:: Resets

   =============== ====================================== ==========================
   Reset           Behaviour                              Minimum low time
   =============== ====================================== ==========================
   ``rst_n``       asynchronous, synchronized inside      8 ``hclk`` cycles (20 ns,
                                                          16 ``clk`` cycles)
   ``ahb_hresetn`` released synchronously to ``hclk``     1 ``hclk`` cycle
   =============== ====================================== ==========================

After ``rst_n`` ends, the core clears its memories for 256 cycles and takes
no event or start until then. ``ahb_hresetn`` resets only the AHB side, and
the core keeps running (interface specification, section 9.2).

4 Book engine
=============

The book engine must return each fence without waiting for any book event
or start to be accepted (interface specification, section 5.4). The block
stops taking book events while its close queue is short of room, and that
room comes back only as fences arrive, so a fence held behind event
acceptance deadlocks the link. One close is in flight at a time. A lost
fence is recovered by the host through the fence timeout and the RETIRE
register (interface specification, sections 7.3 and 7.4).

5 Timebase
==========

``tbase_time`` must be synchronous to ``clk``, because it is sampled on every
edge and timed with a 625 ps input budget. It should step forward by zero or
more ticks between samples. A backward step is flagged in STATUS and holds
the walker, and no auction then expires early (interface specification,
section 6.4). Auction windows are 1 to 255 ticks. The walker handles about
three slots in eight core cycles at full load, an estimate from the
specification, section 6. A timebase that advances faster on average makes
expiries late but loses none.

6 Power
=======

The supply pins are on M9. The block's mesh uses M8 and M9 for power only,
and its signals route on M1 to M7. The static drop of the block is held
within 3% per rail with feed points on the M9 straps at the chip's bump
pitch, taken as 50 um for each rail, with VDD and VSS bumps alternating
every 25 um along a row. That feed is an assumption of the block that the
chip must keep. The
3% is the block's share, and the chip's own drop from the bumps to those
points adds to it, so the chip budget must leave room for both. The SRAM
powers used for the analysis are estimates, 1.8 mW per ``fakeram_256x64``
and 1.0 mW for the ``fakeram7_256x32``, or 19.0 mW a copy.

7 Scan
======

Every flip-flop lies on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are on ``clk`` and chain 7 on ``hclk``, and no
chain mixes domains. The scan flip-flop has only an inverting output, so a
chain inverts the data of some stages. The eight copies bring 64 chains to
the chip.

8 Memories
==========

The memory release withdraws the 256x128 shape. The block uses only ten
``fakeram_256x64`` and one ``fakeram7_256x32``, and its flow fails on any
reference to the withdrawn shape. The kit gives these macros typical-only
timing and no layout, so their timing figures are estimates and they appear
in the GDS as cells without a layout of their own.

9 Hand-off views
================

``make handoff`` builds the hand-off views from the routed database. They are
as follows.

.. table:: Hand-off views

   ============ ==================================================
   View         Contents
   ============ ==================================================
   GDS          layout of the routed block
   LEF          abstract with outline, pins and blockages
   Liberty      timing abstract, one file per corner (SS and FF)
   netlist      Verilog of the routed block
   SPEF         extracted parasitics, one file per corner
   SDC          constraints of the ``func`` and ``shift`` modes
   ============ ==================================================

The memory-removal script and the SRAM power figures are handed over with
the views.
