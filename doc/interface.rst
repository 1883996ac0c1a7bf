.. ==========================================================================
.. interface.rst: ports, messages, registers and ordering rules
.. ==========================================================================

==========================================
Auction scheduler: interface specification
==========================================

1 Overview
==========

The auction scheduler keeps up to 1,024 open single-order price-improvement
auctions of one matching engine, at most four for each option series. It
takes book events from the book engine and auction starts from the order
gateway, ends auctions early when a book event crosses them, expires them by
a timer wheel, and sends closes to the book engine strictly in start order
within a series. Each close waits for the fence acknowledgment of the
previous one, and each acknowledged close and each start gives a result to
the publisher. Configuration and counters are reached over AHB-Lite on the
fabric clock.

Everything in this document is seen at the ports and registers, and is
enough to verify the block from. Cycle counts are in ``clk`` cycles unless
another clock is named.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Every data input and output is
registered at the port. A port name's prefix names its interface.

.. table:: Ports

   =================== ===== ====== ======= =======================================
   Port                Dir   Width  Clock   Function
   =================== ===== ====== ======= =======================================
   clk                 in    1              core clock, 800 MHz
   rst_n               in    1      async   core reset, active low
   book_evt_valid      in    1      clk     book event offered
   book_evt_ready      out   1      clk     book event taken (high at most one cycle in three)
   book_evt_data       in    128    clk     book event message (section 3.1)
   book_cls_valid      out   1      clk     close offered
   book_cls_ready      in    1      clk     close taken
   book_cls_data       out   64     clk     close message (section 3.3)
   book_fence_valid    in    1      clk     fence acknowledgment
   book_fence_tag      in    8      clk     tag of the acknowledged close
   gw_start_valid      in    1      clk     auction start offered
   gw_start_ready      out   1      clk     auction start taken
   gw_start_data       in    96     clk     auction start message (section 3.2)
   pub_res_valid       out   1      clk     result offered
   pub_res_ready       in    1      clk     result taken
   pub_res_data        out   64     clk     result message (section 3.4)
   tbase_time          in    32     clk     timebase, in ticks
   hclk                in    1              fabric clock, 400 MHz
   ahb_hresetn         in    1      hclk    fabric reset, active low, asserted at any time, released synchronously
   ahb_hsel            in    1      hclk    AHB-Lite select
   ahb_haddr           in    10     hclk    byte address
   ahb_htrans          in    2      hclk    transfer type
   ahb_hwrite          in    1      hclk    write
   ahb_hsize           in    3      hclk    transfer size
   ahb_hwdata          in    32     hclk    write data
   ahb_hready          in    1      hclk    bus ready
   ahb_hrdata          out   32     hclk    read data
   ahb_hreadyout       out   1      hclk    transfer done
   ahb_hresp           out   1      hclk    0 OKAY, 1 ERROR
   scan_en             in    1      both    scan shift enable
   scan_in             in    8      both    scan chain inputs
   scan_out            out   8      both    scan chain outputs
   =================== ===== ====== ======= =======================================

2.2 Valid/ready links
---------------------

A transfer happens on a rising edge of ``clk`` at which valid and ready are
both high. A sender holds valid and data until the transfer. The block never
lowers ``book_cls_valid`` or ``pub_res_valid`` before the transfer, and
never changes the data while valid is high.

``book_evt_ready`` is high only in the first cycle of a three-cycle round
(phase 0, section 5.1), so a book event transfers at most once every three
cycles. ``gw_start_ready`` can be high in any cycle.

2.3 Timebase
------------

``tbase_time`` counts ticks and is sampled on every ``clk`` edge. It is
expected to step forward by zero or more ticks between samples. Expiry ticks
use bits [15:0], and the walker follows all 32 bits (section 6.3). A sample
that is lower than the previous one, taken as a 32-bit number, is a backward
step and sets ``time_backward`` (section 6.4). The wrap from 0xFFFFFFFF to 0
still sets it, but the walker takes the wrap as a forward step of one tick
and goes on from tick 0xFFFF to 0x0000.

2.4 Scan
--------

In the ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and every
flip-flop lies on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``.
A chain holds flip-flops of one clock domain only. The scan flip-flop has
only an inverting output, so a chain inverts the data of some stages. In the
``func`` mode ``scan_en`` is 0.

3 Messages
==========

Every reserved field must be zero. A book event that breaks this, or has a
reserved kind, is refused and counted. A start that breaks this, or has a
zero size or a zero window, is refused with a result (section 3.4).

