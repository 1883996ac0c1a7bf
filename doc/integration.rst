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
engine, all of this one layout. The block has one level: it is hardened
flat, holds no hardened partition, and so needs no flat timing across a
hierarchy and no sharing of its IR limit between levels. Release 1.5
(commit cb2ff12, run release-1.5-c) is the layout to integrate. It keeps
release 1.3's outline, macro places, pins, bumps, supply grid and spare
plan, and carries the repaired RTL of the design review's section 4,
with the close sequencer's unlink hold, so its netlist, placement and
trees are new. The figures of this document are release 1.5's unless a
table names another run; those of ports, pins and the grid are unchanged
from earlier runs, which the table names. Section 15 compares release 1.5
with release 1.4.

2 Outline and pins
==================

The die is 187.65 x 125.82 um (core 185.49 x 123.66 um, 1.08 um margin),
fixed at the RTL freeze. The eleven SRAMs stand in bands along the north and
south edges. Signal pins are on M4 (west and east edges) and M5 (north and
south edges); the supply pins are the M9 straps. Every data input and output
is registered at the port. The pins by edge, as the LEF view of route-2's
layout gives them (pin-shape extents; the pin placement is unchanged on
route-3), are listed below.

.. table:: Pin map

   ========================== ====== ====== ===== ==========================
   Ports                      Edge   Layer  Pins  Span (um)
   ========================== ====== ====== ===== ==========================
   ``book_*``                 west   M4     205   y 47.3 to 78.5
   ``gw_*``, ``pub_*``        east   M4     164   y 51.8 to 97.9
   ``hclk``, ``ahb_*``,       north  M5     118   x 143.4 to 182.3
   ``tbase_*``
   ``clk``, ``rst_n``,        south  M5     19    x 138.9 to 174.0
   ``scan_*``
   ========================== ====== ====== ===== ==========================

Copies must sit on the routing grid of the top. In a test with one copy in
an empty top, an offset of 20.16 um (a multiple of 0.144 um) gave access to
all 506 signal pins, and 20.0 um did not (DRT-0073).

3 Clocks
========

``clk`` runs at 800 MHz and ``hclk`` at 400 MHz. The block treats them as
asynchronous, so they may come from one source or from two. The clocks may
have any ratio, and ``hclk`` may stop between AHB transfers while the core
runs. The figures here are at 800 and 400 MHz. In the
``shift`` mode both run at 100 MHz with ``scan_en`` at 1. The insertion
delays below let the top balance its own tree against the block's, and the
port budgets count from the mean register arrival, so a top that delivers
each clock at its port can use them as given.

.. table:: Clock trees (release-1.5-c, extracted)

   ====== ====== ============== ============== ============== ==========
   Clock  Corner Insertion min  Insertion mean Insertion max  Skew
   ====== ====== ============== ============== ============== ==========
   clk    SS     349.7 ps       381.8 ps       473.6 ps       123.9 ps
   clk    FF     193.2 ps       213.3 ps       286.6 ps       93.4 ps
   hclk   SS     75.2 ps        105.0 ps       117.1 ps       41.9 ps
   hclk   FF     42.0 ps        58.4 ps        65.4 ps        23.3 ps
   ====== ====== ============== ============== ============== ==========

