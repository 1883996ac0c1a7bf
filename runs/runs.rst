.. ==========================================================================
.. runs.rst: table of flow runs
.. ==========================================================================

=======================
Auction scheduler: runs
=======================

1 Flow runs
===========

Each run of the flow that decided something is listed below, newest last,
with its record. Slack is in ps at the stage reached, setup at SS and hold
at FF, 5% OCV and 10% on the SRAMs' typical-only views: with ideal clocks at
placement, and from sign-off's extraction for a routed run (its hold is the
worst of all corners). Overflow is that of global routing and DRC the
count of sign-off's drc and routing checks.

.. table:: Runs

   ======= ========== ========= ====== ===== ====== ======== ======= ============ =========================
   Run     Commit     Stage     WNS    TNS   Hold   Overflow DRC     Area um2     Record
   ======= ========== ========= ====== ===== ====== ======== ======= ============ =========================
   place-1 before     placement +10.7  0     +5.0   not run  not run 12,101 synth  2026-12-22-place-1.rst
           aeb2bb6                                                   
   place-2 0e722b8    placement +14.4  0     +5.0   not run  not run 13,655        2026-12-22-place-2.rst
   route-1 6d9240e    GDS       -87.3  -5680 -21.2  0        0       14,215       2026-12-23-route-1.rst
   eco-1   95c0346    ECO       -105.1 -1894 -4.9   --       0       --           2026-12-23-eco-1.rst
   cts-1   95c0346    tree      +17.3  0     -7.4   not run  not run 14,504       2026-12-23-cts-1.rst
   route-2 f721894    GDS       +5.8   0     +4.0   0        0       14,579       2026-12-23-route-2.rst
   cts-2   f51c0b8    grt       +30.2  0     +10.0  0        not run 14,528       2026-12-23-cts-2.rst
   route-3 e8219c1    GDS       +45.8  0     +4.6   0        1       14,528       2026-12-23-route-3.rst
   eco-2   69b5b39    ECO       --     --    --     --       0       --           2026-12-23-eco-2.rst
   release e0c1359    GDS       +45.8  0     +4.6   0        0       14,528       2026-12-23-release-1.1.rst
   grid-1  152853a    preview   --     --    --     --       --      --           2026-12-24-grid-1.rst
   release 3c334e3    route     --     --    --     0        open    14,528       2026-12-24-release-1.2.rst
   -1.2
   eco-3   3c334e3,   ECO       --     --    --     --       0 rou-  --           2026-12-24-eco-3.rst
           a07da5e                                           ting
   release a07da5e    GDS       +57.0  0     +4.5   0        0       14,528       2026-12-24-release-1.2-2.rst
   -1.2-2
   spares- 3860298    grt       +30.4  0     +10.0  0        not run 14,618       2026-12-24-spares-1.rst
   1       (part)
   spares- 3860298    grt       +28.9  0     +2.3   0        not run 14,622       2026-12-24-spares-2.rst
   2
   release 07517a6    finish    --     --    --     0        --      --           2026-12-24-release-1.3.rst
   -1.3-1
   release 66434b7    GDS       +18.1  0     +3.0   0        0       14,622       2026-12-24-release-1.3.rst
   -1.3-2
   release 539b76f    GDS       +21.4  0     +2.8   0        0       14,618       2026-12-24-release-1.3.rst
   -1.3-b
   eco-4   637d95a    ECO       +17.5  0     +3.9   --       0       14,622       2026-12-24-eco-4.rst
   flavour a525b03,   ECO       +62.2  0     +2.8   --       0       14,618       2026-12-24-flavour-1.rst
   -1      0e051ab                                           
   release 0e051ab    GDS       +62.6  0     +3.0   0        0       14,622       2026-12-24-release-1.3-3.rst
   -1.3-3
   power-1 0e051ab    ECO       --     --    --     --       --      --           2026-12-24-power-1.rst
   eco-5   0e051ab    ECO       +62.0  0     +3.9   --       0       14,622       2026-12-24-eco-5.rst
   release 8dbcb48    GDS       +62.7  0     +2.95  0        0       14,622       2026-12-24-release-1.3-4.rst
   -1.3-4
   eco-6   8dbcb48    ECO       +62.8  0     +3.9   --       0       14,622       2026-12-24-eco-6.rst
   release f5f73c5    GDS       +51.0  0     -1.7   0        0       14,910       2026-12-25-release-1.4-a.rst
   -1.4-a
   release eb3b2cc,   GDS       +64.9  0     +8.69  0        0       14,911       2026-12-25-release-1.4-b.rst
   -1.4-b  b20118d
   release 8a2d333    grt       -28.5  -208  -43.9  0        not run 15,227       2026-12-25-release-1.5-a.rst
   -1.5-a
   release c231d23    grt       -83.8  -5889 -79.1  0        not run 15,039       2026-12-25-release-1.5-b.rst
   -1.5-b
   release cb2ff12    GDS       +34.6  0     +7.59  0        0       14,959       2026-12-25-release-1.5-c.rst
   -1.5-c
   clean-  e37d78f    GDS       +30.2  0     +6.89  0        0       14,956       2026-12-26-clean-1.5.rst
   1.5
   ======= ========== ========= ====== ===== ====== ======== ======= ============ =========================

Release 1.4's and 1.5's areas, and clean-1.5's, are the cells' and the
macros' area by sign-off; the runs stopped at global routing give the
flow's own figure. Run clean-1.5 is release 1.5 built again from a clean
checkout. Run pending-1.5 (2026-12-26-pending-1.5.rst) is ``make signoff``
on clean-1.5's layout at commit a3e0c48, with the listed miss read from
the pending list; it built no stage.

2 Function runs
===============

The runs of the testbench, its mutants and the protocol models that decided
something are recorded in 2026-12-22-function.rst, and the tests of
findings W1 to W3 in 2026-12-25-function-1.4.rst, and the book link
rounds of one to four closes an event in 2026-12-25-function-1.5.rst,
and the phase of fields at their top bits in 2026-12-26-function-1.6.rst.
