.. ==========================================================================
.. specification.rst: plan, floorplan and clocking of the block
.. ==========================================================================

================================
Auction scheduler: specification
================================

1 Design
========

The auction scheduler keeps up to 1,024 open single-order price-improvement
auctions of one matching engine, at most four for each option series. It
checks every book event against the open auctions of its series, folds new
auctions into their series, expires auctions from a timer wheel, and sends
closes to the book engine in start order, one allocation at a time. The chip
carries eight copies, one for each matching engine.

The block is hardened flat on ASAP7 as one level, ``auction_scheduler``, at
800 MHz. It holds about 48,000 standard cells and eleven SRAM macros. Ports,
messages, registers and ordering rules are given in the interface
specification and are not repeated here.

A book event runs through the event lane, which looks up its series in a
hashed two-way index, reads the terms of up to four auctions (one per bank)
and evaluates them in four lanes. Starts and expiries share the side lane.
The wheel engine keeps the expiry lists. Closes wait in the close queue and
leave one at a time, each after the previous one's fence.

2 Units
=======

The units are listed below with their planned cell counts. Synthesis is
flat, so only the total is measured: 42,282 cells at commit db96727 (39,262
logic cells, 3,009 buffers and ties and the 11 SRAMs), with
``CLOSE_QUEUE_DEPTH`` at 48. The wheel engine of that commit had one work
queue of 12 entries, so the count does not include the append and unlink
queues of section 6. The routed layout of run route-1 holds 48,474 cells,
fill and taps aside, so the row after synthesis gives the 6,203 cells that
layout added.

.. table:: Units

   ==================== ============================================================ ======== ===========
   Unit                 Function                                                     Plan     Synthesis
   ==================== ============================================================ ======== ===========
   ``event_input``      book link port register, field check, series hash, issue      1,500    flat
   ``index_lookup``     index reads, tag compare, way select, row select, buffers     2,000    flat
   ``evaluator``        four lanes, forwarding, sweep, write-back, fold-in, expiry   10,000    flat
   ``side_lane``        admission, bank and row choice, free-row map, expiry issue    6,500    flat
   ``wheel_engine``     wheel list appends and unlinks, walker                        3,000    flat
   ``close_queue``      ``CLOSE_QUEUE_DEPTH`` entries of 61 bits, reservations        7,500    flat
   ``close_sequencer``  one close in flight, fence tags, timeout, retire              1,000    flat
   ``result_queue``     eight results, reservations                                   2,500    flat
   ``start_input``      gateway port register, skid buffer, field check               1,000    flat
   ``host_interface``   AHB-Lite subordinate, crossing, registers, counters           5,000    flat
   memory wrappers      SRAM wrappers and their phase multiplexers                    3,000    flat
   after synthesis      scan, clock tree, hold and repair buffers                     5,000    6,203
   total                                                                             48,000    42,282
   ==================== ============================================================ ======== ===========

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_256x64``, ``sram_256x32``, ``clock_gate`` and ``sync_2ff``.

3 Memories
==========

3.1 Macros
----------

The block uses eleven single-port macros of two shapes from the kit. The
instances and their contents are as follows.

.. table:: Macro instances

   ================================ ================= ==========================================
   Instance                         Macro             Contents
   ================================ ================= ==========================================
   ``u_index_way0``                 fakeram_256x64    index way 0, one series entry per set
   ``u_index_way1``                 fakeram_256x64    index way 1, one series entry per set
   ``u_context_bank{0..3}_b``       fakeram_256x64    terms half of each bank, one word per row
   ``u_context_bank{0..3}_a``       fakeram_256x64    wheel half of each bank, one word per row
   ``u_wheel``                      fakeram7_256x32   head, tail and count of each wheel slot
   ================================ ================= ==========================================

The macro itself is ``u_sram`` inside its wrapper, so its flat name is, for
example, ``u_context_bank2_b.u_sram``. The floorplan scripts find macros by
these names. Both shapes have their signal pins on the west edge (in R0) on
M4, and neither has a bit mask, so a partial update is a read-modify-write.
The kit gives one typical view only (0.7 V, 25 C), with 218 ps from clock to
output and 50 ps setup and hold. Every figure below that uses these numbers
is an estimate. The kit's simulation models OR each write into the stored
word, so the project supplies its own overwrite models of both shapes, and
the sign-off configuration names them.

3.2 Field layouts
-----------------

An auction is numbered ``{bank[1:0], row[7:0]}``. The index entry holds one
series and its open auctions in start order, oldest first. The terms half is
the only context that the event lane reads and writes, and the wheel half is
reached only by the wheel engine. The wheel holds one word per slot,
addressed by expiry tick[7:0]. The fields are laid out as follows.

.. table:: Memory words

   ============== ========= ====================================================
   Word           Bits      Field
   ============== ========= ====================================================
   index entry    [0]       valid
   index entry    [20:1]    tag, series[27:8]
   index entry    [23:21]   member count, 0 to 4
   index entry    [63:24]   members 0 to 3, ten bits each, member 0 the oldest
   terms half     [23:0]    limit price
   terms half     [43:24]   remaining size
   terms half     [44]      side
   terms half     [45]      open
   terms half     [63:46]   zero
   wheel half     [27:0]    series
   wheel half     [43:28]   expiry tick, timebase[15:0] at admission plus window
   wheel half     [53:44]   previous auction in the slot's list
   wheel half     [63:54]   next auction in the slot's list
   wheel word     [9:0]     head auction
   wheel word     [19:10]   tail auction
   wheel word     [30:20]   count, 0 to 1,024
   wheel word     [31]      zero
   ============== ========= ====================================================

The series is recovered from set and tag as
``series[7:0] = set ^ tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]}``. A wheel
list ends where the slot's head and tail say, so the links have no null
code. A close queue entry is 61 bits: auction [9:0], reason [11:10], side
[12], series [40:13] and remaining size [60:41]. The remaining size goes
only to the result.

3.3 Withdrawn shape
-------------------

