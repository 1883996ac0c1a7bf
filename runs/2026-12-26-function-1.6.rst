.. ==========================================================================
.. 2026-12-26-function-1.6.rst: fields at their top bits
.. ==========================================================================

=============================================
Run function-1.6: fields at their top bits
=============================================

1 Change
========

Every start in the bench had a size of 999 or less, and the only limit
at the top of its field was 2^24 - 1 in ``test=latency``. A change to the RTL
that drops bit 19 of a lane's remaining size in the evaluator,
``lane_size[b] <= word[42:24]`` in place of ``word[43:24]``, therefore
passed all twelve runs (``signoff run --only bench`` on a copy of the tree
with that line changed, before this run's commit).

Commit cd5d26b adds a phase to ``test=collide``, after its refused and
accepted book events: four auctions of one series, one in each bank, with
limits and sizes at the top bits of their fields (interface specification,
sections 3.1, 3.2 and 4.3 to 4.6):

.. table:: The auctions of the phase

   ====== ==== ========== ==========
   Member Side Limit      Size
   ====== ==== ========== ==========
   0      buy  2^24 - 1   2^20 - 1
   1      sell 2^23       2^19
   2      buy  2^23 + 1   2^19 + 1
   3      sell 1          2^19 - 1
   ====== ==== ========== ==========

Then, each drained and checked: a sell response of 2^19 at 2^23 (member 0
keeps 2^19 - 1, no close); a buy response of 1 at 2^24 - 1 (member 1 keeps
2^19 - 1); a buy response of 2 at 2^23 - 1, below member 1's limit, which
member 3 takes (2^19 - 3 left); a sell response of 2^20 - 1 at 2^23 + 1
that fills member 0; a quote with ask 2^23 + 1 that ends member 2 (2^19 +
1 left) and sweeps member 1 (2^19 - 1 left); and the expiries of member 3
and of a lone buy of 2^19 on another series. The phase checks the remaining
sizes that it expects, and the model checks every close's result, remaining
size included, bit by bit.

2 Results
=========

``signoff run --only lock,design,bench,coverage,mutants`` at commit
cd5d26b: all twelve runs pass; coverage 1,044 of 1,044 lines and 459 of 459
branches; mutants 30 of 30 caught, and 19 of 20 in control logic. The
survivor is 109, the load enable of ``event_price_q`` in ``evaluator.sv``,
as in run function-1.5. ``test=collide`` now runs 12,726 cycles (12,450
before).

Each change below was made on a copy of the tree and judged with
``signoff run --only bench``; each fails ``test=collide`` with the phase
and, where stated, passed every run without it:

.. table:: Changes that the phase catches

   =========================================== ============= ================================================
   Change                                      Without it    With it (test=collide)
   =========================================== ============= ================================================
   ``lane_size[b] <= word[42:24]``             all pass      close of auction 0.5 reported filled while open
   ``lane_limit[b] <= word[22:0]``             latency fails watchdog
   event size ``{1'b0, data_q[96:78]}``        not run       watchdog
   start size ``{1'b0, head[71:53]}``          not run       start result size 524287, expected 1048575
   event price ``{1'b0, data_q[52:30]}``       not run       close result size 524288, expected 524287
   =========================================== ============= ================================================

3 Weaknesses
============

- The random runs still draw sizes of 1 to 999 and limits of 1,000 to
  1,200; the top bits of the size, limit and price fields are reached only
  by this phase, with the values in the table above.
- The four sibling changes were not run against the bench without the
  phase, so this record does not show that they passed before it; the
  limit change also fails ``test=latency``, which the phase does not
  touch, so it was caught before.
- Not run here: the gate-level runs, which ``make signoff`` makes.
