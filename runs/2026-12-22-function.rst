.. ==========================================================================
.. 2026-12-22-function.rst: testbench, mutant and protocol-model runs
.. ==========================================================================

=================================================
Function runs: testbench, mutants, protocol models
=================================================

1 Testbench
===========

``signoff run signoff/auction_scheduler.toml --only design,bench`` passed
all twelve runs from the first complete RTL (commit e87a00a), with the
figures below. The last run, at commit 89e427d, gave the same figures.

.. table:: Bench figures

   ============================== ====== ====== ===========================
   Figure                         Value  Goal   Run
   ============================== ====== ====== ===========================
   event interval, cycles         3.003  3.0    test=workload, commit 89e427d
   start interval, cycles         8      8      test=workload
   decision latency, cycles       6      7      maximum over the runs
   ============================== ====== ====== ===========================

The event interval misses its goal of 3.0 by 0.003. In the workload the
close queue fills during bursts of sweeps and expiries while fences take a
few cycles, and the block then refuses an event in a few dozen of some 7,300
phase-0 cycles. The interface specification (section 5.3) states the rate
only while the close link keeps up, so the workload's close demand is the
next thing to check, not the block. The miss stays listed in signoff/pending.

2 Index write buffer
====================

With other seeds the workload run tripped the RTL's own assertion that the
index write buffer never overflows (seeds 6, 14 and 27 of 30), although the
committed seed passed::

   %Error: index_lookup.sv:156: Assertion failed in
   auction_scheduler_tb.dut.u_index_lookup.gen_way[0]: 'assert' failed.

The side lane's room rule counted the buffer, the side operation computing
and itself, but not the event one round ahead, so a write that landed in an
empty buffer left it one entry high for good. Commit aeb2bb6 adds that event
to the rule and makes the assertion strict. The peak occupancy over 30
workload seeds fell from 4 to 3 entries, and no seed fails.

3 Mutants
=========

``--only mutants`` at commit 89e427d passed both bars with five survivors.
The second bench round of the next commit added, among other scenarios, a
slot that lists 1,024 auctions and unlinks from the middle of bank-0 lists,
which catch two of them. The final bench of commit after 244c4e0 catches 30 of 30 in the first draw
and 19 of 20 in the control draw. The mutants below survived at 244c4e0:

.. table:: Surviving mutants

   ===================================================== =====================================================
   Mutant                                                What it needs
   ===================================================== =====================================================
   evaluator side_view_row condition inverted (two)      a side operation on a series with members in several
                                                         banks right after another operation on it
   evaluator event_stage3 load of event_price_q inverted events of different prices in adjacent rounds on
                                                         different series
   ===================================================== =====================================================

Before commit 89e427d the mutant that holds ``fence_timed_out`` at 0 also
survived, and the bars failed with 25 of 30 caught. The model's check of
STATUS[4] catches it now, which is the check's one seen failure.

4 Protocol models
=================

``make model`` ran both Murphi models and their failing configurations
(about 5 minutes in all). The close link model explored 499,152 states in
12 s and the group stage model 1,204,768 states in 210 s, both without
error. Each counterexample configuration failed as required. Their findings
are in the document on the protocol models and in sections 5.4, 6.3, 7.2,
7.3 and 7.4 of the interface specification.

5 Own checks seen to fail
=========================

Each check of the project's own was seen to fail once on a bad input:

.. table:: Own checks

   ======================= ================================ ===================================================
   Check                   Bad input                        Failure
   ======================= ================================ ===================================================
   withdrawn macro         tests/cases/flow_fakeram_256x128 [ERROR ORD-2013] instance u_sram LEF master
                                                            fakeram_256x128 not found.
   floorplan targets       tests/cases/flow_floorplan_bad   FAIL orientation u_context_bank1_b MY, planned R0
   planned cells           tests/cases/flow_fakeram_256x128 check_cells: FAIL: netlist has no cells or not
                                                            eleven macros
   ======================= ================================ ===================================================

6 Not run
=========

Coverage was started once while the bench was being changed, and its run
failed on a half-edited bench, so no coverage figure stands yet. Gate-level
simulation, equivalence and every layout check wait for a routed design.

7 Known weaknesses
==================

These were found by reading the design or by its own smoke tests, and stand
open:

- The cancellation of a waiting expiry (interface specification, section
  6.6) is in the RTL, but no testbench run forces it deterministically, and
  a scratch copy of the RTL without it also passed the smoke tests that were
  tried.
- ``ahb_hreadyout`` and ``ahb_hresp`` follow ``ahb_hresetn`` through logic,
  not straight from a register, against the plan's rule that every output
  is registered at the port.
- ``ahb_hwdata[31:16]`` and ``ahb_htrans[0]`` are not read, because no
  register has fields above bit 15 and SEQ is served as NONSEQ. The plan
  says that every input bit is used or checked, and the final netlist's
  structure check will list them as unread inputs.
- The walker advances at most one slot every two cycles, so a timebase that
  ticks faster than about one tick in seven cycles makes expiries lag.

8 Event interval
================

The final workload returns fences in one or two cycles and reads 3.001.
The close link is busy 18% of cycles, at most 13 closes wait in the 48-entry
queue, and every refused event met at least four free entries. Refusals come
three or four cycles after a start's result, so the cause lies in the event
issue rule around starts, not in close-queue room. The one control mutant
that survives (the load of event_price_q inverted outside stage 3) cannot be
told apart at the ports, because its input changes only at an event
transfer.
