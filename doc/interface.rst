======================
Linnet-RWB interface
======================

The readout-window buffer ``linnet_rwb`` takes eight hit lanes, triggers and register
accesses, and sends events on a 64-bit link. Its four hardened tiles ``rwb_tile`` meet
the top at the tile ports below. Bit formats of hits, data words and headers, and the
behaviour behind the ports, are in the Linnet-RWB specification (sections Formats,
Window life cycle and Resets).

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 28 10 11 14 37

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 128 MHz
   * - ``clk_hit``, ``clk_link``
     - in
     - 1
     -
     - lane and link clocks, 80 MHz
   * - ``clk_bx``
     - in
     - 1
     -
     - bunch clock, 40 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 10 MHz
   * - ``rst_core_n``, ``rst_hit_n``, ``rst_link_n``, ``rst_bx_n``, ``rst_cfg_n``
     - in
     - 1
     - async
     - resets, active low, asynchronous assert
   * - ``hit_valid``
     - in
     - 8
     - clk_hit
     - bit L marks a hit on lane L
   * - ``hit_data``
     - in
     - 256
     - clk_hit
     - lane L in [32L+31:32L]
   * - ``link_valid``
     - out
     - 1
     - clk_link
     - ``link_data`` holds a word
   * - ``link_first``
     - out
     - 1
     - clk_link
     - the word is a header
   * - ``link_data``
     - out
     - 64
     - clk_link
     - header or data word
   * - ``trg_accept``
     - in
     - 1
     - clk_bx
     - trigger accept for the crossing of this cycle
   * - ``trg_bcr``
     - in
     - 1
     - clk_bx
     - bunch counter reset pulse
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - access request (four-phase)
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - register index (not a byte address)
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - access acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - read data, changes only as ``cfg_ack`` rises
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 23
     -
     - [6:0] top chains, [7+4T+c] tile T chain c
   * - ``scan_out``
     - out
     - 23
     -
     - same order, tied 0 in the RTL and stitched in the flow

Tile ports
==========

Every ``win_``, ``rd_``, ``bin_``, ``cfg_`` and ``stat_`` signal is in ``clk_core``.
Inputs are registered inside the tile next to the pins and outputs come straight from
registers. The top registers them next to the tile as well.

.. list-table::
   :header-rows: 1
   :widths: 24 10 9 57

   * - port
     - direction
     - width
     - meaning
   * - ``clk_core``, ``clk_hit``
     - in
     - 1
     - clocks
   * - ``rst_core_n``, ``rst_hit_n``
     - in
     - 1
     - resets already synchronized in the top, not synchronized again
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains 0 to 2 on clk_core and 3 on clk_hit, ``scan_out`` tied 0 in the RTL
   * - ``tile_id``
     - in
     - 2
     - static tile index T
   * - ``hit_valid``
     - in
     - 2
     - clk_hit, bit 0 lane 2T and bit 1 lane 2T+1
   * - ``hit_data``
     - in
     - 64
     - clk_hit, lane 2T in [31:0] and lane 2T+1 in [63:32]
   * - ``bin_crossing``
     - in
     - 16
     - core crossing count t
   * - ``bin_restart``
     - in
     - 1
     - the top is restarting the ring, drop every hit
   * - ``bin_free_valid``
     - in
     - 1
     - free one bin in this cycle
   * - ``bin_free_index``
     - in
     - 8
     - the bin to free
   * - ``bin_free_turn``
     - in
     - 4
     - its new turn
   * - ``cfg_accept``
     - in
     - 4
     - ACCEPT, static while hits are accepted
   * - ``cfg_pileup``
     - in
     - 4
     - PILEUP
   * - ``win_claim_valid``
     - in
     - 1
     - claim of a window, one cycle
   * - ``win_claim_id``
     - in
     - 3
     - window context
   * - ``win_claim_first``
     - in
     - 12
     - first crossing bits [11:0], bin in [7:0] and turn in [11:8]
   * - ``win_claim_width``
     - in
     - 4
     - WIDTH (bins - 1)
   * - ``win_size_valid``
     - out
     - 1
     - size report, one per claim, in claim order
   * - ``win_size_id``
     - out
     - 3
     - its window
   * - ``win_size_hits``
     - out
     - 8
     - hits of this tile in the window (0 to 128), stale bins counted as 0
   * - ``win_size_flags``
     - out
     - 3
     - {stale, lost, overflow} ORed over the window's bins
   * - ``win_start_valid``
     - in
     - 1
     - the window may start reading
   * - ``win_start_id``
     - in
     - 3
     - its window
   * - ``rd_valid``
     - out
     - 1
     - one output data word
   * - ``rd_id``
     - out
     - 3
     - its window
   * - ``rd_data``
     - out
     - 64
     - output data word
   * - ``rd_credit``
     - in
     - 1
     - the top freed one word of this tile's input buffer (the tile starts with 8 credits)
   * - ``stat_sel``
     - in
     - 3
     - counter select
   * - ``stat_data``
     - out
     - 16
     - the selected counter, two cycles after ``stat_sel``