The memory release withdraws ``fakeram_256x128``. The flow's setup step
builds a run-time copy of the ASAP7 platform under ``build/`` and deletes
every view of that shape in the copy (LEF, Liberty and Verilog model). All
later steps read the copy, so any reference to the withdrawn shape fails the
build instead of silently finding it.

4 Pipeline
==========

The core works in rounds of three cycles (interface specification, section
5.1). A book event transfers only at the end of a phase-0 cycle, and a side
operation (a start or an expiry) is issued only in a phase-0 cycle. A side
operation issued in cycle s0 computes its result in s0+3 (phase 0), and an
event that transfers at the end of s0 computes in s0+4 (phase 1). So the
group stage computes at most one operation a cycle, in a fixed order, and
each computation sees every older result.

4.1 Event lane
--------------

The event lane runs as follows. Cycle 0 is the phase-0 cycle at whose end the
event transfers.

.. table:: Event lane

   ===== ===== ======================================================================
   Cycle Phase Work
   ===== ===== ======================================================================
   0     0     event transfers, four close queue entries reserved
   1     1     port register holds the event, field and kind check, hash, index read
   2     2     tag compare on both ways, way select with bypass, member rows, terms read
   3     0     4 x 64 bits of terms registered at the evaluator input
   4     1     evaluation with the newest terms and the final group, results registered
   5     2     closes loaded into the close queue, index write queued
   6     0     terms write-back, first close transfers on an idle close link
   ===== ===== ======================================================================

Cycle 2 is fixed and is not split, and evaluation fits cycle 4. A later
result would move the index write and the write-back into the side lane's
phases. The first close bypasses an empty queue into the sequencer's output
register in cycle 5, which gives the six-cycle latency of the interface
specification, section 5.2.

4.2 Side lane
-------------

The side lane carries one operation a round, as follows.

.. table:: Side lane

   ===== ===== ======================================================================
   Cycle Phase Work
   ===== ===== ======================================================================
   s0    0     index read; a start reserves a result entry, an expiry four close entries
   s1    1     tag compare, way select, bank and row choice; terms write (start) or read (expiry)
   s2    2     terms data registered
   s3    0     result with the final group: start folded in or refused, expiry closes
   s4    1     expiry closes loaded into the close queue
   ===== ===== ======================================================================

A start takes the lowest permitted bank with a free row and its lowest free
row (interface specification, section 4.2). A refused start releases its row
at once. An expiry closes its auction and every older member of its series.
Side loads fall in phase 1 and event loads in phase 2, so they never meet.

4.3 Memory schedule
-------------------

The ports of the index and terms memories are shared by phase as follows.

.. table:: Memory ports by phase

   ======================== ===================== ============================== =====================
   Memory                   Phase 0               Phase 1                        Phase 2
   ======================== ===================== ============================== =====================
   index, each way          side read             event read                     write from the buffer
   terms half, each bank    event write-back      side write or side read        event read
   ======================== ===================== ============================== =====================

The wheel halves and the wheel belong to the wheel engine in every phase.
During the 256-cycle clear after reset the index ways and the wheel are
written with zeros (valid 0, count 0).

4.4 Views, write buffers and reissue
------------------------------------

A read sees the newest group known in its select cycle. That view combines
the buffered index writes, newest per set and way, with any start that has
taken its row but not yet computed. It can list a member that has since
closed, but never misses one. At compute time the group is final, because
every older result is known. Back-to-back events on one series take the
previous event's terms from its write-back register.

Each way has a write buffer of four entries, drained by one write in every
phase 2. A queued write is dropped when a younger write to the same set and
way is queued. An entry stays visible to reads until no read issued before it
landed can still use its data. Events alone never queue more than one write
a round, which is the drain rate. A side operation is issued only when both
ways have room for it and for every operation in flight, so the buffer never
overflows. An assertion in the RTL checks this.

A start whose early view has no permitted bank with a free row, but whose
final view has one, is issued again in the next free side slot. It keeps its
place, and no younger start is issued before it (interface specification,
section 6.5). An expiry that waits for a side slot or for close queue room is
cancelled when an earlier operation closes its auction, and the walker then
looks at the slot again (interface specification, section 6.6).

5 Closes, results and credits
=============================

Queue room is counted in credits. The close queue keeps
``free = CLOSE_QUEUE_DEPTH - occupied - reserved``. The book link's ready for
a round is registered in the phase-2 cycle before it, from ``free >= 4`` in
that cycle alone. The round's expiry is issued in phase 0 with
``free >= 8`` while the ready is high, whether or not an event is offered,
and with ``free >= 4`` while it is low. A ready book link therefore keeps
its four entries, and entries that come back at the end of the phase-2
cycle go to a waiting expiry first. Each reservation returns its unused
entries when its closes load, and every reservation loads once, with a
count of 0 to 4, including that of a refused event.

The result queue has eight entries. A start reserves one entry when it is
issued, and a close is loaded into the sequencer's output register only with
its result entry reserved. When a start and a close want the last entries in
one cycle, the start goes first.

The close sequencer keeps one close in flight. Tags start at 0 after reset
and count up by one per close, modulo 256. A close is in flight from its
transfer until the fence with its tag arrives, or until a valid retire. Then
its result (kind 2) is queued and the side lane learns that the row is
acknowledged. The fence timeout and the retire follow the interface
specification, sections 7.3 and 7.4. The book engine must return fences
without waiting for the event link (interface specification, section 5.4).
A row is free again once its close is acknowledged and its wheel unlink is
done.

The close sequencer also keeps a lag count, the closes loaded into its output
register less the wheel unlinks completed. It loads no close while the lag is
``UNLINK_AHEAD = UNLINK_DEPTH - CLOSE_QUEUE_DEPTH`` or more, which is 16 at
the depth of 48 and 44 at 20. The lag can go negative, because an unlink can
complete before its close loads. Every waiting unlink belongs to a close.
Closes not yet loaded hold close queue entries, at most
``CLOSE_QUEUE_DEPTH``, and loaded closes still awaiting their unlink number
at most ``UNLINK_AHEAD``, so at most 64 unlinks wait at any depth and any
close link rate. Assertions in the RTL check the lag and every push into the
unlink queue.