3.1 Book event (128 bits)
-------------------------

A book event tells the scheduler about one series of the book. Its fields are
as follows.

.. table:: Book event fields

   ========= ====== ==========================================================
   Bits      Field  Meaning
   ========= ====== ==========================================================
   [1:0]     kind   1 quote, 2 response; 0 and 3 are reserved
   [29:2]    series option series number
   [53:30]   price  quote: best bid; response: response price
   [77:54]   ask    quote: best ask; response: reserved
   [97:78]   size   response: response size (a response of size 0 is
                    accepted and changes nothing); quote: reserved
   [98]      side   response: 0 buy, 1 sell; quote: reserved
   [127:99]  --     reserved
   ========= ====== ==========================================================

3.2 Auction start (96 bits)
---------------------------

An auction start opens one auction for one order. Its fields are as follows.

.. table:: Auction start fields

   ========= ====== ==========================================================
   Bits      Field  Meaning
   ========= ====== ==========================================================
   [27:0]    series option series number
   [28]      side   side of the auctioned order: 0 buy, 1 sell
   [52:29]   limit  limit price of the auctioned order
   [72:53]   size   size of the auctioned order, nonzero
   [80:73]   window auction length in ticks, 1 to 255
   [95:81]   --     reserved
   ========= ====== ==========================================================

3.3 Close (64 bits)
-------------------

A close tells the book engine to allocate one auction. Its fields are as
follows.

.. table:: Close fields

   ========= ======== ========================================================
   Bits      Field    Meaning
   ========= ======== ========================================================
   [7:0]     tag      fence tag, one more than the previous close's (mod 256), 0 first after reset
   [17:8]    auction  auction number: bank in [17:16], row in [15:8]
   [19:18]   reason   0 quote crossed, 1 filled, 2 expired, 3 swept
   [20]      side     side of the auctioned order
   [48:21]   series   option series number
   [63:49]   --       zero
   ========= ======== ========================================================

3.4 Result (64 bits)
--------------------

A result tells the publisher what became of a start or of a close. Its fields
are as follows.

.. table:: Result fields

   ========= ======== ========================================================
   Bits      Field    Meaning
   ========= ======== ========================================================
   [1:0]     kind     0 admitted, 1 refused, 2 closed, 3 not used
   [4:2]     code     admitted: 0; refused: refusal reason (table below); closed: close reason of section 3.3
   [14:5]    auction  admitted and closed: auction number; refused: zero
   [42:15]   series   option series number
   [62:43]   size     admitted: size; closed: remaining size; refused: the start's size field
   [63]      side     side of the auctioned order
   ========= ======== ========================================================

A start is refused for the first of these reasons that applies, in this
order.

.. table:: Refusal reasons

   ===== =================================================================
   Code  Reason
   ===== =================================================================
   0     field error: a reserved field is not zero, the size is zero or the window is zero
   1     series full: the series already has four open auctions
   2     set full: the series has no index entry and both ways of its set are taken
   3     no row: no bank that no open auction of the series uses has a free row
   ===== =================================================================

4 Auctions
==========

4.1 Numbering and series
------------------------