The words of one window from one tile arrive in that window's order, and the top counts
them. A tile sends a word only while it holds a credit.

Tile counters are 16 bits, saturating, and cleared by ``rst_core_n`` alone.

======== =====================================================================
stat_sel counter
======== =====================================================================
0        channel errors, tile lane 0
1        channel errors, tile lane 1
2        lane FIFO drops, both lanes (FIFO full, or entries in flight at a flush)
3        late hits (outside the accept range)
4        bin overflow drops
5        lost drops (turn mismatch, restart or write queue full)
6        hits stored
7        bins read (granted reads: a read delivered to several windows counts once, a
         refused read counts when it is granted, and empty or stale bins are not read)
======== =====================================================================

Link
====

The link sends one word per ``clk_link`` cycle while committed words are available,
with no backpressure. ``link_valid`` marks a word and ``link_first`` marks a header.
While ``link_valid`` is low, ``link_first`` and ``link_data`` carry no meaning.

An event is its header followed by the number of data words that the header gives.
Events leave in trigger order, and the event number in the header counts the events
since the last core reset (modulo 65,536). A lost trigger takes no event number. Cycles
with ``link_valid`` low can occur between the words of one event, so a receiver must
count words by ``link_valid``. After a link or core reset the first word sent is always a
header.

A core reset cuts the event that is being sent. The link learns of the reset through the
crossing's flush, so it stops sending within 8 ``clk_link`` cycles after ``rst_core_n``
falls, and the words sent until then belong to an event that ends early. The receiver
finds it because the next header arrives before the word count of the cut event is
reached, and it discards that event.

Registers
=========

All registers live in ``clk_core``. ``cfg_addr`` is the register index. Unused bits
read 0 and ignore writes. Indices not listed read 0 and ignore writes, and a write to a
read-only register is ignored, neither of which sets STATUS[1].

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - index
     - name
     - access
     - reset
     - bits
   * - 0
     - ID
     - RO
     - 0x4C4E5257
     - [31:0] block identifier
   * - 1
     - CONTROL
     - RW
     - 0
     - [0] trigger enable, [1] arm the ``trg_bcr`` load (writing 1 arms, writing 0
       has no effect, reads 1 while armed)
   * - 2
     - OFFSET
     - RW*
     - 64
     - [7:0] trigger latency in crossings
   * - 3
     - WIDTH
     - RW*
     - 7
     - [3:0] window width in bins, minus one
   * - 4
     - ACCEPT
     - RW*
     - 4
     - [3:0] crossings a bin accepts hits after its own
   * - 5
     - PILEUP
     - RW*
     - 2
     - [3:0] pileup distance in crossings
   * - 6
     - BCR_PRESET
     - RW
     - 0
     - [15:0] value loaded by an armed ``trg_bcr``
   * - 7
     - STATUS
     - RO, W1C
     - 0
     - [0] busy (RO), [1] write refused (sticky, write 1 to clear), [2] restart in
       progress (RO)
   * - 8
     - TRIGGERS
     - RO
     - 0
     - accepts read by the core
   * - 9
     - TRIGGERS_LOST
     - RO
     - 0
     - triggers lost, queue full or dropped by a restart
   * - 10
     - EVENTS
     - RO
     - 0
     - events committed
   * - 11
     - BCR_PULSES
     - RO
     - 0
     - ``trg_bcr`` pulses seen
   * - 12
     - LINK_DROPPED
     - RO
     - 0
     - committed words dropped by a link reset
   * - 13
     - CROSSING
     - RO
     - 0
     - [15:0] core crossing count t
   * - 16+8T+k
     - TILE T COUNTER k
     - RO
     - 0
     - [15:0] tile counter k of tile T (T = 0 to 3, k = ``stat_sel``)

Counters at indices 8 to 12 are 32 bits, wrap, and are cleared by ``rst_core_n``. Apart
from triggers in flight, TRIGGERS equals EVENTS plus TRIGGERS_LOST.

STATUS[0] is high while triggers are pending or a window is in flight. It is also high
from the setting of CONTROL[0] until the core has read a trigger FIFO entry with
``enabled`` low after CONTROL[0] was cleared.

