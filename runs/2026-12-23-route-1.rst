.. ==========================================================================
.. 2026-12-23-route-1.rst: first pass to GDS and full sign-off
.. ==========================================================================

=============================================
Run route-1: first pass to GDS and sign-off
=============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a clean checkout of
commit 6d9240e (RTL of db96727, frozen). The stages were built as the
commits between 11b4d6e and 6d9240e landed; each later commit changed only
stages after the ones already built, so the result is the one that a clean
build of 6d9240e gives. Stage times are listed below.

.. table:: route-1 stages

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   synth        64       0.52
   floorplan    56       1.23
   place_global 752      1.48
   place        193      0.95
   cts          235      1.28
   grt          742      2.20
   route        4,320    11.65
   eco          157      2.36
   ============ ======== =========

.. image:: 2026-12-23-route-1.png

The picture shows the routed block with the supplies hidden: the two macro
bands, the logic in the middle band and the east region, and the M5 and M6
wires that cross the SRAMs.

2 Flow figures
==============

The flow's own figures are listed below: ideal clocks at placement,
propagated clocks from the tree on, setup at SS and hold at FF, estimated
parasitics up to global routing and extracted ones after it.

.. table:: route-1 flow figures

   ===================== ======= ======= ======= ======= ======= =======
   Figure                place   cts     grt     route   eco
   ===================== ======= ======= ======= ======= ======= =======
   cells (fill aside)    43,435  48,150  48,474  48,474  48,474
   hold buffers added    160     1,850   218     --      --
   SLVT share            0.6%    0.8%    1.0%    1.0%    1.0%
   setup WNS ps          +8.8    -0.1    +10.9   -87.3   -87.3
   hold WNS ps           +5.0    +4.3    +5.0    -4.8    -4.8
   utilization           60%     62%     62%     62%     62%
   ===================== ======= ======= ======= ======= ======= =======

Global routing had no overflow (28.4% of the derated resources used; M2
45.1%, M3 43.4%, M4 41.4%, M5 19.1%, M6 24.3%, M7 3.3%). Detailed routing
took 17 iterations from 24,138 violations to none.

3 Sign-off figures
==================

``signoff run`` in both modes, on the routed database and its GDS, with its
own extraction. The worst slack of each mode and corner is listed below.

.. table:: route-1 slack (ps)

   ====== ====== ======= ======
   Mode   Corner Setup   Hold
   ====== ====== ======= ======
   func   SS     -87.3   -21.2
   func   TT     +237.7  -15.7
   func   FF     +324.2  -15.7
   shift  SS     +559.5  -21.2
   shift  TT     +773.9  -15.7
   shift  FF     +894.1  -15.7
   ====== ====== ======= ======

The worst setup path runs from ``clear_busy`` into ``addr_in[3]`` of
``u_index_way0``. Weak cells drive long routed wires on it, which the
global-route estimate did not show:

::

     8   49.9824    0.2435    0.0996    0.5761 v _42457_/Y (BUFx2_ASAP7_75t_L)
     1   28.5569    0.3201    0.1247    0.8471 ^ _44377_/Y (NAND2x1_ASAP7_75t_SL)
     1   31.6704    0.3532    0.1860    1.0331 ^ _44389_/Y (OR5x1_ASAP7_75t_SL)
     2   41.6041    0.2380    0.0949    1.4002 ^ _45727_/Y (OA21x2_ASAP7_75t_SL)
                    0.1264    0.0230    1.6451 v u_index_way0.u_sram/addr_in[3] (fakeram_256x64)

384 of 17,139 setup endpoints miss at SS. The worst hold path is
``scan_in[3]`` into ``start_result_data[43]/SI``: the input delay counts
from a register whose clock arrives 53 ps before the capturing flop's, and
the path has one buffer. 3 endpoints miss at SS and 25 at FF.

Other figures: die 187.65 x 125.82 um, core 185.49 x 123.66 um, 48,474
placed cells in 6,841 um2, 62.4% utilization, 481,729 um of signal wire,
626,811 vias, 8,165 registers, clock latency 361 ps at SS, clock skew 107
ps, port-register skew 34.6 ps, clock-pin slew 65.7 ps at TT.