6 Wheel engine
==============

The wheel engine appends an auction to slot ``expiry[7:0]`` after its
fold-in, and unlinks it as soon as its close is decided, whether early, swept
or expired. It keeps up to two operations in flight on disjoint rows and
slots, and orders the operations on one row (append before unlink). Appends
and unlinks wait in two queues. Appends (4 entries) go first. The side lane
issues an operation only while an append entry is free, and a start reserves
that entry at issue. Unlinks (``UNLINK_DEPTH`` = 64 entries, one auction
each) are taken in close order. The close sequencer's hold (section 5) keeps
the unlink queue from filling, so its room holds neither the book link nor
the side lane. When the engine falls behind the close link, closes wait in
the close queue instead, and the book link stalls only when that queue is
full.

The walker keeps a 32-bit tick, loaded with ``tbase_time`` when the clear
ends, and steps it one slot at a time while the timebase is ahead of it,
that is, while the 32-bit difference of timebase and tick, read as a signed
number, is positive. In each slot it expires the head while the head is open
and its expiry tick equals the tick's bits [15:0], then looks at the next
head. A closed head whose unlink is pending is skipped. A pass holds links
that it read earlier: the next member to follow, and the slot's tail, to
which the tail's predecessor still links once the tail is unlinked. When an
unlink completes during the pass for the member about to be followed, for
the next member of a member just found due, or for the pass's tail, the
pass is dropped and the slot read again. A member whose unlink completes in
the cycle of its check is therefore never taken, and no expiry is offered
for a row whose unlink has completed. The wrap of the timebase from 0xFFFFFFFF to 0 sets
``time_backward`` and is walked as a forward step of one tick. Any other
backward step sets ``time_backward`` and holds the walker until the
timebase is ahead again. A forward step of 2^31 ticks or more also holds it.

A partial update is a read-modify-write, so an append costs a read and a
write of the slot word, a write of the new auction's wheel half and a read
and write of the old tail's. An unlink costs a read and a write of the slot
word, a read of its own wheel half and a read and write of each neighbour.
The walker reads one slot word per slot and the head's wheel half for each
due auction.

At one append, one unlink and one expiry per eight cycles, the wheel word
port is busy about five cycles in eight, which leaves about three slot reads
in eight cycles for the walker (an estimate until the wheel engine exists).
A timebase that runs faster than that on average makes expiries late, never
early or missed. Bursts wait in the engine's queues.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks are asynchronous. Their figures are as follows.

.. table:: Clocks

   ====== ======== ======== ================== ================ =======
   Clock  Mode     Period   Setup uncertainty  Hold uncertainty Tree
   ====== ======== ======== ================== ================ =======
   clk    func     1.25 ns  37.5 ps            8 ps             core
   hclk   func     2.5 ns   75 ps              8 ps             fabric
   both   shift    10 ns    300 ps             8 ps             as func
   ====== ======== ======== ================== ================ =======

In ``func``, ``scan_en`` is 0 and both clocks run at speed. In ``shift``,
``scan_en`` is 1 and both clocks run at 100 MHz. Each clock has one tree, and
the SRAM clock pins hang on the register tree of the core clock. Every
crossing goes through ``sync_2ff`` and is bounded by a 1.25 ns maximum
delay. The host interface crosses with a four-phase request
and acknowledge and a held address and data bundle.

7.2 Resets
----------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. ``rst_n`` enters through ``sync_2ff``
(``u_reset_sync``), and the core acts on the synchronized value.
``ahb_hresetn`` may be asserted at any time, as AHB-Lite allows, so its
assertion reaches the AHB side only through ``sync_2ff``
(``u_bus_reset_sync``). While the synchronized copy is high it holds the
AHB side live, and the request flop and the bundle's clock gate cannot see
different values of an edge. Its release is synchronous to ``hclk`` and
passes straight through, timed as an ordinary input, so an access in the
first cycle after it is taken. The effects and minimum lengths
are given in the interface specification, section 9.

7.3 Clock gating
----------------

Clock gates use ``ICGx1_ASAP7_75t_L`` through ``clock_gate``, and the
flow swaps each for ``ICGx2_ASAP7_75t_SL`` ahead of the clock tree (section
10.9). A gate's enable
is its group's write enable or the domain's reset, so every gated register
takes its reset value. The test enable is ``scan_en``, so every flip-flop
shifts. Each close queue and result queue entry has its own gate.

7.4 Scan
--------

Every flip-flop lies on one of eight chains. A chain holds flip-flops of one
clock domain only. Chains 0 to 6 hold the core domain, and chain 7 holds the
fabric domain, which is only the AHB side of the host interface. No chain
ends on the first stage of a synchronizer, since ``scan_out`` would then
carry an unsynchronized value out of the block. The scan flip-flop has only
an inverting output, so a chain inverts the data of some stages.

8 Floorplan
===========

8.1 Outline and bands
---------------------

The core is a rectangle of 1.5:1 at 56% utilization of cells and macros.
The plan's outline is about 188 um by 125 um (section 10.1). The RTL was
frozen at commit db96727 with 42,282 synthesized cells, and the outline,
sized then from that netlist, is a die of 187.65 x 125.82 um and a core of
185.49 x 123.66 um (458 rows), 1.08 um in from every die edge. The flow
takes this core from its settings. The repairs of the design review's
section 4 moved the freeze to commit f5f73c5, whose cells have 5,641.7 um2
of LEF area, so the cells and macros fill 56.7% of the core at the
floorplan. A later RTL change needs a reason from a report, a review or a
failing test. All positions below are in um from the die's south-west
corner, the origin of the block's abstract.

Macros stand in a top band and a bottom band, each flush with its core edge,
and logic fills the middle band and the gaps in the bands. Each band is
filled from the west, with a planned channel before each macro. Every macro
is then moved onto the M4 tracks of its pins, so the top band lies at
y = 82.704 to 124.704, 0.036 um below the core's top edge, and the bottom
band at y = 1.104 to 43.104, 0.024 um above its bottom edge.