An auction is numbered by its bank (0 to 3) and row (0 to 255). The open
auctions of one series always lie in different banks. The series index has
256 sets of two ways. A series maps to set

    set = series[7:0] ^ series[15:8] ^ series[23:16] ^ {4'b0, series[27:24]}

and is stored there with tag series[27:8], so that the set and tag give back
the series. A set holds two series at most, so at most 512 series have open
auctions at once.

4.2 Admission
-------------

A start that is not refused opens a new auction in a free row of a bank that
no open auction of its series uses. A closed auction whose row is not yet
free does not hold its bank. Among the permitted banks with a free row in
the view of the series at issue (section 6.5) the lowest-numbered is taken,
and within it the lowest-numbered free row. The new auction is the youngest
of its series. Its expiry tick is the start's window added to bits [15:0] of
the timebase sampled two edges after the end of the cycle in which the start
is issued (section 6.1), modulo 2^16. The result (kind 0, size = the start's
size) is queued when the start is admitted.

4.3 Early end by a quote
------------------------

A quote (kind 1) with best bid B and best ask A crosses an open buy auction
with limit L when A is not zero and A <= L, and an open sell auction when B
is not zero and B >= L. A price of zero means that side of the book is empty.
Every crossing auction ends, with reason 0.

4.4 Early end by a response
---------------------------

A response (kind 2) with side S, price P and size Q crosses an open auction
whose side is not S, when P <= L for a buy auction and P >= L for a sell
auction. Only the oldest crossing auction of the series takes it. Its
remaining size R becomes R - Q, or zero when Q >= R. An auction whose
remaining size reaches zero ends, with reason 1.

4.5 Sweep and close order
-------------------------

An auction that ends first closes every older open auction of its series.
Those close with reason 3, unless they end by their own condition in the
same evaluation. The closes of one evaluation leave in start order, oldest
first. A series' closes always leave in the order of the auctions' starts.
Closes of different series leave in the order of the operations that decided
them (section 6.1).

4.6 Expiry
----------

An auction expires when the wheel walker reaches its expiry tick (section
6.3). Its expiry closes it with reason 2 and every older open auction of its
series with reason 3. An auction that has already closed is never closed
again: an expiry that finds its auction closed does nothing.

4.7 Release
-----------

A closed auction's row becomes free again once its close has been
acknowledged by a fence (or retired by the host, section 7.4) and the wheel
engine has taken the auction off its wheel list. The engine takes these
unlinks in close order from a queue of 64, each in 2 to 5 cycles, and gives
every other turn to the walker, whose pass over a slot can take longer while
many auctions are due. The time from a close's fence or retire to its row
being free is therefore not bounded by a fixed figure. A series' index entry
is freed when its last open auction closes. The result of a close (kind 2)
carries the remaining size at the time of the close.

5 Timing and rates
==================

5.1 Rounds
----------

The core works in rounds of three cycles, phases 0, 1 and 2. The phase
counter starts at 0 in the first cycle after the core reset ends and runs
freely from then on. A book event transfers only at the end of a phase-0
cycle. Each round carries at most one book event and at most one side
operation: a start or an expiry.

5.2 Decision latency
--------------------

Counting the book event's transfer edge as edge 0, the first close that the
event causes transfers at edge 6 when the close link is idle: no close is
queued or waiting for its fence, no allocation is in flight, no close is held
back for the unlink queue (section 5.4), and ``book_cls_ready`` is high at
edge 6. Later closes of the same event follow their fences. The latency is
exactly 6 cycles under those conditions, within the requirement of seven. A
close held back counts as contention, as a busy close link does. The hold
can apply only after a run of closes. With no auction due, the wheel engine
completes a queued unlink within about 32 cycles, so a close waits at most
that long once the close queue is otherwise empty.

5.3 Rates
---------

The block sustains one book event every three cycles and one start every
eight cycles, with expiries in the remaining side slots, as long as the
close link and the publisher keep up. Events are accepted only while the
close queue has four entries that no earlier event or expiry has reserved.
Starts are taken while a result entry is free, and up to two taken starts
wait in the start input until they can reserve one.

A close queue entry is free when it holds no close and is not reserved.
``book_evt_ready`` is high in a phase-0 cycle only when four entries were
free in the phase-2 cycle before it. The expiry of a round is issued only
when four entries are free besides the four held for a high
``book_evt_ready``, whether or not an event is offered. A book event
therefore takes the last four free entries when they were free in the
phase-2 cycle, and an expiry takes them when they come back at the end of
that cycle, after ``book_evt_ready`` has been set low for the round.

5.4 Fences and flow control
---------------------------

Only one close is in flight at a time. After a close transfers, the next
close waits until ``book_fence_valid`` is seen with the tag of the close in
flight. A fence with no close in flight, or with another tag, is ignored and
counted. A fence must arrive fewer than 256 closes after its own close,
because the tag cannot tell it from a later close's. The book engine must
return each fence without waiting for any book event or start to be accepted, because the block stops accepting book
events while its close queue is short of room, and that room comes back only
as fences arrive.

The close queue has ``CLOSE_QUEUE_DEPTH`` entries (section 8). The close in
flight, which stays in the sequencer's output register, holds no close queue
entry. Each accepted book event and each issued expiry reserves four
entries, and returns those it does not use when its closes are queued. The
result queue has eight entries. A start reserves one result entry when it is
issued, and a close is sent only once it has reserved its result entry. A
full close queue therefore stalls the book link, and a full result queue
stops the close link and the start link.

Each closed auction is unlinked from the timer wheel through the wheel
engine's queue of 64 (section 4.7). The block counts the closes that it has
offered, each when ``book_cls_valid`` rises for it, less the unlinks
completed. It offers no further close while that count is
``64 - CLOSE_QUEUE_DEPTH`` or more, which is 16 at the depth of 48. The count
can be negative, because an unlink can complete before its close is offered.
Decided closes that are not yet offered hold close queue entries, so at most
64 unlinks wait and the unlink queue never holds the book link. When the
wheel engine falls behind the close link, closes wait in the close queue, the
close link runs at the engine's unlink rate, and the book link stalls only
when the close queue is full.

6 Ordering rules
================

6.1 Operations
--------------

Every accepted book event, start and expiry is an operation, and operations
take effect one at a time in a fixed order. A book event takes its place in
that order when it transfers. A start or an expiry takes its place when the
side lane issues it in a phase-0 cycle. An auction that the walker has found
due is not yet decided, and its expiry can still be cancelled (section 6.6).
Within a round the side operation of the round comes first and the book
event that transfers at the end of the same cycle second. Counting a start's
transfer edge as edge 0, the start is issued no earlier than in the cycle
that ends at edge 2. The earliest issue of an expiry is given in section
6.3. Each operation sees the effects of every operation before it.

6.2 Requests that meet on one resource
--------------------------------------

The outcomes where requests meet are as follows.

.. table:: Meeting requests

   ======================================== =================================================================
   Case                                     Outcome
   ======================================== =================================================================
   event and start of one series,           the start sees the event's closes if the event was accepted
   adjacent rounds                          before the start was issued, and the event sees the new auction
                                            otherwise. The start's bank comes from its view at issue, which
                                            can still hold auctions that the event closes (section 6.5)
   event and expiry of one series,          the earlier operation by section 6.1 acts first; the later one
   adjacent rounds                          sees its closes and sizes, and closes nothing twice
   two starts of one set, back to back      the first takes the free way; the second sees it and is refused
                                            with code 2 if no way is left
   a start that must be issued again        it keeps its place: younger starts wait until it is admitted or
                                            refused (section 6.5)
   early end and expiry of one auction      whichever operation comes first by section 6.1 closes it; the
                                            other finds it closed and closes nothing for it. An expiry takes
                                            its place when it issues, not when the walker finds it due, so an
                                            event that transfers while the expiry waits closes the auction,
                                            and the expiry is cancelled (section 6.6)
   book event and expiry that both need     the event when the entries were free in the phase-2 cycle before
   the last four free close queue entries   its phase-0 cycle; the expiry when they come back at the end of
                                            that phase-2 cycle (section 5.3)
   fence and close in one cycle             a fence is compared with the tag of the close already in flight;
                                            a close that transfers on the same edge is not yet in flight
   host write and counter update in one     the write clears the counter and the update then counts, so the
   cycle                                    counter reads 1
   host retire and a late fence             the first to reach the core acts; the retire is ignored unless its
                                            tag is still awaited and has timed out
   any transfer during a reset or the       refused: the link's ready stays low (section 9)
   256-cycle clear
   ======================================== =================================================================

6.3 Timer wheel
---------------

The wheel has 256 slots, one for each value of the expiry tick's bits [7:0].
The walker keeps its own 32-bit tick, which is loaded with the timebase when
the clear ends. The timebase is ahead of the walker when (timebase - tick)
modulo 2^32 lies in 1 to 2^31 - 1, that is, when the 32-bit difference read
as a signed number is positive. While the timebase is ahead, the walker
moves to the next slot and expires, one at a time, every auction listed there
whose expiry tick equals bits [15:0] of the walker's tick. An auction whose
expiry tick lies a lap or more ahead stays listed. An admitted auction that
is not yet listed holds the walker, so that an auction with a window of one
tick is never passed over. A forward step of the timebase of up to 2^31 - 1
ticks is walked slot by slot, so no auction is missed. The walker takes a
larger step as a backward step and holds (section 6.4).

An expiry is decided when it is issued (section 6.1). Counting the edge at
which the timebase that makes an auction due is sampled as edge 0, its
expiry is issued no earlier than in the cycle that ends at edge 5. A book
event that transfers at edge 4 or earlier therefore acts before the expiry.
An expiry is issued later when it waits for the walker, a side slot or close
queue room.

6.4 Timebase backward step
--------------------------

When the sampled timebase is lower than its previous sample, taken as 32-bit
numbers, the status bit ``time_backward`` is set. After a backward step other
than the wrap (section 2.3), the walker holds until the timebase is ahead of
its tick again in the sense of section 6.3. No auction expires early.

6.5 Starts issued again
-----------------------

A start chooses its bank from the view of its series known when it is
issued. That view can still hold auctions that an event accepted in the
round before closes, so the lowest permitted bank of the final view can be
passed over. If that view has no permitted bank with a free row, but its
final view (after every earlier operation) has one, the start is issued
again in the next free side slot, and no younger start is issued before it.
A start is never refused for a condition that its final view does not have.

6.6 Expiries waiting to issue
-----------------------------

An expiry that waits for a side slot or for close queue room is cancelled
when an earlier operation closes its auction, and the walker then looks at
the slot again. So an expiry never acts on a row that has been freed and
taken by a new auction.

7 Registers
===========

7.1 Access
----------

The registers are 32 bits wide at word addresses. Only word accesses
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are taken, and any other
transfer gets an ERROR response. A transfer to an address with no register
reads zero, ignores a write, and gets OKAY. ``ahb_htrans`` IDLE and BUSY get a
zero-wait OKAY. Each NONSEQ or SEQ transfer crosses to the core clock and
back, so its data phase takes several ``hclk`` cycles with
``ahb_hreadyout`` low.

7.2 Register map
----------------

The registers are listed below. Counters are 32 bits and wrap. Their access
code RO/WC means that a read leaves the register unchanged and a write of any
value clears it.

.. table:: Registers

   ======= ================= ====== ============ ============================================
   Offset  Name              Access Reset        Contents
   ======= ================= ====== ============ ============================================
   0x000   ID                RO     0x4155_0001  block identifier
   0x004   CONTROL           RW     0x0000_0400  [15:0] fence timeout in cycles, 0 disables it;
                                                 [31:16] read 0
   0x008   STATUS            RO/W1C 0            [0] fence_timeout, [1] time_backward (both
                                                 sticky, write 1 to clear); [2] clear_busy,
                                                 [3] fence_waiting, [4] timed_out (live);
                                                 [15:8] awaited tag, or the last close's tag
                                                 when none is in flight (0 after reset)
   0x00C   RETIRE            WO     --           [7:0] tag to retire (section 7.4); reads 0
   0x010   OPEN_AUCTIONS     RO     0            [10:0] auctions open
   0x014   WALKER_TICK       RO     0            [15:0] the walker's tick
   0x020   EVENTS_ACCEPTED   RO/WC  0            book events accepted and evaluated
   0x024   EVENTS_REFUSED    RO/WC  0            book events refused for fields or kind
   0x028   STARTS_ADMITTED   RO/WC  0            starts admitted
   0x02C   STARTS_REFUSED    RO/WC  0            starts refused, any code
   0x030   CLOSES_EARLY      RO/WC  0            closes sent with reason 0 or 1
   0x034   CLOSES_EXPIRED    RO/WC  0            closes sent with reason 2
   0x038   CLOSES_SWEPT      RO/WC  0            closes sent with reason 3
   0x03C   FENCES_IGNORED    RO/WC  0            fences with no close in flight or a wrong tag
   0x040   FENCE_TIMEOUTS    RO/WC  0            fence timeouts
   0x044   RETIRES_IGNORED   RO/WC  0            RETIRE writes that had no effect
   ======= ================= ====== ============ ============================================

7.3 Fence timeout
-----------------

While a close is in flight a counter counts cycles. When it reaches the
CONTROL timeout, ``fence_timeout`` is set and FENCE_TIMEOUTS counts once. A
fence sampled N or more edges after its close's transfer edge, N being the
CONTROL value, comes after the timeout. The count is compared with CONTROL
in every cycle, so a value at or below the cycles already counted times the
close out at once, and 0 stops the timeout. The close stays in flight, and
STATUS.timed_out stays 1 until it is acknowledged or retired. The host
should act on timed_out and the awaited tag, not on the sticky bit alone,
because a clear of the sticky bit can meet a later close's timeout.

7.4 Retire
----------

A write to RETIRE with tag T acts only when a close with tag T is in flight
and its fence has timed out. It then stands for the fence: the close's result
is queued and the next close may go. Otherwise the write is ignored and
RETIRES_IGNORED counts. A fence and a retire of the same close in one cycle
count as the fence, and the retire is ignored. The host retires only a fence
that it knows to be lost, and a RETIRE write must reach the block fewer than
256 closes after the close it names. After a retire the book engine must take
the next close as usual, even while it still allocates the retired one.

8 Parameters
============

The block has one parameter. Its value of 48 was set from the first
synthesis, within the accepted range, to bring the cell count nearest the
planned 48,000. The hardened block uses that value.

.. table:: Parameters

   =================== ======= ========= =====================================
   Name                Default Range     Meaning
   =================== ======= ========= =====================================
   CLOSE_QUEUE_DEPTH   48      20 to 48  close queue entries
   =================== ======= ========= =====================================

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is asynchronous and is synchronized to ``clk`` by two flip-flops.
The core acts on the synchronized reset, two to three cycles after ``rst_n``
falls. A transfer that a port takes in those cycles is discarded by the
reset. While the synchronized reset is active every core register takes its
reset value, ``book_evt_ready``, ``gw_start_ready``, ``book_cls_valid`` and
``pub_res_valid`` are low, and every auction, queued close and result is lost.
The registers and counters return to their reset values. A fence that
arrives while the synchronized reset is active is discarded and is not
counted in FENCES_IGNORED.

After the synchronized reset ends, the core clears both index ways and the
wheel in 256 cycles. During the clear ``book_evt_ready`` and
``gw_start_ready`` stay low and STATUS.clear_busy is 1. A book event can
transfer at the end of the first phase-0 cycle after the clear, and a start
in the first cycle after it.

An AHB transfer whose data phase meets a core reset ends with an ERROR
response and has no effect. A transfer that starts while the core is in
reset also ends with ERROR. The AHB side sees the end of the core reset
through its own two-flip-flop synchronizer, so a transfer whose address
phase ends at one of the first three ``hclk`` edges after the core reset
ends still ends with ERROR. In the ``func`` mode that is up to about 11 ns
after ``rst_n`` rises. Later transfers during the clear are served.

``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 8
``hclk`` cycles, whichever is longer at the clock frequencies in use (20 ns in
the ``func`` mode). This covers the two-flip-flop synchronizer, one cycle of reset on
every core register, and the time that the fabric side needs to see the core
reset through its own synchronizer and end a pending transfer.

9.2 Fabric reset
----------------

``ahb_hresetn`` resets only the AHB side. The core and its registers keep
running. It can be asserted at any time, asynchronously to ``hclk``, and is
released synchronously to ``hclk``, as AHB-Lite defines.

The assertion reaches the AHB side through a two-flip-flop synchronizer,
because a fall close to an ``hclk`` edge could otherwise start a crossing
whose address and data are stale. The AHB side acts on the reset at the third
rising edge of ``hclk`` after ``ahb_hresetn`` falls, or at the fourth when the
first synchronizer stage resolves late. Until then it goes on with the
transfer in progress, so a read or a write whose data phase meets the fall
can still cross to the core. Such a write takes the value on ``ahb_hwdata`` at
the edge at which it crosses, so the manager must keep the write data on
``ahb_hwdata`` until the fourth rising edge after the fall. ``ahb_htrans`` must
be IDLE from the fall on, as AHB-Lite requires of a manager in reset. A
request that has crossed completes in the core, so a write may take effect,
and its response is dropped. The core performs either the requested access or
none, never a repeat of the previous one.

From the fall on, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY. Once the
AHB side has acted, ``ahb_hrdata`` is 0 until the next read completes.

The release is timed as an ordinary input and acts at once, so a transfer
whose address phase is in the first ``hclk`` cycle after ``ahb_hresetn`` rises
is taken. If the crossing is still settling from an aborted transfer, that
transfer waits with ``ahb_hreadyout`` low.

The minimum lengths below follow from the synchronizer. ``ahb_hresetn`` must
still be low at the fourth rising edge after its fall, which a low time of
four ``hclk`` cycles always meets because the release comes just after an
edge. After a release, the synchronized copy must have risen before the next
fall, because only then does it keep the AHB side running while that fall
passes the synchronizer.

.. table:: Fabric reset lengths

   ========================== ============== ===================================================
   Length                     Minimum        Made up of
   ========================== ============== ===================================================
   low                        4 hclk cycles  two synchronizer stages, one edge for a first stage
                                             that resolves late, and the edge at which the AHB
                                             side acts
   high, before the next fall 2 hclk cycles  two synchronizer stages
   ========================== ============== ===================================================

9.3 Both resets
---------------

Both resets together act as each does alone. After both end, AHB transfers
are taken from the fourth ``hclk`` edge after the core reset ends (section
9.1), and events and starts after the clear.

10 Integration
==============

The block is placed on the chip with the book engine on its west side, the
gateway and publisher on its east side, and the fabric and the timebase on
its north side. The core clock, the core reset and the scan ports are on the
south side. Its
supply pins are on M9. Static drop is measured with feed points at the chip's
bump pitch on the M9 straps, which is an assumption of this block that the
chip must keep.