The checks and their results are listed below.

.. table:: route-1 checks

   ========================= ======= ===================================================
   Check                     Result  Note
   ========================= ======= ===================================================
   design, bench, coverage   pass    12 runs, 100% lines and branches
   mutants                   pass    30 of 30, 20 of 20
   gatesim                   pass    24 of 24 on both netlists
   size, structure           pass    39,262 logic cells
   equiv, rtl                pass
   crossings                 pass    3,397 crossings, all listed
   placement, macros, grid   pass
   routing                   pass    0 violations
   drc                       pass    0 violations (37,654 stock markers)
   lvs                       pass
   corners, sdc, constrained pass
   exceptions, goals         pass
   slack                     fail    setup at SS, hold at SS, TT and FF
   electrical                fail    slew over 320 ps on about 1,100 pins (scan_en tree)
   clocks                    fail    clock-pin slew 65.7 ps at TT (limit 60)
   parasitics                fail    144 port nets unannotated (tool)
   power, ir                 error   the check's SPEF does not fit (tool)
   lock                      n/a     in this checkout; passes in the working checkout
   antenna                   n/a     the kit has no antenna rules
   ========================= ======= ===================================================

The project's own checks on the same database: size, withdrawn SRAM,
floorplan with the chains, SLVT share (1.0%), and each check's bad copy
pass; the clk skew is 113.7 ps at SS against the 75 ps limit (57.5 ps at
FF passes). The scan flush and the four-state run are in section 5.

4 Causes and fixes
==================

Four faults of the flow were found and fixed on the way, each by a commit.
The tree builder stopped with CTS-0118 when it looked for its dummy loads
with two corners loaded, so it now runs without them and the gated
branches are balanced coarsely. Global routing at derating of 0.5 to 0.2
ran past 27 extra iterations with overflow, so it uses 0.30 to 0.10 and
routed with none. The worst path at global route was scan_en into a clock
gate's enable, so the functional mode holds scan_en at 0 and the flow
repairs with it free but untimed for setup. Fill stopped with DPL-0050
beside SLVT cells, so fill is placed in both flavours.

The routed timing is not closed. A buffering ECO round met setup and hold
in its own view but stopped in its incremental detailed route with
DRT-1231 (``u_close_queue.entry[422]/SI`` without an access point). A round
of LVT-to-SLVT swaps met setup, but sign-off LVS then found 212 nets open
and 7 wires missing from the GDS on the swapped cells, since the twins' M1
pins differ. The ECO stage therefore passes the routed database on
unchanged. The next round destroys the wires of the nets on pins without
access and routes again, and sizes the clear path's drivers. The ECO stage
first wrote its database after its own extraction, which drops the
router's patches, and LVS then found 7 wires of the database missing from
the GDS; it now writes the database first.

Sign-off's parasitics check found 144 loaded nets without parasitics, all
on output bus ports. Its SPEF names a port net's nodes after the net, as
``ahb_hrdata[0]:10``, and its timer reads them back as pins of the port
(STA-1652), so power and IR analysis stop too. Renaming the nets in a
scratch copy left no driver partially annotated, but the netlist views
then lost every port connection, so the final views keep the names and the
items stay open as tool rows.

5 Project checks and what was not run
=====================================

On the final netlist the scan flush shifted 5,349 bits through all eight
chains with no mismatch (1,720 shift cycles, 282 s in Icarus), and the
four-state run found all six control outputs known and at their values in
3,870 samples over 770 cycles after reset; both failed on their bad copies.
The verdict of ``signoff`` was SIGNOFF OPEN with 21 checks passed and
parasitics, power, ir, slack, clocks and electrical open; record wrote its
15 figures to ``runs/signoff.csv`` and compared nothing in this first run.
``make signoff`` ended with an error because the project's clk skew check
failed, as listed.

No IR drop or power figure exists: those checks stop on their parasitics,
and no project analysis of the grid stands in. The hand-off views were not
written.