The load set by CONTROL[1] happens on the first ``trg_bcr`` that finds triggers disabled
in ``clk_bx``. It uses the BCR_PRESET value held when the arm was written. CONTROL[1]
reads 1 until the core has read the entry that carries the loaded count. A ``clk_bx``
reset does not clear the arm.

Refusal rule
------------

A write to a register marked RW* is applied only when CONTROL[0] is 0, STATUS[0] is 0,
and the values that would result satisfy

  WIDTH + 1 + ACCEPT <= OFFSET <= 255 - 6 (WIDTH + 1) - MARGIN, with MARGIN = 15.

Otherwise it changes nothing and sets STATUS[1]. The rule is judged with the written
field (for example OFFSET[7:0]) and the current values of the other registers. A refused
write still completes at the port. With the reset values (OFFSET 64, WIDTH 7, ACCEPT 4)
the rule holds, since 12 <= 64 <= 192. The upper bound is derived in the Linnet-RWB
specification (section Offset bounds).

Register port protocol
======================

The port is a four-phase handshake sampled on the rising edge of ``clk_cfg``.

#. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable,
   and holds them stable until ``cfg_ack`` rises.
#. The block performs the access in ``clk_core`` and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the register's value from that edge on.
#. The host drops ``cfg_req``.
#. The block drops ``cfg_ack``. The host raises the next ``cfg_req`` only after
   ``cfg_ack`` is low.

The front end passes each access to ``clk_core`` by a request level and returns it by an
acknowledge level. A read returns the register value of the core cycle in which the
access is performed. No access is performed while ``clk_core`` is in reset. With
``clk_core`` out of reset, ``cfg_ack`` rises at most 6 ``clk_cfg`` cycles after the edge
that first samples ``cfg_req`` high (derived in the Linnet-RWB specification, section
Registers).

``cfg_rdata`` changes only at the ``clk_cfg`` edge at which ``cfg_ack`` rises, and
``rst_cfg_n`` clears it to 0. It therefore holds the data of the last access while
``cfg_ack`` is high, after ``cfg_ack`` falls and through the next access until that
access's ``cfg_ack`` rises, and a core reset leaves it as it was. The host may sample it
in any cycle from the rise of ``cfg_ack`` until it raises the next ``cfg_req``. After a
write it carries no meaning, although it follows the same rule.

Timing at the pins
==================

Targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also met at the
fast corner. Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Inputs are
driven by ``sg13g2_buf_4`` and outputs load 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - interface
     - ports
     - clock
     - budget (func)
   * - hit lanes
     - ``hit_valid``, ``hit_data``
     - clk_hit
     - valid 2.0 to 5.0 ns after the clock edge at the pin
   * - link word
     - ``link_valid``, ``link_first``, ``link_data``
     - clk_link
     - output delay 5.6 ns (0 ns minimum), against the clock at the pin
   * - trigger
     - ``trg_accept``, ``trg_bcr``
     - clk_bx
     - input delay 11 ns (0 ns minimum)
   * - register port
     - ``cfg_*`` inputs and outputs
     - clk_cfg
     - input and output delay 50 ns each way (0 ns minimum)
   * - every port
     - all, in ``shift``
     - 50 ns
     - input and output delay 20 ns

