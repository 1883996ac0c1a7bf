.. ==========================================================================
.. 2026-12-23-release-1.1.rst: release run of commit e0c1359
.. ==========================================================================

=============================================
Run release-1.1: clean build and sign-off
=============================================

1 Run
=====

``make signoff`` at 8 threads in a fresh worktree with an empty build
folder. The run began at commit e8219c1 and was stopped in detailed
routing by a watcher script of the project's own, which matched a second
sign-off run on the machine by mistake and restarted ``make signoff
SIGNOFF_FLAGS=--record`` in the same worktree and build folder. The
stages up to global routing were found current by their content stamps,
and routing started again from the global-routing database. During
detailed routing the worktree was moved to commit 72bb34a and then to
e0c1359. Those commits change the pending list, the documents, the run
records and the ECO stage (``flow/eco.sh``, ``flow/eco_drc.tcl``,
``flow/auction_scheduler/drc_fixes.tcl`` and the ECO stamp's file list),
which run after routing. The result is therefore the one that a clean
build of e0c1359 gives, except that the ECO stamp written by this run
does not list the two new files, so a later ``make`` in this folder runs
the ECO stage again.

The placed, tree and global-routing databases are byte-identical to those
of run route-3, and the final database and netlist to those of run eco-2
(same SHA-256), so the two earlier runs preview this one exactly.

.. table:: release-1.1 stages

   ============ ======== =========
   Stage        Time s   Memory GB
   ============ ======== =========
   synth        63       0.52
   floorplan    51       1.23
   place_global 793      1.39
   place        217      0.97
   cts_tree     88       0.79
   cts          172      1.30
   grt          858      2.28
   route        7,039    11.00
   eco          1,074    10.34
   finish       102      1.03
   ============ ======== =========

Routing shared the machine with other runs, so it took longer than on
route-2. The ECO stage ran no timing round (setup +44.0 ps, hold +4.6 ps)
and routed ``net10244`` again clear of the M4 miss of route-3: 19
violations after its first pass, none after its fourth.

.. image:: 2026-12-23-route-3.png

The picture is that of route-3; the ECO changed one net.

2 Sign-off
==========

``signoff run --record`` in both modes: **SIGNOFF PASS**, 28 checks
passed (lock included) and six not applicable (frozen, antenna, rebuilt,
levels, faults, and record, whose figures were written to
``runs/signoff.csv``). Its figures equal those of route-3: setup +45.8 ps
at SS, hold +4.6 ps at FF, power 52.3 mW at TT, drop 1.76% on VDD and
2.997% on VSS, clock-pin slew 37.8 ps at TT, 484,632 um of wire. Routing
and drc pass on the patched layout, which route-3 failed. The other
figures are those of route-3's tables.

::

    PASS  routing      5 of 5 items passed, 970 s
    PASS  drc          3 of 3 items passed, 1033 s
    PASS  clocks       16 of 16 items passed, 888 s
    SIGNOFF PASS auction_scheduler: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

3 Project checks and views
==========================

Every project check passed (``make signoff`` exit 0): cells, withdrawn
SRAM, floorplan and its bad copy, chains' bad copy, SLVT (6.5%) and its
bad copy, skew and its bad copy, scan flush and its bad copy, four-state
and its bad copy, ``views`` and ``read-views``. The skew check read the
route-3 figures (clk 64.2 ps and 382.5 ps at SS, 45.5 ps at FF). The views
read back as follows::

    LEF auction_scheduler.lef: 187.65 x 125.82 um, 508 pins
    netlists: 50310 instances, 0 names differ, 50310 VDD and 50310 VSS connections
    pin access: pins 506 points 2120 without_access 0
    netlist and SPEF in sta, SS: unannotated 599 with_loads 0 partial 0

The 599 drivers without parasitics have no load (open dummy clock-load
outputs, unused SRAM outputs and unread inputs).

The check sub-makes read the worktree's Makefile, whose ECO stamp lists
the two new ECO files, so the first of them ran the ECO stage again
(18 minutes) before its check. The ECO database came out the same, so
the finish stage did not run again, and the final database kept its
SHA-256.

4 Release bars
==============

``signoff run --release`` in the same worktree, after the record run had
written ``runs/signoff.csv``: **SIGNOFF PASS**, 29 checks passed, record
included, and nothing open::

    SIGNOFF PASS auction_scheduler: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
