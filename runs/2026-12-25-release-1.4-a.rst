.. ==========================================================================
.. 2026-12-25-release-1.4-a.rst: first layout of the repaired RTL
.. ==========================================================================

===================================================
Run release-1.4-a: first layout of the repaired RTL
===================================================

1 Run
=====

Commit f5f73c5: the repairs of findings W1 to W3 (design review, section
4) on release 1.3's flow. In a fresh worktree with an empty build folder,
one ``make signoff`` at 8 threads. The bench of that commit did not yet
hold the new tests, and its reference model still counted a released row
as surely free after 160 cycles.

.. table:: Stages (8 threads)

   ================ ======= ==================================================
   Stage            Time s  Result
   ================ ======= ==================================================
   synthesis        58      43,373 cells (release 1.3: 42,184)
   floorplan        48      core 186.732 x 124.470 um, sized from the netlist
   global placement 426
   placement        187
   clock tree       160     setup +20.6 ps, hold +5.6 ps (estimates)
   global route     1,071   overflow 0; setup +30.2 ps, hold +10.0 ps
   detailed route   2,275   0 violations; extracted: setup +24.7 ps,
                            hold -1.6 ps, 8 slew misses
   ECO stage        112     540 dummy loads to LVT, 91 cells to SLVT:
                            setup +49.3 ps, hold -1.7 ps
   ================ ======= ==================================================

.. image:: 2026-12-25-release-1.4-a.png

2 Sign-off
==========

``signoff``: SIGNOFF FAIL, 21 checks passed. The lines of the failed
checks::

    FAIL  goals   fail die_area_um2/max: 23919 (at most 23611)
    FAIL  clocks  fail slew/func/TT: 284.26 ps (at most 60), u_close_queue.entry[1804]/CLK; 174 of 8425 pins over
    FAIL  electrical  fail slew/func/SS: 8 pins over; worst _62201_/A1 0.4506 ns (at most 0.32)
    FAIL  slack   fail hold/func/FF: -0.001741 ns (at least 0), spare_c33_dff_0/QN to spare_c35_dff_0/SI
    FAIL  gatesim fail final/test=series_mix: fails from seed2, seed3: ... admitted as auction 0.29: row 3 is free
    FAIL  lock    1 pending rows are not on the locked list: release-1.3-power-cells
    FAIL  record  synth_cells: 43362, recorded as 42184 (within 844)

Setup at SS was +51.0 ps and power at TT 53.123 mW. ``check-skew-final``
read clk at 410.4 to 502.9 ps at SS (skew 92.5 ps, limits 75 and 400).

3 Causes and fixes
==================

Outline. ``flow/floorplan.tcl`` sized the core from the synthesized cells
at 56%. The repaired RTL has 5,641.7 um2 of cells against 5,444 to 5,499
um2 before, so the core grew to 186.732 x 124.470 um and the die to 23,919
um2, off the outline fixed at RTL freeze. The core of 185.49 x 123.66 um is
now a setting (commit b98a48d); the cells and macros fill 56.7% of it.

Clock tree. At placement the balanced tree read 359.7 to 397.5 ps, and
after routing 410.4 to 502.9 ps. The latest pins are close-queue entries
behind leaf buffers that the tree builder left at their tree node: 39
leaves stood more than 25 um from the centre of their sinks, the close
queue's 32 entry groups about 70 um, with sinks spread over less than 25
um. The split step checked only the sinks' spread. On
``u_close_queue.entry[448]`` the routed leaf wire took 78.5 ps and
left 260.9 ps of slew at the clock pin. A leaf that stands more than half
the split limit from its sinks now moves to their centre (commit a2fca29).

Data slew. The eight pins over the limit were already over at the end of
global routing (``grt_electrical.rpt``), after the first repair round. A
scratch session on this run's global-route database, routed again, read
24 pins over; ``repair_design`` with the stage's margins left only 11
clock pins, which it does not repair. The second round of the stage now
repairs slew and capacitance before setup (commit a2fca29).

Hold. The one miss is the scan link between two spare flops, behind
branches 50 ps apart at FF. It is left to the clock-tree fix above.

The gate-level ``series_mix`` misses and the coverage run's miss are those
of the reference model's 160-cycle row margin, which the model no longer
uses (commit d361b8a). The lock and record misses belong to release 1.3's
lists and figures.

4 Read-back of the views
========================

The read-back's check of the timing models against the earliest arrival
at every clocked output was written on this run's views, with the script
of a later commit run by hand. Its first version also took paths from
inputs and read 60.5 ps at ``ahb_hreadyout``, a path that the model keeps
as a combinational arc from ``ahb_hresetn``; from registers alone the
views read 6.0 to 25.2 ps at SS and 2.4 to 12.6 ps at FF, the largest at
``book_cls_data``. The margins were set at 30 and 15 ps from these
figures (commit c61a96a), and the check passed with them. With 20 and 10
ps given on its command line it failed, as it must (exit 1)::

    Hold gap at SS: 158 clocked outputs, model over earliest arrival 6.0 to 25.2 ps (largest at book_cls_data[19] fall), margin 20 ps   <- exceeds the top's hold margin
    Hold gap at FF: 158 clocked outputs, model over earliest arrival 2.4 to 12.6 ps (largest at book_cls_data[19] fall), margin 10 ps   <- exceeds the top's hold margin
