.. ==========================================================================
.. 2026-12-23-eco-2.rst: reroute around a supply via stack
.. ==========================================================================

=================================================
Run eco-2: one net routed again at an M4 miss
=================================================

1 Run
=====

``flow/eco.sh`` and the finish stage at 8 threads on a copy of route-3's
build folder, with the ECO step of ``flow/eco_drc.tcl`` and the list in
``flow/auction_scheduler/drc_fixes.tcl``, then ``signoff run --only
routing,drc,lvs,placement`` on the result.

2 Cause and fix
===============

Route-3 failed routing and drc on one M4 spacing miss between ``net10244``
and a VSS via-stack landing pad at (6.832, 76.698) um (run route-3,
section 4). The router had finished with no violation, so routing the net
again as it was would give the same wire. The ECO step destroys the net's
wire, lays a 0.1 um obstruction on M4 over the miss, runs incremental
global routing and detailed routing, and then removes the obstruction.

Detailed routing found 19 violations around the new wire after its first
pass (M4 short, spacing and end-of-line keep-out, three V4 cut spacings)
and none after its fourth, in 9 minutes. The wire length stayed at
484,631 um.

3 Result
========

``signoff run --only routing,drc,lvs,placement`` on the patched layout
passed all four (routing 5 of 5 items, drc 3 of 3, lvs 7 of 7, placement
4 of 4). The other checks were not run on this copy, and the timing of the
one rerouted net was not read here; the release run signs off the same
patch in full.

.. table:: eco-2 against route-3

   ================== ================= =================
   Check              route-3           eco-2
   ================== ================= =================
   routing            1 miss (M4)       pass
   drc                M4.S.1, 2 marks   pass
   lvs                pass              pass
   ================== ================= =================

The list names the net by the flow's own name, which holds for this
netlist and placement only. A change that moves the netlist or the
placement must read the list again from its own sign-off.