The ``clk`` tree misses the specification's limits of 75 ps of skew at SS
and FF and 400 ps of insertion at SS (README). The skew between the
registers at the ports and the mean arrival, which the port budgets depend
on, is 26.1 ps at SS, 24.2 ps at TT and 22.9 ps at FF for ``clk`` (limit
62.5 ps), and 27.6, 21.2 and 17.7 ps for ``hclk`` (limit 125 ps). The mean
register arrival is 357.8 ps at SS and 228.0 ps at FF for ``clk``, and
97.9 and 62.6 ps for ``hclk`` (sign-off's figures). The worst clock-pin
slew is 37.9 ps at TT. The ``clk`` tree is balanced by 629 ``BUFx2`` pads
(specification, section 10.9).

4 Port budgets
==============

The budget is the part of the period that the block leaves outside it. The
budgets by interface and mode are as follows.

.. table:: Port budgets

   ========================= ====== ====== ============ =========================
   Ports                     Clock  Mode   Period       Budget outside the block
   ========================= ====== ====== ============ =========================
   ``book_*``                clk    func   1,250 ps     500 ps
   ``gw_*``, ``pub_*``       clk    func   1,250 ps     650 ps
   ``tbase_*``               clk    func   1,250 ps     625 ps
   ``ahb_*``                 hclk   func   2,500 ps     1,000 ps
   ``scan_in``, ``scan_out`` clk    func   1,250 ps     500 ps (chain 7: 1,000 ps on hclk)
   every port                both   shift  10 ns        4 ns
   ``rst_n``                 --     both   --           1,250 ps maximum delay
   ========================= ====== ====== ============ =========================

Two arcs are combinational: ``ahb_hresetn`` drives ``ahb_hreadyout`` high
and ``ahb_hresp`` low in the cycle that it falls (97 ps and 174 ps at SS in
run route-1), as AHB-Lite asks of a subordinate in reset.

5 Resets
========

The resets, their behaviour and minimum lengths are listed below (interface
specification, section 9).

.. table:: Resets

   =============== ============================================= ===========================
   Reset           Behaviour                                     Minimum length
   =============== ============================================= ===========================
   ``rst_n``       asynchronous, synchronized inside             low 8 ``hclk`` cycles
                                                                 (16 ``clk`` cycles)
   ``ahb_hresetn`` asserted at any time, synchronized inside;    low 4 ``hclk`` cycles,
                   released synchronously to ``hclk``            high 2 before it falls again
   =============== ============================================= ===========================

After ``rst_n`` ends, the core clears its memories for 256 cycles and takes
no event or start until then. ``ahb_hresetn`` resets only the AHB side, and
the core keeps running.

6 Book engine
=============

The book engine must return each fence without waiting for any book event
or start to be accepted (interface specification, section 5.4). The block
stops taking book events while its close queue is short of room, and that
room comes back only as fences arrive, so a fence held behind event
acceptance deadlocks the link. One close is in flight at a time. A lost
fence is recovered by the host through the fence timeout and the RETIRE
register (interface specification, sections 7.3 and 7.4).

7 Timebase
==========

``tbase_time`` must be synchronous to ``clk``, because it is sampled on every
edge and timed with a 625 ps input budget. It should step forward by zero or
more ticks between samples. A backward step is flagged in STATUS and holds
the walker, and no auction then expires early. The wrap from 0xFFFFFFFF to 0
is flagged too, but the walker takes it as a forward step of one tick
(interface specification, sections 2.3 and 6.4). Auction windows are 1 to
255 ticks.

8 Scan
======

Every flip-flop lies on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz with ``scan_en`` at 1. The chains are
listed below. The scan flip-flop has only an inverting output, so a chain
inverts the data of some stages. The eight copies bring 64 chains to the
chip.

.. table:: Scan chains (release-1.5-c)

   ======== ====== ============
   Chains   Clock  Length
   ======== ====== ============
   0        clk    1,194
   1 to 6   clk    1,193 each
   7        hclk   79
   ======== ====== ============

9 Power
=======

The supply pins are the M9 straps: 2.0 um wide, one strap of each net every
10.8 um, VDD and VSS 1.6 um apart. M8 and M9 carry power only, and signals
route on M1 to M7 (specification, section 9, gives the whole grid). The
drop is computed with feed points on the M9 straps at an assumed bump
pitch of 50 um for each rail, VDD and VSS bumps alternating every 25 um
along a row, each bump on a 16 um pad that feeds every strap of its net
under it at points 4 um apart. This feed is an assumption of the block
that the chip must keep; with the straps every 10.8 um each pad covers one
or two straps of its net. The 3% is the block's share of the drop, and the
chip's own drop from the bumps adds to it.

.. table:: SRAM power (estimates of the requirements)

   ===================== ======= ============ =========
   Macro                 Count   Each         Total
   ===================== ======= ============ =========
   ``fakeram_256x64``    10      1.8 mW       18.0 mW
   ``fakeram7_256x32``   1       1.0 mW       1.0 mW
   all SRAMs             11                   19.0 mW
   ===================== ======= ============ =========

Both drop analyses draw each SRAM's Liberty power (2.3 mW for a 256x64 at
800 MHz, mostly its clock pin's energy) with the estimate on top, at the
SRAM's own supply pins, and the cells' power from the testbench's workload.

The grid above is that of release 1.2 (commit a07da5e). Release 1.1 has
M8 and M9 straps of 1.6 um every 21.6 um. Each figure below names its run;
run grid-1 put both grids on one routed preview of release 1.1's netlist
and placement, and the release 1.2 run gave the same figures as that
preview to the digits printed.

.. table:: Static drop per corner and rail (limit 3%)

   ============= ====== ===================== ===================== ==============================
   Grid          Corner VDD                   VSS                   Run and check
   ============= ====== ===================== ===================== ==============================
   release 1.1   TT     12.31 mV, 1.758%      20.98 mV, 2.997%      release-1.1, sign-off
   release 1.1   SS     13.5 mV, 2.14%        23.1 mV, 3.67%        grid-1 (base), project check;
                                                                    763 pins over 3% on VSS
   release 1.2   TT     6.32 mV, 0.903%       8.03 mV, 1.147%       release-1.2-2, sign-off
   release 1.2   SS     6.95 mV, 1.10%        8.86 mV, 1.41%        release-1.2-2, project check;
                                                                    no pin over 3%
   release 1.4   TT     6.38 mV, 0.911%       8.08 mV, 1.154%       release-1.4-b, sign-off
   release 1.4   SS     7.02 mV, 1.11%        8.90 mV, 1.41%        release-1.4-b, project check;
                                                                    no pin over 3%
   release 1.5   TT     6.34 mV, 0.905%       8.06 mV, 1.151%       release-1.5-c, sign-off
   release 1.5   SS     6.97 mV, 1.11%        8.88 mV, 1.41%        release-1.5-c, project check;
                                                                    no pin over 3%
   ============= ====== ===================== ===================== ==============================

TT is 0.7 V and 25 C, the sign-off command's corner for power and drop, at
52.3 mW; SS is 0.63 V and 100 C, the project's check (``make check-ir``),
at the workload's power at SS with the SRAMs as above (52.0 mW). 3% is
21.0 mV at TT and 18.9 mV at SS. On release 1.1's grid the VSS drop at SS
is over the limit at the west-edge index SRAMs, and at TT it is within it
by 0.02 mV; release 1.2 holds 3% at both corners with more than half of
it to spare, and sign-off's 2.7% target with 1.55 points to spare. Release 1.1's SS figure replaces the 3.76% given before, which
took the flow's timing resistances for the straps (run grid-1, section 3).

The block's power from the workload at TT is 52.3 mW by the sign-off
command (runs release-1.1 and release-1.2-2, 52.35 mW each, and 52.34 mW
on both grids in run grid-1), of which 44.3 mW is the SRAMs' (their Liberty
figure, 25.3 mW, and the estimates, 19.0 mW) and 8.0 mW the cells'. The
project's power check prints 26.9 mW at TT and 26.8 mW at SS: the same
cells within 1.1%, and the SRAMs at the estimates alone, with the Liberty
figure listed beside it. By group, on one layout and one workload (run
grid-1): clock network 2.53 mW (tree buffers 2.04, balance pads 0.39,
clock gates 0.06), registers 2.18 mW, logic 3.30 mW, SRAMs 25.3 + 19.0 mW.
The cells leak 0.17 mW at TT and 1.32 mW at SS 100 C; the SRAM views give
leakage only at TT (0.13 mW each).