The macro positions are as follows. A position is the lower-left corner of
the placed macro. The pin edge is west in R0 and east in MY.

.. table:: Macro placement

   ======================= ======= ======== ======== =========== ========
   Instance                Band    x        y        Orientation Pin edge
   ======================= ======= ======== ======== =========== ========
   ``u_index_way0``        top       1.08    82.704  MY          east
   ``u_context_bank0_b``   top      27.80    82.704  MY          east
   ``u_context_bank1_b``   top      64.52    82.704  R0          west
   ``u_context_bank0_a``   top      81.24    82.704  MY          east
   ``u_context_bank1_a``   top     117.96    82.704  R0          west
   ``u_index_way1``        bottom    1.08     1.104  MY          east
   ``u_context_bank2_b``   bottom   27.80     1.104  MY          east
   ``u_context_bank3_b``   bottom   64.52     1.104  R0          west
   ``u_context_bank2_a``   bottom   81.24     1.104  MY          east
   ``u_context_bank3_a``   bottom  117.96     1.104  R0          west
   ``u_wheel``             bottom  178.21     1.104  R0          west
   ======================= ======= ======== ======== =========== ========

The index ways face east toward the compare logic, across a 10 um channel
(x = 17.80 to 27.80). The terms halves of banks 0 and 1 face each other
across a 20 um channel (x = 44.52 to 64.52), as do those of banks 2 and 3,
and the evaluator lies between the top and bottom pairs. The wheel halves
face each other in the same way across a 20 um channel (x = 97.96 to
117.96). ``u_context_bank1_b`` and ``u_context_bank0_a`` stand back to back
at x = 81.24 with no channel, as do ``u_context_bank3_b`` and
``u_context_bank2_a``. ``u_wheel`` is flush with the core's east edge and
faces west toward the wheel engine. The six channels carry soft placement
blockages, so global placement leaves them empty, while repair and hold
buffers can still be legalized there.

Logic has no region of its own, so its arrangement is the placer's. In the
routed layout of run route-2, the event input and index compare lie in the
west of the middle band, beside the book pins and between the index ways.
The close queue spreads over the centre and east of the middle band and
into the bottom band east of ``u_context_bank3_a``. The start input and
result queue lie at the east end of the middle band, and the wheel engine
fills the bottom band between ``u_context_bank3_a`` and ``u_wheel``. The
north-east corner, east of x = 134.68 in the top band, is free of macros and
holds the side lane, the host interface and its registers, and the timebase
input registers.

Every macro has a halo of 2.16 um (eight rows) on each side. The halo has
no rows, so no cell touches a macro. Hold buffers for the macro inputs go
in the channels. A macro has 74 signal inputs, and five
``BUFx2_ASAP7_75t_L`` (0.073 um2) on each come to about 27 um2. A 10 um
channel has about 5.6 um of rows between the halos and holds them at about
11% density over the macro's 42 um height. A 20 um channel has about 15.6 um
of rows for two pin edges, which gives about 8%. The routed layout uses at
most about 3% of any channel's rows.

8.2 Pins
--------

The pins are placed by interface. Each interface has a region of its edge
that ends 4.16 um (the 2.16 um halo and 2 um more) short of the macros flush
with that edge and of the core's corners. Placement orders the pins inside
the region, at least two tracks apart, so the placed span can be narrower.
The regions and the placed pins are as follows.

.. table:: Pin sides

   ================================== ====== ===== ===== ===================== =====================
   Ports                              Edge   Layer Pins  Region                Placed pin centres
   ================================== ====== ===== ===== ===================== =====================
   ``book_*``                         west   M4    205   y = 47.26 to 78.54    y = 47.34 to 78.54
   ``gw_*``, ``pub_*``                east   M4    164   y = 47.26 to 120.58   y = 51.85 to 97.93
   ``hclk``, ``ahb_*``, ``tbase_*``   north  M5    118   x = 138.84 to 182.41  x = 143.44 to 182.32
   ``clk``, ``rst_n``, ``scan_*``     south  M5    19    x = 138.84 to 174.05  x = 138.92 to 173.96
   ================================== ====== ===== ===== ===================== =====================

The index ways sit at the west end of both bands, so the book pins lie
between them. Their region gives each pin about 0.15 um, or 3.2 M4 tracks.
The west edge is the densest, and the floorplan check must confirm it.
``u_wheel`` stands at the east end of the bottom band, so the gateway and
publisher pins start above it, and the clock, reset and scan pins lie
between it and ``u_context_bank3_a``. The fabric and timebase pins use the
free north-east corner.

8.3 Spare cells
---------------

The block carries spare cells in its base layers, so that a logic fix after
tape-out changes only metal and via masks. A fix of this design is expected
to be small and in control logic: a changed condition of the close
sequencer or the close queue's control, a side-lane or host-interface
register field, an evaluator control term or an index way select. The spare
set is sized for a fix of about 20 gates and 2 flip-flops in one unit.

The mix covers the gates such a fix most often needs. It has 2- and 3-input
NAND and NOR, an inverter, AOI and OAI gates of 21 and 22 form, XOR and XNOR
for tag, field and sequence compares, and a buffer. The flip-flop is
``SDFHx1``, the design's own register, whose reset is synchronous and so
built from a spare gate in front of D. Every cluster also has one TIELO and
one TIEHI cell. All spares are LVT, like the logic they replace, and are the
x1 size that the flow uses for logic, which drives the two to four gate
inputs of a fix net within a unit. The buffer is ``BUFx4f``, for a fix net
that must reach further or drive more loads.

