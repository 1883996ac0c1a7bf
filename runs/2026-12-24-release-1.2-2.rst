.. ==========================================================================
.. 2026-12-24-release-1.2-2.rst: release run of commit a07da5e
.. ==========================================================================

=======================================================
Run release-1.2-2: clean build and sign-off of a07da5e
=======================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh worktree
of commit a07da5e beside the project's folder, with an empty build
folder, started at 08:07:37 and ended at 10:22:31 with exit 0. The
worktree and its commit were not touched during the run; no stage was
restarted. Other work on the machine while it ran: one fresh router check
of run eco-3 at 4 threads (first two minutes), then only documents.

.. table:: release-1.2-2 stages

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   synth        42       0.52
   floorplan    35       1.27
   place_global 497      1.40
   place        129      0.97
   cts_tree     45       0.79
   cts          90       1.29
   grt          416      2.27
   route        3,550    11.12
   eco          1,634    10.78
   finish, GDS  about 65 --
   ============ ======== =========

The sign-off command and the project's checks then ran side by side from
09:56 to 10:22.

The placed, tree and global-routing databases are byte-identical to those
of the stopped first attempt (run release-1.2), and the routed database
and its router report to those of the scratch route of that record's
section 4; the ECO database is byte-identical to run eco-3's result. The
flow therefore repeated exactly at 8 threads.

.. table:: flow figures

   ===================== ========= ========= ========= =========
   Figure                place     cts       grt       route
   ===================== ========= ========= ========= =========
   setup WNS ps          +31.0     +20.8     +30.3     +52.6
   hold WNS ps           +10.0     +9.6      +10.0     +4.5
   SLVT share            2.1%      6.4%      6.4%      6.4%
   cells (taps aside)    43,807    49,595    50,296    50,296
   ===================== ========= ========= ========= =========

Global routing had no overflow. Detailed routing ended after its 22nd
pass with the router's 5 markers in one spot (run release-1.2, section
4). The ECO stage ran no timing round (setup +52.6 ps, hold +4.5 ps on the
route stage's extraction) and routed the markers' nets again: two
attempts stopped on a scan-enable pin without an access point
(``u_close_queue.entry[1890]/SE``, then ``u_evaluator.lane_size[41]/SE``),
and the third, with those flops' nets added (16 nets), ended with no
marker after 11 passes.

.. image:: 2026-12-24-release-1.2-2.png

2 Sign-off
==========

``signoff run --record`` in both modes: **SIGNOFF PASS**, 28 checks
passed (lock included) and six not applicable (frozen, antenna, rebuilt,
levels, faults, and record, whose 16 figures were written to
``runs/signoff.csv``)::

    PASS  routing      5 of 5 items passed, 250 s
    PASS  drc          3 of 3 items passed, 438 s
    PASS  ir           2 of 2 items passed, 493 s
    SIGNOFF PASS auction_scheduler: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

.. table:: release-1.2-2 against release-1.1

   ============================== ===================== =====================
   Figure                         release-1.1           release-1.2-2
   ============================== ===================== =====================
   setup at SS                    +45.8 ps              +57.0 ps
   setup at TT, FF                +209.7, +291.4 ps     +209.0, +290.8 ps
   hold at SS, TT, FF             +15.4, +9.0, +4.6 ps  +14.9, +8.7, +4.47 ps
   shift setup at SS              +609.1 ps             +610.0 ps
   drop VDD at TT (sign-off)      1.758%                0.903%, 6.32 mV
   drop VSS at TT (sign-off)      2.997%                1.147%, 8.03 mV
   power at TT                    52.35 mW              52.35 mW
   clock-pin slew at TT           37.8 ps               37.2 ps
   port-register skew at SS       17.2 ps               16.9 ps (clk)
   wire length                    484,632 um            484,782 um
   cell area                      7,052.48 um2          7,052.23 um2
   routing, drc, lvs              pass                  pass
   ============================== ===================== =====================

The worst drop is at ``u_index_way0.u_sram`` on VSS (9.44, 103.49) and at
``u_wheel.u_sram`` on VDD (182.39, 22.27). Power by group at TT: internal
28.26 mW, switching 3.50 mW, leakage 1.59 mW; clock 2.53 mW, sequential
2.18 mW, combinational 3.30 mW, SRAMs 44.34 mW (Liberty and estimates),
52.35 mW in all, the same as release 1.1 to 0.001 mW.

Hold at FF is 0.13 ps worse than release 1.1's +4.6 ps and stays
positive. The worst hold path, in both modes and at every corner, is the
scan path ``u_index_lookup.count[3]/QN`` to ``u_index_lookup.count[4]/SI``.
The route stage's own extraction read +4.5 ps before the ECO stage, none
of whose 16 nets is in ``u_index_lookup``, so the ECO is not the cause;
the placement and tree differ slightly from release 1.1's (50,296 cells
against 50,299), since global placement ran on the new mesh, and the
path's margin moved with them. No repair was made for 0.13 ps.

3 Project checks and views
==========================

Every project check passed (``make signoff`` exit 0): cells (39,176 logic
cells), withdrawn SRAM, floorplan and its bad copy, chains' bad copy,
SLVT (3,236 of 50,296, 6.4%) and its bad copy, skew and its bad copy,
scan flush and its bad copy, four-state and its bad copy, annotation,
power and drop with their bad copies, ``views`` and ``read-views``::

    PASS  clk  ss  sinks 8099  insertion min 319.2 mean 342.4 max 383.2 ps  skew 64.0 ps (limits 75, 400)
    PASS  clk  ff  sinks 8099  insertion min 174.1 mean 188.8 max 220.3 ps  skew 46.2 ps (limits 75, 400)
    PASS  hclk ss  sinks   79  insertion min  77.0 mean 107.0 max 119.5 ps  skew 42.4 ps (limits 125, 400)
    PASS  hclk ff  sinks   79  insertion min  42.6 mean  59.2 max  65.9 ps  skew 23.3 ps (limits 125, 400)
    PASS  VDD  worst drop 6.95 mV (1.10% of 0.63 V, limit 3%), 0 of 113708 pins over, 52.0 mW drawn
    PASS  VSS  worst drop 8.86 mV (1.41% of 0.63 V, limit 3%), 0 of 113708 pins over, 52.0 mW drawn
    power: PASS, SS 26.79 mW, TT 26.92 mW (SRAMs 19.0 mW), 100.0% of pins from the workload
    LEF auction_scheduler.lef: 187.65 x 125.82 um, 508 pins
    netlists: 50307 instances, 0 names differ, 50307 VDD and 50307 VSS connections
    pin access: pins 506 points 2120 without_access 0

The drop figures of both checks equal those of the routed preview of run
grid-1 (V1) to the digits printed.

4 Release bars
==============

``signoff run --release`` in the same worktree, after the record run had
written ``runs/signoff.csv``, from 10:32:07 to 10:41:10: **SIGNOFF PASS**,
29 checks passed, record included (18 of 18 items), and nothing open::

    SIGNOFF PASS auction_scheduler: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults

Its figures equal the record run's. Release 1.2 is commit a07da5e.

5 Not run or not judged
=======================

The drc deck ran on 50 of the die's 247 windows, as sign-off draws them;
other windows were not drawn here. The fresh router check of run eco-3
was not run on this layout. No power recovery was made.