The chip should budget the sign-off figure, 53.16 mW a copy at TT for
release 1.5 (section 15), which is also the power at which its drop is
signed off. The project's power check gives the cells of release 1.5 8.7
mW at TT (27.69 mW with the SRAM estimates). It counts each SRAM's
Liberty power and the requirements' estimate, and so holds if the estimate
is read as the SRAMs' whole power (then 27 mW a copy) or as an addition to
the views' own figure. The SRAMs set the block's power: the clock tree,
pads included, is 4.8% of it and the SLVT cells' leakage 0.2% at TT, so a
tree of LVT cells without pads could save at most about 0.5 mW (1%);
release 1.2 makes no such change, and its power by group equals that of
run grid-1's preview of release 1.1 within 0.01 mW.

10 Memories
===========

The memory release withdraws the 256x128 shape. The block uses only ten
``fakeram_256x64`` and one ``fakeram7_256x32``. ``scripts/make_platform.sh``
copies the ASAP7 platform of the flow into ``build/platform/asap7`` at run
time, deletes every view of ``fakeram_256x128`` (LEF, Liberty, Verilog and
layout) and every configuration line that names it, fails if any file
still names it, and writes a content manifest that every later stage uses
as its stamp. The flow reads only that copy (``PLATFORM_DIR``), so a netlist
that names the withdrawn macro cannot be built: ``make check-withdrawn``
feeds such a netlist (``tests/cases/flow_fakeram_256x128.v``) to the
floorplan and passes only if it stops on the missing macro.