.. table:: Spare cells of a cluster

   ======= ========================= ====== ===============
   Kind    Cell                      Base   Control cluster
   ======= ========================= ====== ===============
   dff     ``SDFHx1_ASAP7_75t_L``    1      2
   xor2    ``XOR2x2_ASAP7_75t_L``    1      1
   xnor2   ``XNOR2x2_ASAP7_75t_L``   1      1
   nand3   ``NAND3x1_ASAP7_75t_L``   1      1
   nor3    ``NOR3x1_ASAP7_75t_L``    1      1
   aoi22   ``AOI22x1_ASAP7_75t_L``   1      1
   oai22   ``OAI22x1_ASAP7_75t_L``   1      1
   aoi21   ``AOI21x1_ASAP7_75t_L``   1      2
   oai21   ``OAI21x1_ASAP7_75t_L``   1      2
   nand2   ``NAND2x1_ASAP7_75t_L``   1      2
   nor2    ``NOR2x1_ASAP7_75t_L``    1      2
   buf     ``BUFx4f_ASAP7_75t_L``    1      1
   inv     ``INVx1_ASAP7_75t_L``     1      2
   tiehi   ``TIEHIx1_ASAP7_75t_L``   1      1
   tielo   ``TIELOx1_ASAP7_75t_L``   1      1
   ======= ========================= ====== ===============

Clusters are spread over every standard-cell area of section 8.1: the
middle band, the channels between the macros and the open ends of both
bands east of the last context banks. Each area is cut into equal cells of
at most 22 um on a side, with one cluster at the centre of each. The middle
band (185.5 x 39.6 um) gets 9 x 2 clusters, each 10 um wide channel and
each 20 um channel 1 x 2, the bottom band's east end (43.5 x 42.0 um) 2 x 2
and the north-east corner (51.9 x 42.0 um) 3 x 2, for 40 clusters. A point
of an area is then at most half a cell's width plus half its height from a
cluster centre, 21.4 um in the bottom band's east end and less elsewhere.
The cells of a cluster lie within a block 3 um wide and four or five rows
high, which adds at most about 2 um, so every logic cell is within 25 um
(Manhattan, centre to centre) of a spare of every gate kind and well within
40 um of a spare flip-flop.

The control logic gets more. For each of ``u_close_sequencer``,
``u_close_queue``, ``u_side_lane``, ``u_host_interface``, ``u_evaluator``
and ``u_index_lookup``, the two clusters nearest the mean position of its
registers after global placement are control clusters, with the second set
in the table. With 12 control clusters the block has 40 x 15 + 12 x 6 = 672
spare cells, about 1.3% of the logic cells. A unit of this design spans
about 40 x 40 um, which holds three to four clusters, so a 20-gate fix finds
at least three spares of each gate kind and at least three flip-flops, and
more in the control clusters. That is enough for the mix of a typical
control fix, in which NAND, NOR, inverters and AOI/OAI gates dominate.

The spares are inserted after global placement (``flow/spares.tcl``). They
are placed on free sites as fixed cells, before legalization, so that the
logic legalizes around them. Every spare gate input is tied to the
cluster's TIELO, never to a rail, so that a fix only re-ties inputs in
metal. Gate outputs are left open. The TIEHI output stays free for an input
that a fix must hold high, as when a 3-input gate serves as a 2-input one.
Spare gates, tie cells and tie nets are ``dont_touch`` from insertion on.

The spare flip-flops are clocked by ``clk`` through the tree and stand on a
scan chain. Their D pins are tied low. A flip-flop that a fix uses thus
already has a balanced clock and scan access, and the fix only reconnects D
and QN in metal. Hooking a clock pin to a leaf net by metal alone would add
unbalanced skew, and a fix flop outside the chains would lose test
coverage. The cost is about 52 clock sinks among some 8,200 and their share
of the tree's power (given in the README). No spare flip-flop is on the
fabric clock ``hclk``. The AHB side of the host interface holds only 79
flip-flops, and a fix there would move a core spare's clock pin to an
``hclk`` leaf net in metal, with that skew checked in the fix's own
sign-off. The spare flip-flops are ``dont_touch`` from detailed routing on.
The tree builder stops on a ``dont_touch`` flip-flop, and hold repair
buffers their scan inputs.

The project check ``check-spares`` (``scripts/check_spares.py``) reads the
final database and prints the spare count by kind and cluster and, for
every kind, the logic cell farthest from a spare of that kind. It fails on
a reach beyond 25 um for a gate kind or 40 um for the flip-flop, on a spare
that is not fixed or not ``dont_touch``, and on a cluster without both tie
cells.

The spares as built are the same in runs release-1.3-2 and release-1.3-b
(the flow places them before legalization, from the same global placement).
There are 672 spares in 40 clusters: 52 each of NAND2, NOR2, inverter,
AOI21, OAI21 and flip-flop, and 40 each of NAND3, NOR3, buffer, AOI22,
OAI22, XOR2, XNOR2, TIEHI and TIELO. The clusters by area are as follows.

.. table:: Spare clusters by area

   ============================ ========== ======== ================
   Area                         Clusters   Spares   Control clusters
   ============================ ========== ======== ================
   middle band                  c00-c17    306      c00 c02 c05 c06
                                                    c09 c11
   bottom-band channels         c18-c23    90
   bottom band, east end        c24-c27    60
   top-band channels            c28-c33    102      c32 c33
   north-east corner            c34-c39    114      c34 c35 c38 c39
   ============================ ========== ======== ================

The control clusters fall near the index lookup (c00, c09), the evaluator
(c02, c11), the close queue (c05, c06), the side lane (c34, c35) and the
host interface (c38, c39). The close sequencer's 34 registers are spread
over the block, and the mean of their places lies in the top band's wheel
channel, so its pair is c32 and c33 there.