The trigger and register budgets are counted from the clock at its capturing registers.
The lane and link budgets are counted from the clock at the pin, so the latency of
``clk_hit`` and ``clk_link`` to their port registers is part of the budget. The lanes are
first registered inside their tile and reach the tile pins at most 1.0 ns after the top
pins. Each ``clk_core`` tile port has a register on both sides of the tile edge, and the
top and the tile each take half of the period.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - hit and free on one bin in one cycle
     - The free is applied first, and the hit is judged against the freed bin (its new
       turn, count 0).
   * - claim and release on overlapping ranges in one cycle
     - Both apply. A bin in both ranges keeps its reference count, and the reclaimer
       sees the result of both in the next cycle.
   * - claim and free of one bin
     - Cannot occur, because a trigger in the window calculator blocks the free of every
       bin of its range.
   * - counter increment and its read in one cycle
     - The read returns the value before that increment, and the increment is kept. A
       tile counter is sampled two core cycles after ``stat_sel`` changes. The bench
       compares a counter exactly only when traffic has stopped, and otherwise accepts
       any value between the counts before and after the access.
   * - two lanes of one tile on one bin in one cycle
     - Tile lane 0's hit takes slot ``count`` and lane 1's takes ``count`` + 1. If only
       one slot is left, lane 0's is stored and lane 1's overflows. Across cycles the
       two lanes reach the core in an order set by the clock phase, so within a bin the
       order of hits of different lanes is free, while hits of one lane keep their lane
       order. Pileup depends only on one channel, hence one lane, and is not affected.
   * - register write during traffic
     - CONTROL, BCR_PRESET and the STATUS clear apply at once. A write to OFFSET, WIDTH,
       ACCEPT or PILEUP is refused while CONTROL[0] or STATUS[0] is set. A change of the
       enable takes effect at the first trigger FIFO entry whose ``enabled`` bit shows
       it, a few ``clk_bx`` cycles after the write.
   * - register access during a core reset
     - The access waits and is performed within 3 core cycles after the core's
       synchronized reset is released, on the reset values, and ``cfg_ack`` rises
       within 6 ``clk_cfg`` cycles after ``rst_core_n`` rises. An access that the core
       had finished before the reset completes with that answer, even while the core is
       in reset, and the reset undoes its write. One not yet finished is performed after
       the release, so a read returns the value after the reset and a write holds.
   * - register access during ``rst_cfg_n``
     - The access is abandoned and ``cfg_ack`` stays low. The core performs either
       nothing or the access that the host drove. If the host still holds
       ``cfg_req`` after the reset, the access is started again, so a write can be
       performed twice. The port takes no request until the core's acknowledge from
       before the reset has fallen. Because ``clk_core`` runs, that acknowledge falls
       at most 3 ``clk_core`` and 2 ``clk_cfg`` cycles after the reset clears the
       request, so it is low before a reset of the minimum length ends, and
       ``cfg_rdata`` reads 0 until the next ``cfg_ack`` rises. For the same reason the
       front end may load ``cfg_rdata`` in every cycle in which the returned acknowledge
       is high and not only as it rises, because the core holds its read data until
       that acknowledge falls.
   * - ``trg_bcr`` while armed and with triggers disabled
     - ``bx_count`` is loaded with the preset, the arm clears, and the pulse is counted.
   * - ``trg_bcr`` while armed and with triggers enabled
     - The pulse is counted and otherwise ignored, and the arm stays set. The first
       pulse after triggers are disabled performs the load.
   * - ``trg_bcr`` just after a core reset that found the arm set
     - The reset clears the arm, but a ``trg_bcr`` sampled at one of the first two
       ``clk_bx`` edges after ``rst_core_n`` falls (three when the arm's synchronizer
       resolves late) may still perform the load.
   * - ``trg_bcr`` and ``trg_accept`` in one cycle
     - The accept is taken at the count of that cycle, and the pulse is counted. A load
       cannot coincide with an accept, since a load needs triggers disabled.
   * - trigger when the pending queue is full
     - The trigger is lost, counted in TRIGGERS and TRIGGERS_LOST, and sets the
       lost-trigger flag of the next window claimed.
   * - trigger during a restart
     - It waits in the pending queue, or is lost if the queue is full.
   * - hit during a restart
     - Dropped, counted as lost (tile counter 5), and sets lost and lost_next of its
       bin.
   * - read of a bin with a write to it still queued
     - The bank refuses the read and the reader retries later, so a read cannot miss
       a stored hit.
   * - bank reads and writes in one cycle
     - The read goes first, unless the write queue is at its threshold. Then reads are
       refused until the writes drain. A hit that still finds the queue full is dropped,
       counted as lost, and sets the lost flag of its bin.
   * - one bin read for several windows
     - The read is delivered to every started window whose next bin it is and whose
       read-ahead has room. Any other window reads the bin again later and gets the
       same hits.
   * - words of several windows ready at the merge
     - The oldest window's head word is written first.
   * - link reset in mid-event
     - The link stops at once. Every committed word not yet sent is dropped and counted
       in LINK_DROPPED, and so is every event that commits while the link is in reset.
       Events not yet committed are kept. The first word after the reset is a header.
       Each dropped word is counted once, also when a second link reset or a core reset
       comes before the link has resumed.
   * - core reset in mid-event
     - The link sends nothing while the core is in reset. Every word in the event buffer
       and every lane and trigger entry in flight is dropped without a count. After the
       restart, event numbers start again at 0, and the first word sent is a header.
   * - trigger or link traffic during a core reset that cuts a flush short
     - A trigger that reaches the trigger FIFO while the core's synchronized reset is
       asserted is dropped without a count, also when the reset falls into the low time
       of the FIFO's flush, and is never passed on after the reset. LINK_DROPPED
       counts from 0 after the reset and takes only the words of events committed after
       the release.