The kit gives the SRAMs typical-only timing, derated by 10% in every
corner, and no layout. Every path into or out of an SRAM, the drop at the
SRAMs and the SRAM power are therefore estimates, and the SRAMs appear in
the GDS as cells without a layout of their own.

11 What the top provides
========================

For each of the eight copies the top must provide ``clk`` and ``hclk`` at the
block's clock ports, balanced against the insertion delays of section 3;
``rst_n`` within its maximum delay, and ``ahb_hresetn`` released
synchronously to ``hclk``; the book engine's fence rule of section 6; a
``tbase_time`` synchronous to ``clk``; bumps over the block at the pitch and
pad of section 9; the 17 scan ports; and a placement on its routing grid.

The timing models of section 12 carry one clock-to-output arc at each
output, the late one, so they are optimistic for hold at the top. The top
therefore times every path that starts at an output of the block with a
hold requirement larger than its own by the margin below, or it times the
block flat with the netlist and SPEF views instead of the models.

.. table:: Hold margin at the block's outputs

   ====== ========= ===================================================
   Corner Margin ps Model over earliest arrival, run release-1.5-c
   ====== ========= ===================================================
   SS     35        5.4 to 30.0 ps (largest at ``book_cls_data[32]``)
   FF     20        2.4 to 15.2 ps (largest at ``book_cls_data[32]``)
   ====== ========= ===================================================

``make read-views`` times the earliest arrival at every clocked output and
fails when the model's arc exceeds it by more than the margin at any of
them. The margin follows each release's views: release 1.4's needed 26.6
and 13.5 ps and took 30 and 15 ps, and on release 1.5's views the check
failed at those margins, so release 1.5 states 35 and 20 ps.

12 Hand-off views
=================

``make views`` writes the hand-off views from the final database into
``build/auction_scheduler/views/``. They are as follows.

.. table:: Hand-off views

   ============ ====================================================================
   View         Contents
   ============ ====================================================================
   GDS          layout of the routed block (SRAMs as empty cells)
   LEF          abstract: pins on their edges and layers, obstructions on M1 to M7,
                M8 straps, supply pins on M9
   Liberty      timing model for SS, TT and FF, each written with only its corner
                loaded and from the ``func`` constraints without a driving cell
   netlist      Verilog of the routed block, with and without supply pins
   SPEF         extracted parasitics for SS, TT and FF, names as in the netlist
   SDC          ``func`` and ``shift`` constraints on the ports
   ============ ====================================================================

