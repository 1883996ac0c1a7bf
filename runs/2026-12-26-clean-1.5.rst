.. ==========================================================================
.. 2026-12-26-clean-1.5.rst: release 1.5 from a clean checkout
.. ==========================================================================

===================================================
Run clean-1.5: release 1.5 from a clean checkout
===================================================

1 Purpose and run
=================

``make signoff`` from a clean checkout of commit e37d78f, the head that
carried release 1.5, in an empty build folder at 8 threads, as a chip
integrator would start. The flow inputs of e37d78f are those of cb2ff12,
at which run release-1.5-c was built (only ``scripts/read_views.py``
differs, which no stage reads). Then, in the same folder, ``make signoff``
again at commit a458710, which adds the bench's full-width fields phase and
the listed-miss handling of ``make signoff``; no stage ran again, since no
stage input changed by content.

2 Result at e37d78f
===================

The whole make took 137 minutes. Its end::

    pass  check-vt-fails
    FAIL  check-skew-final
    pass  check-skew-fails
    ...
    pass  read-views
    signoff: SIGNOFF PASS auction_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make: *** [Makefile:296: signoff] Error 1

``make`` exited with 2. The only failing check was ``check-skew-final``,
the miss that the README lists, and the output did not show its figures.

.. table:: Stages

   ================ ======= ===================================================
   Stage            Time s  Result
   ================ ======= ===================================================
   synthesis        56      43,599 cells (Yosys), 43,588 by sign-off
   floorplan        50
   global placement 575
   placement        126     46,363 cells; setup +17.7 ps, hold +10.0 ps ideal
   clock tree       118     setup -34.5 ps, hold +7.7 ps
   global route     1,495   after repair: setup -30.7 ps, hold -9.7 ps
   detailed route   2,288   extracted: setup +10.1 ps, hold -2.1 ps
   ECO stage        841     632 dummy loads to LVT, 79 cells to SLVT; 212
                            cells changed, no net routed again; setup +45.4
                            ps, hold +8.9 ps in the flow; 0 markers
   ================ ======= ===================================================

Up to the clock tree the figures are those of run release-1.5-c. From
global routing on they differ: release-1.5-c read -59.9 ps of setup and
-20.1 ps of hold after repair at global routing, and needed three routing
attempts in its ECO stage. The flow inputs are the same, at the same
thread count, and earlier releases repeated byte for byte from an empty
folder (run release-1.2-2). Why global routing gave another result here
was not looked into, and release-1.5-c's databases were not at hand to
compare.

.. table:: Sign-off figures, this layout against release-1.5-c

   ============================== ======================= =======================
   Figure                         clean-1.5               release-1.5-c
   ============================== ======================= =======================
   setup at SS / TT / FF ps       +30.2 / +173.3 / +254.8 +34.6 / +187.6 / +266.3
   hold at SS / TT / FF ps        +28.8 / +16.3 / +6.89   +28.8 / +16.3 / +7.59
   shift setup at SS ps           +563.1                  +559.1
   power at TT mW                 53.167                  53.161
   drop VDD / VSS at SS (project) 1.11% / 1.41%           1.11% / 1.41%
   clock-pin slew at TT ps        38.7                    37.9
   clk skew / insertion at SS ps  120.1 / 468.3           123.9 / 473.6
   clk skew at FF ps              90.0                    93.4
   SLVT share                     6.0%                    5.9%
   placed cells                   54,350                  54,374
   cell area um2                  7,582.2                 7,584.2
   wire um                        545,472                 544,714
   ============================== ======================= =======================

Sign-off's record check passed against ``runs/signoff.csv`` (release-1.5-c's
figures). ``read-views`` passed at the margins stated for release 1.5: the
models read 5.4 to 29.8 ps over the earliest arrival at SS and 2.4 to 15.0
ps at FF. ``check-scan`` flushed 8 chains (1,193 flops on chains 1 to 6,
79 on chain 7); ``check-spares`` read 21.3 um for a gate kind and the
flip-flop.

``check-skew-final``::

    FAIL  clk  ss  sinks  8363  insertion min  348.2 mean  380.2 max  468.3 ps  skew 120.1 ps (limits 75, 400)
    FAIL  clk  ff  sinks  8363  insertion min  192.0 mean  212.0 max  282.0 ps  skew  90.0 ps (limits 75, 400)
    PASS  hclk ss  sinks    79  insertion min   75.4 mean  105.2 max  117.4 ps  skew  42.0 ps (limits 125, 400)
    PASS  hclk ff  sinks    79  insertion min   42.1 mean   58.5 max   65.5 ps  skew  23.4 ps (limits 125, 400)

.. image:: 2026-12-26-clean-1.5.png

3 Result at a458710
===================

``make signoff`` took 41 minutes and exited with 0. Sign-off again gave
SIGNOFF PASS with 29 passed and the same figures; its bench and gate-level
runs (24 items, on the synthesized and the final netlist) include the new
phase of ``test=collide``. The end of its output::

    pass  check-vt-fails
    MISS  check-skew-final (listed miss)
            FAIL  clk  ss  sinks  8363  insertion min  348.2 mean  380.2 max  468.3 ps  skew 120.1 ps (limits 75, 400)
            FAIL  clk  ff  sinks  8363  insertion min  192.0 mean  212.0 max  282.0 ps  skew  90.0 ps (limits 75, 400)
    pass  check-skew-fails
    ...
    pass  read-views
    project checks: 22 passed, 1 listed misses, 0 failed
    signoff: SIGNOFF PASS auction_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same layout at a458710, in its own
output folder: SIGNOFF PASS, 29 passed, nothing open.

4 Open
======

- ``check-skew-final`` stays a miss at 120.1 ps of skew and 468.3 ps of
  insertion at SS, and 90.0 ps of skew at FF, against 75 and 400 ps.
- The layout from a clean checkout is not release-1.5-c's; both pass
  sign-off, and the README's figures remain release-1.5-c's.