On the final database every logic cell is within 21.4 um of a spare of
each gate kind and within 21.1 um of a spare flip-flop (``check-spares``,
runs release-1.3-b and release-1.3-4). In releases 1.4 and 1.5 the reach
is 21.4 um for a gate kind, and 21.4 and 21.3 um for the flip-flop (runs
release-1.4-b and release-1.5-c). The spares take 87.9 um2, 1.25% of the logic cells'
area and 1.34% of their count (50,208), and raise the placed utilization
of the core from 62.9% to 63.7%. Their own power on the workload is
0.053 mW at TT and 0.049 mW at SS, of which leakage is 0.0007 mW at TT and
0.0060 mW at SS (100 C). Their flip-flops are clocked, so part of the
clock tree's power is theirs too: charged to the clock pins that each tree
cell drives, in equal parts, it is 0.112 mW at TT, 0.048 mW of it in 7
cells that clock spare flops only (``scripts/spare_clock_power.tcl``, run
flavour-1; 0.113 mW on release 1.3's database, run power-1). The block's
power at TT rose from 52.35 mW (release 1.2) to 52.52 mW before the tree's
dummy loads went to LVT and to 52.46 mW after (runs release-1.3-3 and
release-1.3-4), the spares' cells and their clock share together being
0.166 mW.

9 Power
=======

Rails run on M1 and M2 and straps on M5, M6 and M7. A mesh on M8 and M9
carries power only, and the block's supply pins are on M9. The macros' M4
supply stripes are strapped from M5 over each macro. Signals route on M1 to
M7. The grid as built (``flow/pdn.tcl``) is as follows; each row gives one
strap of each net, VDD and VSS side by side.

.. table:: Supply grid

   ======= ======== ========== ========== =====================================
   Layer   Width um Spacing um Pitch um   Reason
   ======= ======== ========== ========== =====================================
   M1, M2  0.018    rails      0.54       cell rails, joined by V1 arrays
   M5      0.120    0.072      5.4        taps the rails by via stacks and the
                                          SRAMs' M4 stripes
   M6      0.288    0.096      5.4        spreads the current across the rows
   M7      0.544    0.544      10.8       joins M6 to the mesh; about 10% of
                                          the top signal layer
   M8      2.000    1.600      10.8       power only: the deck's maximum width
   M9      2.000    1.600      10.8       power only, supply pins; every 16 um
                                          bump pad covers a strap of its net
   ======= ======== ========== ========== =====================================

The SRAMs draw most of the block's current, and the west-edge ones stand
furthest from a VSS bump. With M8 and M9 at 1.6 um every 21.6 um (release
1.1), the thin upper mesh (0.4 ohm a square) carried most of the drop from
a bump to those SRAMs, and VSS read 2.997% at TT. At 2.0 um every 10.8 um
it reads 1.147% on the same layout (run grid-1), with the routing grid of
M1 to M7 unchanged, and the same on release 1.2's own layout (run
release-1.2-2; 1.41% at SS 0.63 V by the project's check).

The static drop must stay within 3% per rail, which is 18.9 mV at 0.63 V.
It is computed with feed points on the M9 straps at the chip's bump pitch,
which is an assumption that the chip must keep. The 3% is the block's share,
and the chip's own drop adds to it. The SRAM powers are 1.8 mW per 256x64
and 1.0 mW for the 256x32, both estimates, so the macros draw 19.0 mW, about
30 mA at 0.63 V. The cell power comes from the activity of the sustained
workload run.

Cells are LVT. SLVT may be used on at most 32% of cells, and only where
repair needs it.

10 Sizes and margins
====================

10.1 Outline
------------

The core area follows from

    A = (A_macro + N_cells x 0.12 um2) / 0.56,   H = sqrt(A / 1.5),   W = 1.5 H

The macro area comes from the LEF sizes, 16.72 x 42.0 um for the 256x64 and
8.36 x 42.0 um for the 256x32. The figures are as follows.

.. table:: Outline

   =================== =================== ===========================
   Figure              Plan                RTL freeze (db96727)
   =================== =================== ===========================
   macro area          7,373.5 um2         7,373.5 um2
   cells               48,000              42,282 synthesized
   cell area           5,760 um2           5,329.6 um2
   core area           23,453 um2          22,938 um2
   outline W x H       188 x 125 um        185.49 x 123.66 um (core)
   utilization         55.9%               55.4% before taps
   =================== =================== ===========================

The plan's cell area uses an average of 0.12 um2 a cell and is not
measured. The freeze column comes from the synthesis report of commit
db96727 (``make synth``: 42,282 cells, chip area 12,703.1 um2 with the
macros, so 5,329.6 um2 of cells) and from the core of the frozen outline,
185.49 by 123.66 um (22,938 um2) inside a die of 187.65 by 125.82 um
(23,610 um2, the outline goal of the limits). Macros and cells fill
12,703.1 / 22,938 = 55.4% of the core before taps; with the taps the
floorplan stage reports 56% (12,949 um2 of design area in the build of
release 1.2's commit). At 188 by 125 um, cells take about 36% of the 16,126 um2 left
beside the macros. Each band is 42.0 um high, the macro height. With the
2.16 um halo on each band's inner edge, the plan's middle band is
125 - 2 x 44.16 = 36.7 um high and 188 um wide, about 6,900 um2. In the
frozen outline it is 35.28 um high (y = 45.264 to 80.544) and 185.49 um
wide, about 6,540 um2. Top band macros end at x = 134.68, and so do the
banks in the bottom band, where ``u_wheel`` is flush with the core's east
edge from x = 178.21. That leaves the east 51.89 um of the top band and
43.53 um of the bottom band to logic.

10.2 Index cycle
----------------

Cycle 2 runs from the index ways' outputs through compare and row select to
the terms address pins in all four banks. The plan puts it at about 960 ps
of the 1,250 ps period at SS, made up as follows.

.. table:: Index cycle at SS (estimate, typical-only SRAM view)

   ============================================== ========
   Item                                           ps
   ============================================== ========
   SRAM clock to output, 218 ps plus 10% derate    240
   two 20-bit tag compares                         175
   way, bypass and row select                      150
   145 um of wire and five hold buffers            250
   setup, uncertainty and skew                     145
   total                                           960
   slack                                           290
   ============================================== ========

10.3 Evaluation cycle
---------------------

Cycle 4 runs from the evaluator's input registers through the forwarding
multiplexers, a 24-bit price compare and a 20-bit size update per lane, to
the result registers. The plan puts it at about 700 ps at SS, which leaves
about 510 ps of the 1,212.5 ps left after setup uncertainty.

10.4 Port budgets
-----------------

Every data port is registered at the port, so the inside path is an input
buffer and the wire to the port register. The budgets are as follows, with
the inside figure taken after setup uncertainty.

.. table:: Port budgets

   ================ ====== ========= ======== ===============
   Ports            Clock  Period    Outside  Inside
   ================ ====== ========= ======== ===============
   ``book_*``       clk    1,250 ps  500 ps   712.5 ps
   ``gw_*, pub_*``  clk    1,250 ps  650 ps   562.5 ps
   ``tbase_*``      clk    1,250 ps  625 ps   587.5 ps
   ``ahb_*``        hclk   2,500 ps  1,000 ps 1,425 ps
   ``scan_*``       func   1,250 ps  500 ps   712.5 ps
   every port       shift  10 ns     4 ns     5.7 ns
   ================ ====== ========= ======== ===============

10.5 Side lane slots
--------------------

In 24 cycles there are eight rounds and eight side slots. Three starts (one
every eight cycles) and three expiries (every auction ending by its timer)
use six. The two left over take starts issued again and bursts from the
walker.

10.6 Close queue depth
----------------------

``CLOSE_QUEUE_DEPTH`` is 32 in the plan, and 20 to 48 are accepted. It is set
after the first synthesis to bring the cell count nearest 48,000. An event
holds its reservation from cycle 0 to cycle 5 and an expiry from s0 to s4,
so at most two events and two expiries hold reservations at once, which is
16 entries. A depth of 16 is below the range because two events in flight
(8 entries) and an issuing expiry (4) leave only 4 entries, so a single
queued close makes the book link skip a round and the rate of one event
every three cycles (interface specification, section 5.3) is lost. With no
fence returning, the book link stalls once queued closes and reservations
exceed ``CLOSE_QUEUE_DEPTH - 4``. The queue then absorbs the closes of this
many events that each close a full group of four.

.. table:: Close queue depth

   ======== ================== ============== ==================
   Depth    Full-group events  Cells (est.)   Utilization change
   ======== ================== ============== ==================
   20       5                  4,700          -1.4 points
   32       8                  7,500          0
   48       12                 11,250         +1.9 points
   ======== ================== ============== ==================

The cell figures scale the plan's 7,500 cells at 32 entries, about 234 cells
an entry, and are estimates.

10.7 Wire estimates and repair margins
--------------------------------------

The flow times placement and global routing with per-layer wire resistance
and capacitance fitted to the kit's extraction rules. A least-squares fit
of extracted wire capacitance and resistance against routed length per
layer, over the 4,534 nets longer than 30 um of run route-1, gave the
values below. The platform's values, correlated on other designs, read
this block's wires 15% low in capacitance and 17 to 93% low in resistance
(the lower layers carry the vias' share). On the worst path of run route-1
four cells drove 126 to 231 um of M5 and M6, and global routing read
+10.9 ps where extraction read -87.3 ps.

.. table:: Fitted wire values (scripts/fit_layer_rc.py)

   ====== ============= ============ ==================
   Layer  R (kohm/um)   C (fF/um)    C against platform
   ====== ============= ============ ==================
   M2     0.0893        0.216        1.17
   M3     0.0513        0.159        1.03
   M4     0.0293        0.234        1.24
   M5     0.0231        0.160        0.93
   M6     0.0138        0.216        1.23
   M7     0.0153        0.159        1.08
   ====== ============= ============ ==================

The fit leaves a relative error of 15% rms on a net's capacitance. A path
at the limit has about six long nets, each with some 40 ps of
wire-dependent delay, so the random part is about sqrt(6) x 0.15 x 40 =
15 ps, and twice that is covered. The setup margin of repair is therefore
30 ps. The hold margin is 10 ps for register paths, where run route-1 lost
about 10 ps from global routing to extraction. Inputs are counted by
sign-off from the register nearest the tree's mean arrival, and the routed
tree moved capturing registers by up to 26 ps against it, so the flow
alone asks inputs for 30 ps of hold. Slew and capacitance keep 20% in hand
after the tree.

Repair at global route still sizes on estimates, and which paths come out
short after routing changes from build to build: with the spares in, the
paths from ``load_entry`` registers to the address of ``u_index_way0``
lost 30 to 35 ps from global route to extraction (runs release-1.3-2 and
release-1.3-b, +18.1 and +21.4 ps at sign-off), in cells left one size
small and in LVT. The ECO stage therefore reads the routed extraction and,
while the worst setup path is under 60 ps, makes every LVT cell on it its
SLVT twin (``flow/eco.tcl``). Before that it makes the clock tree's dummy
loads LVT, since they serve only their input capacitance (0.058 mW less at
TT, run power-1). The kit's twins have the same footprint and
pin shapes, so no wire changes and the extraction stays valid; the stage
checks both, and fills the rows again, since fill follows the implant of
its neighbours. The swaps aim to keep sign-off's setup at SS above +45.8
ps, where the flow's extraction read 1.7 to 1.8 ps below sign-off's. On
release-1.3-b's routed database it swapped 61 cells and gave +62.2 ps at
sign-off (run flavour-1), and in release 1.4 514 dummy loads and 189 cells
(run release-1.4-b). In release 1.5 it swapped 632 dummy loads and 18
cells and stopped at +32.9 ps, where the worst path, to the address of
``u_index_way0``, had no LVT cell left (+34.6 ps at sign-off, run
release-1.5-c).

What remains after the swap, slew, capacitance and hold misses, is
repaired in a round on the same extraction while setup is met. Cells that
stay are locked, and new and resized cells are routed with their nets
(``flow/eco_route.tcl``). The round leaves setup alone, since its setup
repair timed new cells on estimates and made setup worse in run route-1.
Hold keeps 10 ps in hand there, since a hold buffer's new wire read 5.5 ps
less slack routed than estimated, and the spare flops lose their
dont_touch mark for hold repair, so that their scan links can take
buffers. In release 1.5 the round added or resized 263 cells and took the
routed hold from -2.7 to +10.0 ps and 2 slew misses to none (run
release-1.5-c).

10.8 Scan enable tree
---------------------

``scan_en`` drives about 8,270 pins (every SE pin and every clock gate's
test enable). Its loads are split by location into clusters of at most 32,
each driven by a ``BUFx6f`` at the cluster's centre. 32 SE pins of 1.05 fF
and some 15 fF of wire make about 50 fF, which keeps the slew near 50 ps
at SS, far under the 320 ps limit. The drivers are clustered the same way,
at most eight to a ``BUFx12f``, until at most eight remain on the port.
This gives 331, 64 and 8 buffers on three levels and about 150 ps of
insertion delay. The tree is not timed, because the ``shift`` constraints
hold ``scan_en`` at 1 and the ``func`` constraints hold it at 0 by case
analysis, so no mode times its transitions. The insertion delay does no
harm, since 150 ps is a small part of the 5.7 ns that the 10 ns shift cycle
leaves inside the block (section 10.4), and a change of ``scan_en`` reaches
every SE pin well before the next shift edge.

10.9 Clock trees
----------------

The trees are built with the SS corner alone, so that the tree builder can
use its dummy loads. Leaf clusters hold at most 16 sinks within 40 um. The
tree is SLVT, with ``BUFx12`` at the root, and the clock gates are swapped
to ``ICGx2`` in SLVT. On the placed block the SLVT tree took the latest clk
arrival from 445 to 391 ps and the larger gates to 373 ps, at placement
estimates, which leaves room under the 400 ps insertion limit for the pads
below. Each SRAM clock pin gets a buffer of its own, driven from the same
net as the nearest leaf buffer of the ungated register tree, so that the
SRAMs are clocked with the registers and add no load to a leaf.

The builder balances gated against free branches on its own estimate, and
on run route-2 the gated groups arrived up to 130 ps apart, the latest
behind the builder's own delay buffers. The flow therefore balances ``clk``
itself once the tree is built (``flow/clock_balance.tcl``), as follows.

- The builder's delay buffers are taken out.
- A leaf net whose sinks still span more than 50 um (half perimeter) is
  split. Its buffer is cloned once for each 50 um, and each copy drives the
  nearest sinks from their centre. This bounds the clock-pin slew, which
  reached 85.6 ps on such a leaf on run route-2.
- A leaf whose sinks span less than that but which stands more than 25 um
  from their centre moves there, so that its long wire runs on its
  parent's net. The builder had left the close queue's entry leaves about
  70 um from their sinks, and the clock-pin slew reached 284 ps on them
  after routing (run release-1.4-a).
- The latest arrival at SS, before any pad, is the target. From the root
  down, each tree node whose whole branch arrives early is given
  ``BUFx2`` pads (SLVT, about 21 ps each at SS) ahead of its input, in whole
  pads, less the pads already set above it. Four rounds of padding,
  legalization and timing follow, and the pads' delay is read back after
  each round.

The builder buffers its branches every 50 um and keeps its buffers off the
macros. The gated groups' flops spread over the core, and without those
buffers a node wire of the evaluator's result group ran 118 um and its
stage read 170 ps at global routing (run release-1.5-b).

Timing repair then runs with both corners loaded. A second balance on
global-routing estimates was tried (runs cts-2 and release-1.5-a) and did
not converge, so the pads are set on placement estimates only. In release
1.5 the routed tree spreads over 349.7 to 473.6 ps at SS and misses the
75 ps skew and 400 ps insertion limits (run release-1.5-c). The figures of
the tree are given in the README for the run that made them.

11 Sign-off plan
================

The block is signed off when ``signoff`` passes at its one level in both
modes at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), and the project's own
scripts pass. ``signoff`` checks the bench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, setup and hold with extracted
parasitics and 5% OCV, port budgets, skew at port registers, electrical
rules, placement, routing, antennas, the grid, static IR drop, DRC and LVS.
The project's scripts cover the rest, as follows.

.. table:: Project checks

   ========================================== =============================================
   Check                                      Passes when
   ========================================== =============================================
   utilization at the fixed outline           cells and macros take 56% at RTL freeze
   SLVT share                                 at most 32% of cells
   scan shift simulation                      a pattern shifts through all eight chains
   four-state simulation after reset          no control output is unknown
   skew and insertion delay of both trees     clk skew at most 75 ps, hclk 125 ps, insertion at most 400 ps
   spare-cell reach                           every logic cell within 25 um of each spare gate kind, 40 um of a spare flip-flop
   ========================================== =============================================

The clk skew limit is the index cycle's allowance of 145 ps for setup,
uncertainty and skew, less the 37.5 ps setup uncertainty and about 30 ps of
register setup at SS. The hclk limit is 5% of its period. Insertion delay is
held to a third of the core period, beyond which the 5% derate on the
unshared part of the tree costs more than 20 ps a path. Skew is the spread of
arrivals at all registers and SRAM clock pins of a clock, late at SS and
early at FF, which is stricter than the skew between related registers that
timing sees.

The bench goals hold the event interval to 3 cycles, the start interval to 8
and the decision latency to at most 7. CI runs ``signoff run --only
lock,design,bench``, ``signoff run --early`` on the placed database, the flow
through global placement, and a floorplan check of utilization, keep-outs,
pin sides, macro orientation, chains and routing layers. ``make signoff``
rebuilds the block from a clean checkout and runs ``signoff`` and the
project checks. A project check that the release misses stands in the
pending list ``tb/pending`` under the check's name, a key without a colon,
with its figures and cause, and in the README's open items. The Makefile
takes ``LISTED_MISSES`` from those rows; ``make signoff`` prints such a check
as ``MISS`` with the check's own lines, and fails on any other failing check,
on a listed check that passes, and on a ``signoff`` verdict other than
SIGNOFF PASS.

The close link and the group stage are model-checked in Murphi by ``make
model``. The close link model checks fences, tags, timeouts and retires. The
group stage model checks the schedule of section 4 cycle by cycle, with its
views, buffers and reissue rule.