The Liberty arcs are nominal: they carry no derate and no clock
uncertainty, so the top applies its own. Setup and hold in the models agree
with the block's own timing to 0.1 ps, and clock-to-output to 2.3 ps at SS
and 1.6 ps at FF, at the same conditions (views of route-2's layout). The
models give the late clock-to-output only, so the top adds the hold margin
of section 11 at the outputs. The netlist and SPEF views are written
straight from the final database, whose port nets carry their ports'
names, and every loaded net is annotated when OpenROAD or sta reads them.
The maximum delay on ``rst_n`` is not in the model, and the top must
constrain it. The kit's extraction rules have one corner, so the three
SPEF files hold the same values.

13 Metal-only fixes
===================

The block carries 672 spare cells in its base layers, in 40 clusters over
every standard-cell area (specification, section 8.3). Every logic cell is
within 25 um of a spare of each gate kind and within 40 um of a spare
flip-flop. The spare inventory by area is as follows.

.. table:: Spare inventory

   ======================== ======== ===========================================
   Area                     Clusters Spares of each gate kind and flip-flops
   ======================== ======== ===========================================
   middle band              18       18 to 24 of each gate kind, 24 flip-flops
   bottom-band channels     6        6 of each, 6 flip-flops
   bottom band, east end    4        4 of each, 4 flip-flops
   top-band channels        6        6 to 8 of each, 8 flip-flops
   north-east corner        6        6 to 10 of each, 10 flip-flops
   ======================== ======== ===========================================

A fix is made on a released routed database as follows.

1. The RTL change is kept in ``eco/`` as a ``git diff`` from the
   repository's root. ``make metal-eco-synth`` applies it to a copy of the
   RTL and synthesizes that copy with the flow's own script. The frozen RTL
   and flow scripts stay as they are, so ``make`` still rebuilds the
   released database.
2. The changed cones of the new netlist are written as a patch in the
   project's format (``eco/README.rst``): spares by kind, the connections
   to make and break, and the inputs to tie. No tool computes this.
3. ``make metal-eco ECO_PATCH=eco/NAME.patch`` realises the patch on
   spares only (``flow/metal_eco.tcl``). It ties the inputs of every cell
   that it leaves disconnected to the nearest cluster's TIELO, stops on a
   net with two drivers or none, and checks that no cell was added,
   removed, moved or resized. It then destroys the wires of the changed
   nets, routes them again and writes the database, DEF, netlist, SPEF and
   GDS into ``build/metal_eco``.
4. ``make signoff-eco`` runs ``signoff`` with
   ``signoff/auction_scheduler_eco.toml``: the block's limits, the new
   netlist for ``equiv`` and ``rtl``, and ``[frozen]`` with the released
   database as its start, keeping base layers, placement, pins, pin order
   and outline.

Only metal and via masks change. In the rehearsal of section 14 the GDS
differed from the released one on M1 to M7 and V1 to V6, and was the same
on every layer below M1 (V0 included) and on V7, M8 and M9. The M1 changes
are the router's pin-access shapes. The router also reroutes some
neighbouring nets of the changed ones, so more nets change than the patch
names. The views to rebuild and deliver are the GDS, the DEF, both
netlists, the SPEF files and the Liberty models. The LEF abstract stays as
it is, since pins, outline and obstructions do not change.

A spare flip-flop is already clocked by ``clk`` through the tree and sits
on a scan chain, so a fix reconnects only its D and QN; the loads that it
takes join its QN net, which keeps the chain link. A register that a fix
replaces stays in its chain with D tied low. A fix on the ``hclk`` side
must move a spare's clock pin to an ``hclk`` leaf net in metal, and that
skew is then judged by the fix's own sign-off.

14 ECO rehearsal
================

The stage was rehearsed with the function unchanged on release 1.3's
databases, first that of run release-1.3-2 (run eco-4), then that of
release 1.3 itself (run eco-6, commit 8dbcb48, patch
``eco/rehearsal.patch``). Release 1.4's database has not been rehearsed,
and that patch names release 1.3's cells. Each time a register of the
close queue and the 8 gates of its D
cone were built again on 12 spares, and the replaced cells stay in place
with their inputs tied. On the release database the stage took 31
minutes at 4 threads, one pin-access retry included, and ``signoff`` gave
SIGNOFF PASS with 29 checks passed, ``frozen`` among them: no cell added,
removed, resized or moved, 116 nets with other wires and 3 new ones,
setup at SS +62.8 ps (+62.7 before) and hold at FF +3.87 ps (+2.95
before). That rehearsal is a proof of the stage on release 1.3's layout, not a
delivered fix.

15 Release 1.5 figures
======================

Run release-1.5-c (commit cb2ff12), ``signoff``'s figures unless named.

.. table:: Release 1.5 against release 1.4

   ============================== ======================= =======================
   Figure                         release 1.5             release 1.4
   ============================== ======================= =======================
   setup at SS / TT / FF ps       +34.6 / +187.6 / +266.3 +64.9 / +222.5 / +286.9
   hold at SS / TT / FF ps        +28.8 / +16.3 / +7.59   +29.3 / +16.7 / +8.69
   power at TT mW                 53.161                  53.048
   drop VDD / VSS (sign-off, TT)  0.905% / 1.151%         0.911% / 1.154%
   drop VDD / VSS at SS (project) 1.11% / 1.41%           1.11% / 1.41%
   clock-pin slew ps              37.9                    36.8
   clk skew / insertion at SS ps  123.9 / 473.6           93.8 / 487.3
   clk port skew at SS ps         26.1                    47.9
   SLVT share                     5.9%                    6.6%
   placed cells                   54,374                  53,899
   ============================== ======================= =======================

The close sequencer's unlink hold changes the netlist, and the tree
builder now buffers its branches every 50 um and keeps its buffers off the
macros, so the placement and the trees differ from release 1.4's; the
outline, macros, pins, bumps, grid and spare plan are the same.
