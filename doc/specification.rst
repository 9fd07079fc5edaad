==========================
Linnet-RWB specification
==========================

Linnet-RWB is the readout-window buffer of the timing-layer hit concentrator. It takes
hits from eight 32-bit lanes, sorts them by bunch crossing into a ring of 256 bins, and
on each trigger accept builds an event from a window of bins and sends it to the link
one 64-bit word per link cycle. It is built in IHP SG13G2 as four identical hardened
tiles (``rwb_tile``, instances ``u_tile0`` to ``u_tile3``) under a shared top
(``linnet_rwb``), with ``clk_core`` at 128 MHz (7.8125 ns).

Each tile owns two lanes (lanes 2T and 2T+1, channels 64T to 64T+63). Its bin writer
stores up to eight hits per bin in four 256x64 single-port SRAMs, two hits per word. The
top turns each trigger accept into a window of 1 to 16 bins, claims those bins in each
tile, lets the tiles read them, merges the tiles' words into an event buffer of two
512x32 two-port SRAMs, and drains that buffer to the link. A bin claimed by overlapping
windows is read once and delivered to each of them.

The ports, the register map and the outcome of colliding requests are given in the
Linnet-RWB interface document.

Parameters
==========

The package ``rwb_pkg`` holds the shared constants. A tile is instantiated with no
parameter override and learns its index from ``tile_id``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - name
     - value
     - meaning
   * - ``WINDOWS``
     - 3
     - windows in flight (accepted 3 to 7, see `Windows in flight`_)
   * - ``WIN_BITS``
     - 3
     - width of a window context id
   * - ``COUNT_BITS``
     - 16
     - width of the core crossing count
   * - ``TURN_BITS``
     - 4
     - turn kept per bin, crossing bits [11:8] (see `Turn width`_)
   * - ``AHEAD``
     - 3
     - crossings a hit may lead the core count
   * - ``MARGIN``
     - 15
     - offset upper bound is 255 - 6 x width - ``MARGIN`` (see `Offset bounds`_)
   * - ``RD_CREDITS``
     - 8
     - words of the top's input buffer per tile (see `Read-ahead and credits`_)
   * - ``TILE_CHAINS``
     - 4
     - scan chains per tile
   * - ``TOP_CHAINS``
     - 7
     - scan chains of the top's own logic
   * - ``SCAN_CHAINS``
     - 23
     - scan chains at the top pins

In this note W is the window width in bins, so W = WIDTH + 1, where WIDTH is the
register value (0 to 15).

Formats
=======

Lane hit
--------

A lane hit is 32 bits. Lane L carries channels 32L to 32L+31, so a hit on lane L is
valid only when channel[7:5] equals L. Any other hit is dropped and counted as a channel
error of its lane.

======== ==========================
bits     field
======== ==========================
[31:24]  channel
[23:16]  bunch crossing, mod 256
[15:6]   arrival time
[5:0]    time over threshold (ToT)
======== ==========================

Stored hit
----------

A stored hit is the lane word as received. Bank k at address b holds bin b, with slot 2k
in bits [31:0] and slot 2k+1 in bits [63:32]. Each hit is written with the bit mask of
its half, so a write never disturbs the other slot of the word.

Output hit and data word
------------------------

======== ===================================================================
bits     field
======== ===================================================================
[31]     valid
[30]     pileup
[29:28]  0
[27:24]  crossing offset in the window (bin index - first bin, mod 256)
[23:16]  channel
[15:6]   arrival time
[5:0]    ToT
======== ===================================================================

A data word is 64 bits and holds two output hits, the first in [31:0] and the second in
[63:32]. A half-empty word has [63:32] = 0, so its second valid bit is 0.

A hit is flagged as pileup when its channel already had a hit in the same window at
most PILEUP crossings earlier (offset difference 0 to PILEUP). Note that a second hit on
one channel in the same bin always has pileup set, even with PILEUP = 0. The check runs
per window, so a bin shared by two windows can give a hit pileup in one event and not in
the other.

Event and header
----------------

An event is one header word followed by its data words. The data words hold tile 0's
part, then the parts of tiles 1, 2 and 3. Each part is in bin order (first to last) and
each bin in slot order (0 to n-1). A part with an odd hit count ends on a half-empty
word and a part with no hits has no word. Hits are packed across bin boundaries, so
one word can hold the last hit of one bin and the first of the next. A tile part of h
hits therefore takes ceil(h/2) words, and an event holds 0 to 256 data words.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - [63:48]
     - event number, 0 after a core reset, one more for each event
   * - [47:36]
     - trigger crossing, bits [11:0] of the core crossing count of the accept
   * - [35:27]
     - data words that follow (0 to 256)
   * - [26:17]
     - hit count (0 to 512)
   * - [16]
     - overflow: a bin of the window dropped a hit beyond its eighth
   * - [15]
     - lost trigger: at least one trigger was lost since the previous event
   * - [14]
     - bin lost: a bin of the window lost a hit (not freed in time, restart, or a full
       write queue), or was freed late into the window's turn while it held a loss of
       another turn (see `Crossing count, turns and acceptance`_)
   * - [13]
     - stale: a bin of the window held another turn and was counted as empty
   * - [12:0]
     - build time in core cycles, first event-buffer write to header write inclusive,
       saturating at 8191

The header is written after the last data word of its event. An event with no data
words has a build time of 1. The lost-trigger flag goes to the first window claimed
after the loss.

Crossing count, turns and acceptance
====================================

The ``clk_bx`` domain (``rwb_trigger_rx``) keeps a 16-bit crossing count ``bx_count``
that advances by one every ``clk_bx`` cycle. The pins sampled at the fourth ``clk_bx``
edge after ``rst_bx_n`` rises carry crossing 0 (the fifth when the reset synchronizer
resolves late), and each later edge one more. Each ``clk_bx`` cycle writes one entry into
an 8-deep Gray-pointer FIFO to ``clk_core``:

- ``count[15:0]``, the crossing count of that cycle,
- ``accept``, ``trg_accept`` sampled while triggers are enabled (the enable
  synchronized into ``clk_bx``),
- ``bcr``, ``trg_bcr`` sampled high in that cycle. Each such cycle counts once in
  BCR_PULSES, and an armed load takes the first,
- ``load``, set on the first entry after a count load or a ``clk_bx`` reset,
- ``enabled``, the synchronized enable.

The core reads one entry per cycle when one is available, and the core crossing count t
is the count of the last entry read. The core therefore cannot run ahead of a trigger,
and a trigger is seen together with the crossing it arrived in.

``trg_bcr`` loads ``bx_count`` with BCR_PRESET only when the arm bit (CONTROL[1]) is set
and triggers are disabled, and the load clears the arm. Each pulse is counted in
BCR_PULSES and is otherwise ignored, so the ring arithmetic never jumps while triggers
run. The entry of the pulse cycle carries the old count, and the next entry carries the
preset with ``load`` set. The load uses the BCR_PRESET value held when the arm was
written, because ``clk_bx`` copies the preset only then.

The bin of crossing X is X[7:0] and its turn is X[11:8]. A hit with crossing field c,
judged by its tile at core count t, has the signed 8-bit distance d = c - t[7:0]. It is
accepted only when -ACCEPT <= d <= ``AHEAD``. Its full crossing is then X = t + d, with
bin X[7:0] and turn X[11:8]. Outside that range it is dropped and counted as late, except
while ``bin_restart`` is high, when every hit is dropped, counted as lost, and sets lost
and lost_next of bin c[7:0]. Setting lost as well
flags the event of a bin that the restart had already freed into the hit's own turn.

A hit sampled at a ``clk_hit`` edge is judged at a count t one to three crossings below
the crossing that a ``trg_accept`` sampled at the last ``clk_bx`` edge before it would
carry, and each hold of its lane can make t one crossing higher.

Each tile keeps for each bin a count (0 to 8), an overflow flag, a lost flag, a
lost_next flag and a 4-bit turn. An accepted hit is judged against its bin as follows.

- Same turn and count below 8: stored in slot ``count``, and the count goes up by one.
- Same turn and count 8: dropped, counted as bin overflow, and overflow is set.
- Other turn: dropped, counted as lost, and lost_next is set.
- Same turn but the bank's write queue is full: dropped, counted as lost, and lost is
  set. The count does not move, so no slot is left unwritten.

A bin can be freed more than one turn after it is due, and by more than one turn at once
(see `Turn width`_), so lost_next can hold losses of several later turns. Freeing bin b
with new turn n at core count t sets count = 0, overflow = 0 and turn = n. Let h be the
turn of the last crossing X with X[7:0] = b and X <= t + ``AHEAD``, the latest turn whose
hits can have reached the bin. The free sets lost = lost_next if n <= h and 0 otherwise,
and keeps lost_next only if n < h. The turns are compared as h - n + 2 in 4 bits, since n
leads h by at most one turn and trails it by at most ten. A loss is therefore reported by
the events of its own turn, and a free in time (n = h + 1) reports nothing. While
lost_next holds a loss, every late free (n <= h) sets lost, so each turn that the bin is
freed into up to h is flagged, whether or not it lost a hit. When a hit and a free meet
on one bin in one cycle, the free is applied first and the hit is judged against the
freed bin, so a loss recorded by that hit survives the free.

Window life cycle
=================

1. **Queue.** An entry with ``accept`` set puts its crossing into the pending queue
   (``WINDOWS`` + 2 deep). A trigger that finds the queue full is lost, counted in
   TRIGGERS_LOST, and sets the lost-trigger flag of the next event.
2. **Claim.** A context is taken in trigger order when one is free. The window
   calculator gives the first crossing F = t - OFFSET and the last L = F + W - 1 (16-bit).
   The claim adds one to the reference count of each bin of the range in one cycle and
   is broadcast to the tiles with F[11:0] and WIDTH.
3. **Size.** Each tile sums its bin counts over the range and returns one size report
   per claim, in claim order. A bin whose turn differs from the turn of its crossing in
   the window counts 0 and sets the stale flag. Lost and overflow flags are ORed over the
   range. The counts are final, because all bins of the range stopped taking hits
   before the claim (see `Offset bounds`_).
4. **Allocate.** When all four reports are in, the window gets a region of 1 + words in
   the event buffer, in claim order, once there is room. Here words is the sum over the
   tiles of ceil(hits/2).
5. **Start.** The window may start reading (``win_start`` to all tiles) once it is
   allocated and L + OFFSET <= t. By then all triggers that can overlap it have arrived.
6. **Read and deliver.** A tile reads a bin in all four banks in one cycle and delivers
   it to every started window whose next bin it is and whose read-ahead has room. A
   window that missed a shared read (claimed late, or read-ahead full) reads that bin
   again later. Each window applies its pileup check and packs its hits into words.
   A bin is not read while a write to it is still queued in its bank.
7. **Merge.** The merge writes one word per core cycle into the event buffer, taking the
   oldest window first among the head words of the four tile input buffers. A word goes
   to region base + 1 + words of the lower tiles + its index in its tile part, so the
   tiles' parts can be written side by side.
8. **Header.** When all data words of the window are written, its header is written at
   the region base.
9. **Release.** In the same step all bins of the window are released in one cycle
   (reference count minus one over the range) and the context is freed.
10. **Commit.** Events are committed in claim order. The committed pointer seen by
    ``clk_link`` steps one word per core cycle toward the commit point (the end of the
    last committed event).
11. **Free.** The reclaimer frees the bin of crossing X once X + OFFSET < t, once
    X + OFFSET is below the crossing of every trigger in the pending queue and the window
    calculator, and once its reference count is zero. The new turn is (X + 256)[11:8].
    A bin held by a window is freed when its last window releases it. Each bin is freed
    at most once per turn, one bin per cycle, oldest first. All crossing comparisons are
    16-bit differences taken as signed numbers.
12. **Restart.** After a core reset, on the first FIFO entry after it, and on any entry
    with ``load`` set, the top drops the pending queue (each dropped trigger counted as
    lost), lets the windows in flight finish (they may start reading at once), and then
    frees all 256 bins. When it ends, bin b holds the turn of the crossing X_b in
    [t + ``AHEAD`` - 255, t + ``AHEAD``] with X_b[7:0] = b, for the count t of that
    cycle. Since t advances while the bins are freed, the top frees them in crossing
    order with a pointer P that starts at t + ``AHEAD`` - 255 and advances by one bin
    per cycle (freeing bin P[7:0] with turn P[11:8]), and it ends once P passes
    t + ``AHEAD``. P gains on the count by 2.2 crossings per 3.2 cycles, so the freeing
    takes about 370 core cycles (116 crossings), and some bins are freed twice with
    consecutive turns. ``bin_restart`` is high for the whole restart, and the tiles
    drop every hit meanwhile. New accepts wait in the pending queue.

The top never claims a context before the previous window of that context has received
all words from all tiles. The tile clears its state for window w on the claim of w.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 54

   * - level
     - unit
     - clock
     - job
   * - tile
     - ``rwb_lane_rx`` (x2)
     - clk_hit to clk_core
     - lane capture, channel check, Gray-pointer FIFO to the core, channel-error flag
       carried with the entry
   * - tile
     - ``rwb_bin_writer``
     - clk_core
     - acceptance, slot allocation, bin count, flags and turn, bank write queues, drop
       counters, tile counters
   * - tile
     - ``rwb_bank`` (x4)
     - clk_core
     - SRAM wrapper and bank pipeline, reads first, write queue with a threshold
   * - tile
     - ``rwb_bin_reader``
     - clk_core
     - sizing, read scheduling, delivery to windows, pileup, packing, read-ahead, word
       stream with credits
   * - tile
     - ``rwb_tile``
     - both
     - port registers, tile entry clock gate, wiring
   * - top
     - ``rwb_trigger_rx``
     - clk_bx
     - crossing count, ``trg_bcr`` load and count, one FIFO entry per crossing
   * - top
     - ``rwb_window_ctrl``
     - clk_core
     - pending queue, window calculator, contexts, sizing, allocation, start, release,
       restart
   * - top
     - ``rwb_overlap_tracker``
     - clk_core
     - 256 reference counts, claim and release of a range in one cycle
   * - top
     - ``rwb_reclaimer``
     - clk_core
     - bin freeing, one bin per cycle
   * - top
     - ``rwb_merge``
     - clk_core
     - tile input buffers and credits, arbitration, event-buffer writes, headers, commit
   * - top
     - ``rwb_event_buffer``
     - clk_core to clk_link
     - two 512x32 two-port SRAMs as one 512x64 ring, Gray pointers, flush
   * - top
     - ``rwb_link_tx``
     - clk_link
     - reads committed words and drives the link word
   * - top
     - ``rwb_regs``
     - clk_cfg and clk_core
     - register port, configuration, status and counters, tile counter reads
   * - shared
     - ``rwb_clock_gate``, ``rwb_sync``, ``rwb_reset_sync``, ``rwb_sram_sp256x64``,
       ``rwb_sram_2p512x32``
     - any
     - wrappers of the gate cell, the synchronizers and the SRAM macros

The bank takes reads ahead of writes unless its write queue is at its threshold. At the
threshold it refuses reads so that the writes drain, and ``rd_grant`` is also low while
a write to ``rd_addr`` is queued. The reader requests all four banks in one cycle and
proceeds only when all four grant.

Two properties of the bank and the bin writer are proved with SBY (``make test-formal``,
smtbmc with z3, k-induction, so both hold from every reachable state):

- The writer puts a hit into its bank's queue two to four cycles after a cycle in which
  the hit's bin was open, that is, without ``restart`` and with the bin within -ACCEPT to
  ``AHEAD`` of the crossing input. It writes only in the cycle after its bank had room.
  The inputs are left free (depth 6).
- A bank never holds a write to a bin when that bin's read is requested, provided that
  the bin's last write is at least 17 cycles back and no more than 6 reads in a row are
  granted (depth 18). The other three banks' readiness is left free.

The 17 cycles follow from the writer's bound and a read that comes at least 20 cycles
after its bin was last open. A bin is closed one crossing before its claim leaves the
tracker, and the earliest start follows 18 cycles later (see `Offset bounds`_). This
figure comes from the stage counts and is not part of the proof.

The limit on read runs is needed. Without it the proof finds a write that a run of 16
granted reads holds in the queue until its bin is read, 17 cycles after the write. The
reader can request a read in every cycle while the bins it reads hold at most two hits
each, so longer runs are possible. It is therefore the refusal of a read while a write to
its bin is queued that keeps every counted hit in its read, and the proof does not make
that refusal redundant.

Clocks and crossings
====================

All five clocks are mutually asynchronous and run continuously.

=========== ========== ================================== =============================
clock       frequency  source                             domain
=========== ========== ================================== =============================
clk_core    128 MHz    chip clock generator, mid-south    bins, windows, merge, registers
clk_hit     80 MHz     link block receivers               lane capture, FIFO write side
clk_link    80 MHz     link block serializer              link word, event-buffer read
clk_bx      40 MHz     bunch clock                        crossing count, triggers
clk_cfg     10 MHz     register host                      register port front end
=========== ========== ================================== =============================

Every crossing goes through ``rwb_sync`` or a Gray-pointer FIFO. A crossing Gray pointer
moves by at most one per cycle of its own clock, and an RTL assertion checks this except
during a flush. Each synchronizer chain is pure, with no logic between its stages.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - crossing
     - clocks
     - method
   * - lane FIFO (x8, in the tiles)
     - clk_hit to clk_core
     - Gray-pointer FIFO with flush handshake
   * - trigger FIFO
     - clk_bx to clk_core
     - 8-deep Gray-pointer FIFO with flush handshake
   * - event buffer
     - clk_core to clk_link
     - committed pointer and link read pointer in Gray code, flush handshake
   * - register access
     - clk_cfg to clk_core and back
     - level handshake, address and data held stable by the sender's level
   * - trigger enable, arm, preset
     - clk_core to clk_bx
     - ``rwb_sync`` on the levels, with the preset held stable while armed
   * - resets
     - pin to each domain
     - ``rwb_reset_sync`` once per domain in the top

The link read pointer that crosses to ``clk_core`` counts words sent on the link, not
words fetched from the SRAM, so the count of dropped words is exact.

Resets
======

Each reset pin is synchronized once per domain in the top by ``rwb_reset_sync``
(asynchronous assert, release after two edges of the domain clock). The synchronized
``rst_core_n`` and ``rst_hit_n`` reach the tiles on their ports of the same name and are
not synchronized again. In ``test_mode`` each synchronized reset follows its pin.

The synchronized core reset is released through two more ``clk_core`` stages on every
path, so that no release path has to cross the die and a reset tree in one cycle. Each
tile takes one stage in the top, placed beside its pins, and one inside the tile behind
its ``rst_core_n`` port. The band takes two stages in the top. All ``clk_core`` registers
therefore leave reset in the same cycle, four core edges after the pin rises. The stages
assert asynchronously with the synchronizer and are bypassed in ``test_mode``.

FIFO pointers and the handshake flops are plain flops whose next state depends on the
synchronized reset level, so an asynchronous assert cannot move a pointer.

Flush handshake
---------------

Each FIFO crossing (lane FIFOs, trigger FIFO, event buffer) has a four-phase flush
between its core side M and its other side S. The request ``req_s`` runs from S to M and
the flush ``flush_m`` from M to S, each through ``rwb_sync``.

#. S raises ``req_s`` while its reset is asserted, or when it sees ``flush_m`` rise
   while it runs. S stops at once on its own reset or on ``flush_m``.
#. M raises ``flush_m`` while its reset is asserted or when it sees ``req_s``. While
   ``flush_m`` is high, M neither reads nor writes the crossing.
#. Once M has seen ``req_s`` high, S has stopped and its pointer has settled, and M makes
   the pointers equal. For the lane and trigger FIFOs the reader takes the writer's
   pointer, and the entries in flight are dropped. For the event buffer see below.
#. S drops ``req_s`` once it has seen ``flush_m`` and its own reset has ended. It holds
   ``req_s`` for at least two of its own cycles.
#. M drops ``flush_m`` once its own reset has ended and it has seen ``req_s`` rise and
   fall. After it falls, ``flush_m`` stays low for at least 12 core cycles, so that the
   slowest S (clk_bx, 3 cycles of 25 ns) always sees the fall. Only a reset of M cuts
   this low time short (item 8).
#. S runs again when it sees ``flush_m`` low. S raises ``req_s`` only from running, so
   an interrupted cycle always completes before the next one starts. The one exception
   is a reset of S while it waits for ``flush_m`` to fall: S then raises ``req_s`` again
   at once, because from a power-up state ``flush_m`` may stay high until M sees a
   request.
#. Each side holds its own signal high in the state that raised it, and counts the low
   time of ``flush_m`` to at least its last value, so that the exchange completes from
   any power-up state of the handshake flops.
#. A reset of M takes M to its flush from any state. A reset that cuts the low time of
   ``flush_m`` short keeps the request M has already seen, because S may then wait with
   its request low and the flush ends on that request.

For the event buffer the core keeps its pointers and regions through a link reset. While
the link is flushing, the core drops each event as it commits (its words counted in
LINK_DROPPED) and reuses its region, so a long link reset holds no bins. Before it drops
``flush_m`` the core sets the committed pointer to the commit point, and it holds it
there until it sees the link read pointer equal to it. The link loads its read pointer
from the committed pointer when it leaves the flush, so it resumes with a header. A core
reset clears both sides to 0.

Core reset in the low time
--------------------------

A core reset raises ``flush_m`` two core edges after it asserts, whatever state M is in.
A reset that asserts in the last hold cycle or in the low time therefore leaves
``flush_m`` low for 1 to 11 core cycles instead of 12 (a reset in one of the last two low
cycles still lets all 12 pass). S may or may not have seen the fall, and both cases end
on the request M saw before the reset.

- An S that missed the fall still waits with its request low, and it runs once M drops
  ``flush_m`` after the reset.
- An S that saw the fall runs until it sees ``flush_m`` high again, then stops and raises
  a new request, which M waits out before it takes the pointers. Such an S raises its
  request within 16 core edges of the rise of ``flush_m``: 4 ``clk_bx`` edges to see
  ``flush_m`` and raise ``req_s``, and 3 core edges for ``req_s`` to cross, each
  synchronizer resolving one edge late at worst.

For the trigger FIFO the S that saw the fall may write entries while the core is in
reset. So that none of them is read after the reset, M holds its flush for 9 core cycles
after the reset level falls when the reset found it in the low time, which is 17 edges or
more after ``flush_m`` rose. The read pointer is then always taken from a stopped writer.
Each entry written during the reset is dropped without a count, and no entry is read
twice, because the reader takes the writer's pointer only with the writer stopped and then
reads only what the writer writes after it.

For the event buffer the committed pointer is frozen from the hold until the link has
loaded it, so a link that leaves the flush in a cut low time loads the frozen value and
has nothing to read. Under its reset the core then sets the committed pointer to 0, and
its low time ends only when it sees the link's sent pointer equal to it, which takes one
more exit of the link from its flush, now with the value 0. The link loads its sent
pointer only when it leaves a flush, so until then the pointer counts from before the
flush, and after a core reset from the old ring. A new request can arrive before that
leave, from a second link reset or from a link reset shortly after a core reset. The core
therefore keeps its view of the link at the commit point of the last take, or at the
cleared commit point after a core reset, until the handshake is back in its run state.
Only the words committed after the release, or after the last take, are counted in
LINK_DROPPED, and no word is sent twice, counted twice or dropped without a count, apart
from those of the reset itself.

For the lane FIFOs the core forgets under its reset the request it had seen, so the flush
after the reset ends only on a new request. The reader takes the writer's pointers in
every flush cycle up to the one before ``flush_m`` falls. An S that saw the fall stops
when it sees ``flush_m`` high again and raises that request. An S that missed the fall
waits with its request low, so after 15 flush cycles without a request the core drops
``flush_m`` for its 12-cycle low time without reading, and then raises it again. That S
runs in the low time and answers the new flush with a request. Hits written during the
core reset or in that low time are dropped without a count.

The unit benches of the lane receiver, the trigger receiver and the event buffer place a
core reset of minimum length in each core cycle of the low time and of the request's
crossing, alone and with the partner's reset, and check each of these cases, together
with the trigger port's reopening bounds.

Effect of each reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 13 43 44

   * - reset
     - clears
     - effect on the rest
   * - rst_core_n
     - all ``clk_core`` logic in the top and tiles: registers to reset values, counters,
       pending queue, contexts, reference counts, event number, event buffer pointers
     - every FIFO crossing is flushed, the link drops its unsent words, an access at the
       register port waits, and a restart follows
   * - rst_hit_n
     - lane capture and FIFO write sides in all tiles
     - the lane FIFOs are flushed, and the entries in flight are dropped and counted as
       lane FIFO drops (tile counter 2)
   * - rst_link_n
     - ``rwb_link_tx`` and the event buffer read side
     - committed words not yet sent are dropped and counted in LINK_DROPPED, and the
       link resumes at the next header
   * - rst_bx_n
     - ``bx_count`` (to 0), trigger capture, the enable, arm and preset copies
     - the trigger FIFO is flushed, the first entry after it has ``load`` set, and the
       core restarts
   * - rst_cfg_n
     - the register port front end
     - an access in flight is abandoned at the port, and the core finishes its side

A drop is not counted by a counter that is itself in reset. The words and entries
dropped by a core reset are therefore not counted. Hits that arrive while the lane
crossing is flushing, or while ``clk_hit`` or ``clk_core`` is in reset, are dropped and
not counted. A trigger FIFO flush that drops entries sets the lost-trigger flag of the
next event, because an accept may have been among them. Such accepts are not counted.
This holds also for the flush that a core reset starts, when the core first samples its
request from ``clk_bx`` at the fourth ``clk_core`` edge after the trigger receiver leaves
reset or later. In the top that is the eighth edge after the pin rises, because the
synchronizer and the two release stages take four. The core has then left reset, so the
flush counts as one outside a core reset, and the first event after the reset carries
the lost-trigger flag if the flush dropped entries. A flush whose request the core
samples at the third edge or before sets no flag, since the core restarts anyway. The
trigger receiver's unit bench releases a core reset in each core cycle around the
arrival of the request and checks the flag of the first entry on both sides of this
edge.

Resets may assert and release in any order and overlap in any way. Each flush completes
on its own, and the restart runs once the core is out of reset and has read an entry.

Minimum reset length
--------------------

Each reset pin must stay low for at least 8 cycles of its domain clock and at least 8
cycles of ``clk_core``, whichever is longer. Since ``clk_core`` is the fastest clock, the
domain clock sets each minimum.

========== ========== ================
reset      minimum    in cycles
========== ========== ================
rst_core_n 62.5 ns    8 clk_core
rst_hit_n  100 ns     8 clk_hit
rst_link_n 100 ns     8 clk_link
rst_bx_n   200 ns     8 clk_bx
rst_cfg_n  800 ns     8 clk_cfg
========== ========== ================

The length covers what must happen while the reset is still asserted, starting from any
state of the plain flops:

- the domain's synchronizer stages and handshake flops reach their reset state (3 domain
  cycles),
- for an S domain, S raises ``req_s`` (1 domain cycle), M sees it and raises ``flush_m``
  (3 core cycles, fewer than 3 domain cycles) and S sees ``flush_m`` (3 domain cycles),
  so 7 domain cycles in all,
- for the core, every core side enters its flush and clears its pointers (3 core
  cycles).

The acknowledgement from the S sides to a core reset, and the back half of every
handshake, complete after the release. The ports therefore reopen a bounded time after
the pin rises. At the hit, trigger and link ports a transfer in the first cycle after
the pin rises is never taken, because the synchronized reset is still asserted for two
more edges. A transfer after the bound below is always taken, and in between it may be
taken or dropped. The register port waits instead, since the host holds its request.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - port
     - after
     - closed for at most, from the pin rising
   * - hit lanes
     - rst_hit_n
     - 11 clk_hit cycles (derived below)
   * - hit lanes
     - rst_core_n
     - 36 clk_hit cycles (derived below), then the restart
   * - triggers
     - rst_bx_n
     - 10 clk_bx cycles (derived below), then the restart
   * - triggers
     - rst_core_n
     - 11 clk_bx cycles (derived below)
   * - link
     - rst_link_n
     - 9 clk_link cycles
   * - link
     - rst_core_n
     - 14 clk_link cycles (8 clk_core + 9 clk_link)
   * - register port
     - rst_cfg_n
     - 6 clk_cfg cycles
   * - register port
     - rst_core_n
     - a waiting access is performed within 3 core cycles of the core's release

During the restart that follows a core or ``clk_bx`` reset, hits are dropped and counted
as lost, and triggers wait in the pending queue.

The trigger port's bound after ``rst_bx_n`` follows from the handshake. We count the
``clk_bx`` edges after the pin rises as B1, B2 and so on, and take each synchronizer of
the handshake to resolve one edge late at worst.

- The pin's synchronizer releases the trigger receiver at B2, its registered copy of the
  reset falls at B3, and S drops ``req_s`` at B4, since it has held ``req_s`` and seen
  ``flush_m`` during the reset.
- ``req_s`` reaches M 2 or 3 core edges later. M enters its hold at the next edge and
  drops ``flush_m`` after the 3 hold cycles, which is 5 to 7 core periods (39.1 to
  54.7 ns) after B4, so after B5 and before B7.
- The ``clk_bx`` synchronizer takes the fall at B6 or B7 and passes it one or two edges
  later, and S runs from the edge after that.

The first pins written are therefore those of B8, B9 or B10, and the port is closed for
at most 10 ``clk_bx`` cycles (250 ns) after the pin rises. It reopens at B8 when both
synchronizers resolve at their first edge. An overlapping core reset whose own bound ends
first does not move this bound, because M's settle of 9 cycles after it ends before
``req_s`` falls, or at most one core cycle later in the earliest case, which still leaves
``flush_m`` falling before B6. In the handshake sweep of the trigger receiver's unit
bench (default seed) the first pins written were those of B8 in 52 cases, B9 in 69 and
B10 in 14, and the bench fails with the bound one cycle shorter.

The flush that a core reset starts runs from the assert, so the trigger port's bound after
``rst_core_n`` is longest for a pin held low for the minimum of 62.5 ns. We count the
``clk_bx`` edges from the pin rising as before.

- M raises ``flush_m`` at the second core edge after the pin falls, at most 15.6 ns
  later and so at least 46.9 ns before the pin rises. The first ``clk_bx`` edge after it
  is B0 at the latest.
- The ``clk_bx`` synchronizer passes the rise at B1 or B2. S raises ``req_s`` at the next
  edge and drops it two edges later, at B5 at the latest.
- M sees the fall 2 or 3 core edges later, enters its hold at the next edge and drops
  ``flush_m`` after the 3 hold cycles, 5 to 7 core periods after ``req_s`` falls. M is
  out of reset by then, because the receiver is released at the fourth core edge after
  the pin rises and its registered copy of the reset falls two edges later. From B5,
  ``flush_m`` falls at most 4.7 ns after B7.
- The ``clk_bx`` synchronizer takes the fall at B8 at the latest and passes it one or two
  edges later, and S runs from the edge after that.

The first pins written are therefore those of B11 at the latest, and the port is closed
for at most 11 ``clk_bx`` cycles (275 ns) after the pin rises. This case needs
``flush_m`` to rise 48.4 to 50 ns before B1, and so the pin to rise less than 3.1 ns
before B1, and every synchronizer to resolve late. A longer reset moves the flush earlier
against the pin. Once M has seen the request rise and fall before it leaves reset,
``flush_m`` falls after the tenth core edge after the pin and the port reopens by B8. The
trigger receiver's unit bench drives ``rst_core_n`` as the top does for a pin of minimum
length, in 2,000 cases spread over a ``clk_bx`` period (default seed). The pins were
always written from B6 in 21 cases, B7 in 404, B8 in 833, B9 in 610, B10 in 129 and B11
in 3, and the bench fails with the bound one cycle shorter.

The bounds of the hit lanes count the ``clk_hit`` edges from the pin rising as H1, H2 and
so on, with the same rule. The pins of an edge are taken when the lane's S runs in the
cycle after it. After ``rst_hit_n`` the lane's handshake runs as follows.

- The pin's synchronizer releases the lane at H2, its registered copy of the reset falls
  at H3, and S drops ``req_s`` at H4, since it has held ``req_s`` and seen ``flush_m``
  during the reset.
- M sees the fall 2 or 3 core edges later, sets its leave flag at the next edge and drops
  ``flush_m`` at the edge after that, 3 to 5 core periods (23.4 to 39.1 ns) after H4. That
  is after H5 and at most 1.6 ns after H7.
- The ``clk_hit`` synchronizer takes the fall at H8 at the latest and passes it one or
  two edges later. S leaves its wait at the edge after that and runs.

The first pins taken are therefore those of H8 to H11, and the lanes are closed for at
most 11 ``clk_hit`` cycles (137.5 ns) after the pin rises. In the lane receiver's unit
bench (default seed, 250 cases at the minimum length over a 62.5 ns sweep of the pin) the
pins were always taken from H8 in 13 cases, H9 in 120, H10 in 112 and H11 in 5.

After ``rst_core_n`` the lane's M forgets under its reset the request it had seen, as
described under Core reset in the low time. S raises its request when it sees ``flush_m``
rise, drops it three cycles later and waits for ``flush_m`` to fall. For a pin shorter
than 87.5 ns M may still see that request after its release, and the handshake then ends
as after ``rst_hit_n``, with the first pins taken at H7 to H11. For a longer pin M always
misses it and leaves by the retry, which sets the bound. We count the core edges from the
pin rising as C1, C2 and so on.

- The last release stage lets the lane go at C4, and M leaves its reset level at C5. It
  counts flush cycles without a request from C6 and drops ``flush_m`` for the retry at
  C21.
- S runs in the retry's low time. The hits it takes then are dropped without a count
  when ``flush_m`` rises again at C34, at most 265.6 ns after the pin, so the first
  ``clk_hit`` edge after the rise is H23 at the latest.
- S sees the rise at H24 or H25, raises ``req_s`` at the next edge and drops it three
  edges later, at H29 at the latest. The handshake then ends as after ``rst_hit_n``,
  where the first pins are taken 7 edges after ``req_s`` falls at the latest.

The first pins taken for good are therefore those of H36 at the latest, and the lanes are
closed for at most 36 ``clk_hit`` cycles (450 ns) after the pin rises. In the lane
receiver's unit bench (default seed, 500 cases at the minimum length and 1,000 at twice
it) the pins were always taken from H7 to H11 in 274 cases in which M saw the request, and
from H31 in 63 cases, H32 in 313, H33 in 523, H34 in 276, H35 in 47 and H36 in 4 with the
retry. In the retry cases the first pins taken, in the low time, were those of H15 to H18.
The bench fails with either bound one cycle shorter.

Clock gating and the clk_core trunk
===================================

``rwb_clock_gate`` wraps ``sg13g2_slgcp_1``. Regional gates sit at each tile entry (below
the tile's input registers), at each bank and at each window context, in the tiles and in
the top. Synthesis adds fine-grained gates so that at least 90% of flops sit behind a
gate. The test enable of each gate is ``scan_en``.

The ``clk_core`` root sits at the middle of the south edge. The trunk runs east and west
along the top's band with equal branches to the four tile clock pins and taps into the
band's regions. The insertion delay is near two thirds of the period (5.2 ns) and at
most 5.1 ns to every flop and SRAM pin. Skew is at most 0.8 ns across the block and 0.5 ns
within a tile.

Each regional gate takes its enable from a register placed beside it that drives only
the gate, with no logic between. That register is an ordinary leaf, balanced with all
other flops, so a gate sees the edge well before the register that drives it. The
planned split, as estimates, is below.

===================================== ==============
point                                 latency
===================================== ==============
top regional gates                    1.5 ns
tile clock pin                        1.6 ns
tile entry gate                       1.7 ns
bank and window gates in a tile       2.2 ns
leaves, enable registers included     4.9 ns
===================================== ==============

The enable path runs from a leaf at 4.9 ns to a gate whose next edge arrives at
7.8125 + 2.2 = 10.0 ns. After clock-to-output (about 0.4 ns), the gate's setup (about
0.1 ns) and 0.23 ns of uncertainty, about 4.4 ns (estimate) remains for the wire, so no
logic is allowed there. Hold at the gate has about 3 ns of margin. The tile's input
registers and the logic that wakes a tile hang on the ungated branch and are balanced
with the leaves.

Each clock gate is held open while its domain is in reset, so that the registers behind
it see clock edges during the reset. The lane FIFO's entries are the exception: they have
no reset and the core side may read them while ``clk_hit`` is in reset, so their gates
stay closed.

Floorplan
=========

The die is twice as wide as tall, sized at RTL freeze from the synthesized cell and
macro area at 62% utilization. The four tiles stand in a row along the north, 0 to 3 from
west to east, all unmirrored, with channels of at most 25 um between them. The top is a band
along the south edge that spans the die.

- Each tile's pins are grouped in the middle of its south edge. Lanes 2T and 2T+1 enter
  under tile T and cross the band straight north to it.
- Inside a tile the logic lies in the south part next to the pins. The four SRAMs stand
  rotated by 90 degrees in the north part, in two facing pairs, so that their pin edges
  face two north-south channels of bank logic that open onto the main logic. A flat
  stack of 784 um macros would leave only the side margins for about 430 bank signals.
- The band holds the trigger, register and window logic at the west end, the tracker,
  reclaimer and merge near the middle, and the link logic at the east end.
- The two event-buffer SRAMs (685 um by 220 um each) stand in the band in the gaps
  between the pin groups of tiles 1 and 2 and of tiles 2 and 3, never across a tile's
  pins or a lane's path.
- ``clk_core`` enters at the middle of the south edge into the band, where the root and
  the trunk lie.

The pin order is given in the Linnet-RWB integration notes.

Outline
-------

The outline is frozen for integration: the tile is 1,112.64 x 1,848.42 um and the die
is 4,570.08 x 2,286.90 um. The floorplan scripts take these sizes as numbers, so a new
synthesis moves the utilization and never the outline. The floorplan rules check
reports the utilization of the tile and of the band at this outline, and fails where
either is more than two points from 62%, in which case the outline must be derived
again.

We derived the outline from the r11 synthesis at three windows, with each flop counted
at its scan flop's area (14.52 um2 more). The tile's core holds its cells and its four
SRAMs at 62%. Its width is the one at which the die comes out twice as wide as tall,
with four tiles and three 20 um channels across the top's core and the band below them
at the band's area at 62%. The band's area in that solve was 1.685 mm2, taken from
the top's synthesis just before r11 (627,300 um2 of cells). The width and height are
then rounded up to the placement grid of 0.48 um sites and 3.78 um rows. The core
margins are 10.08 x 11.34 um in the tile (21 sites, 3 rows) and 30.24 um in the top
(63 sites, 8 rows), and a channel is 19.68 um (41 sites).

=========================================== =========================================
item                                        r11
=========================================== =========================================
tile cells, synthesized                     739,375 um2, 8,471 flops
tile cells with scan flops                  862,374 um2
four 256x64 SRAMs (784 x 119 um each)       372,722 um2
tile core at 62%                            1,992,091 um2
tile width for a die twice as wide as tall  1,112.19 um
tile core on the grid                       1,092.48 x 1,825.74 um (2,276 sites, 483 rows)
tile die                                    1,112.64 x 1,848.42 um, 2.0566 mm2
tile utilization at the floorplan           61.92%
band cells, synthesized                     629,007 um2, 7,965 flops
band cells with scan flops                  744,659 um2
two 512x32 SRAMs (685 x 220 um each)        301,300 um2
band at 62%                                 1,687,031 um2
top core                                    4,509.60 x 2,226.42 um (four tiles, three channels, 589 rows)
die                                         4,570.08 x 2,286.90 um, 10.4514 mm2, ratio 1.998
band                                        4,509.60 x 378.00 um, rows 374.22 um tall
band utilization at the floorplan           61.98% of its rows (1,687,583 um2)
=========================================== =========================================

The die height is the row count nearest to half the die width. The band's rows stop one
row below the tiles, because the rows are cut with a halo of 3.78 um about every macro, so
its utilization is measured over the rows. The figures come from the floorplan logs of
r11, and a rebuild of r11 with the frozen sizes gives the same floorplan databases at
both levels.

Size and area by unit
---------------------

The plan sized the block from estimates: about 25,000 cells for a tile and 31,000 for the
top, about 131,000 in all, at six windows in flight. Synthesis of the frozen RTL at three
windows, the smallest accepted number, gives a tile of 44,359 cells and a top of 33,444
(run r11, the cell reports of each level's synthesis). The planned size is therefore
corrected to about 44,400 cells for ``rwb_tile`` and about 33,400 for ``linnet_rwb`` at
three windows. That is about 211,000 cells in all, counting each tile four times and
taking the tile instances out of the top's count. The die follows from that area at 62%.

=============================== ====================== ============================================
item                            planned (estimate)     measured (r11)
=============================== ====================== ============================================
``rwb_tile`` cells              25,000                 44,359 (8,471 flops, 26 clock gates)
``linnet_rwb`` cells            31,000                 33,444 (7,965 flops, 120 clock gates)
256x64 SRAM                     784 x 119 um           784 x 119 um, 0.093 mm2
512x32 two-port SRAM            685 x 220 um           685 x 220 um, 0.151 mm2
tile die                        about 1.05 x 1.75 mm   1,112.64 x 1,848.42 um, 2.06 mm2, 61.92%
top die                         about 4.3 x 2.15 mm    4,570.08 x 2,286.90 um, 10.45 mm2
band                            about 0.40 mm tall     408.24 um to the tiles, 61.98%
=============================== ====================== ============================================

The tables below split each level's synthesized netlist by unit with
``scripts/area_breakdown.py``. A register or a kept module counts with the unit of its
instance path. A combinational cell counts with the unit whose registers, macros or kept
modules it feeds, and as shared when it feeds several units or only the outputs. The
script holds its counts to the same run's cell report. Areas are cell areas after
synthesis, before placement, buffering and the clock tree.

====================================== ======== ======= ====== ============
``rwb_tile`` unit                      cells    flops   gates  area (um2)
====================================== ======== ======= ====== ============
bin reader (``u_reader``)              18,596   3,303   3      298,183
bin writer (``u_writer``)              17,362   3,066   0      278,251
banks 0 to 3, logic (``g_bank``)       3,944    972     4      74,206
lane FIFOs 0 and 1 (``g_lane``)        1,823    774     18     48,301
tile ports, statistics, entry gate     2,302    356     1      36,997
shared and output buffers              328      0       0      2,961
four 256x64 SRAMs                      4        0       0      372,722
whole tile                             44,359   8,471   26     1,111,621
====================================== ======== ======= ====== ============

The writer's bin table (count, turn and three flags for each of 256 bins) is 2,816 of its
3,066 flops. In the reader each window holds a read-ahead FIFO of 472 flops and a pileup
table of 320.

====================================== ======== ======= ====== ============
``linnet_rwb`` unit                    cells    flops   gates  area (um2)
====================================== ======== ======= ====== ============
merge (``u_merge``)                    8,366    3,403   48     215,965
overlap tracker (``u_tracker``)        7,316    1,293   18     119,522
reclaimer (``u_reclaimer``)            7,083    636     19     91,684
window control (``u_window``)          3,850    899     14     70,639
register block (``u_regs``)            1,583    377     2      29,940
trigger receiver (``u_trigger``)       1,286    303     1      23,490
event buffer, logic                    982      301     1      21,102
link transmitter (``u_link``)          273      77      1      5,460
reset synchronizers                    10       10      0      490
tile ports and their gates             1,918    666     16     45,037
shared and output buffers              771      0       0      5,507
two 512x32 two-port SRAMs              2        0       0      301,300
four ``rwb_tile`` instances            4        0       0      7,856,813
whole top                              33,444   7,965   120    8,786,948
====================================== ======== ======= ====== ============

A window in flight costs 5,452 cells, 997 flops and 90,927 um2 in every tile. We measured
it as the difference between the tile's synthesis at three windows (r11) and a trial at
four (``make trial WINDOWS=4`` on the same RTL, 49,811 cells and 9,468 flops). Of that,
the reader takes 4,895 cells and 989 flops and the tile's port logic 487 cells and 8
flops. The other units differ by 50 cells or fewer each. The flops per window are close
to the estimate of 913 in the derivation of windows in flight, but the logic around them
is about 3.6 times the estimated 1,500 cells. Four tiles therefore pay about 21,800 cells
for each window.

The top's own cost of a window was measured the same way (run t8, ``make trial
TRIAL_LEVEL=linnet_rwb`` at ``WINDOWS`` = 3 and 4 on the RTL of release 1.0, with the
release's tile views). The three-window trial repeats the release's top synthesis
exactly (33,717 cells in the synthesis summary, 7,967 flops, 120 clock gates,
8,789,718 um2 with the tiles and SRAMs). At four windows the top has 34,482 cells,
8,241 flops, 124 clock gates and 8,807,108 um2, so a window costs the top 765 cells
(895 without buffers), 274 flops, 4 clock gates and 17,390 um2, beside the 21,800 cells
that it costs the four tiles.

A trial at seven windows (run t7, ``make trial WINDOWS=7`` on the RTL of release 1.0)
gives 65,901 cells, 12,471 flops, 30 clock gates and 1,468,535 um2. Over the four windows
added to the three of the release that is 5,386 cells, 1,000 flops and 89,229 um2 per
window, within 1.3% of the cost measured from three to four, so the cost of a window is
close to linear. The tile's cell area after synthesis is 32% larger at seven windows
than at three.

Power grid
==========

The block has one supply pair, VDD and VSS, and the SRAMs' VDDARRAY pins join VDD.

- Tiles route Metal1 to Metal5. Their grid is on Metal5 and TopMetal1, with supply pins
  on TopMetal1. The rotated SRAMs' Metal4 supply pins run east to west and are joined by
  TopMetal1 straps through stacked vias.
- The top routes signals to Metal5. Its grid is on TopMetal1 and TopMetal2 and joins the
  tiles' TopMetal1 pins from TopMetal2. A Metal5 macro grid covers the event-buffer
  SRAMs' Metal4 supply pins, which the top's grid layers cannot reach.
- Static IR drop is shared out as 2% inside a tile and 1% in the top, since the drops
  of the two levels add up against the 3% per rail target.

Scan and test
=============

Modes are ``func`` and ``shift``. In ``shift`` every clock runs at 20 MHz from its own
pin, every gate is opened by ``scan_en``, and in ``test_mode`` every synchronized reset
follows its pin. Each chain stays in one clock domain and never ends on a synchronizer's
first stage.

========= ======== ===========================================================
level     chains   domains
========= ======== ===========================================================
rwb_tile  4        0 to 2 clk_core, 3 clk_hit
top       7        0 to 2 clk_core, 3 clk_hit, 4 clk_link, 5 clk_bx, 6 clk_cfg
pins      23       ``scan_in[6:0]`` top chains, ``scan_in[7+4T+c]`` tile T chain c
========= ======== ===========================================================

The RTL ties ``scan_out`` to 0, and the chains are stitched by location in the flow. A
tile holds about 10,000 flops (estimate), so its clk_core chains are about 3,200 flops
long and shift in about 160 us.

Derivations
===========

Windows in flight
-----------------

A window is in flight from its claim to its release. An isolated window of the default
width (W = 8) with 50 hits waits 7 crossings for its last bin to pass the latency and
then takes about 45 core cycles (14 crossings) to read, merge and release, so it lives
about 21 crossings. The link drains two words per crossing, so 28-word events can follow
each other no faster than one per 14 crossings, and about two windows are in flight on
average.

Three windows are the least that cover the average and one burst trigger. A further
trigger waits in the pending queue and is lost only when the queue is full.

``WINDOWS`` was set from the first synthesis of the tile, at 3, 6 and 7 windows. The tile
came to 48,332 cells at 3 windows, 63,887 at 6 and 68,975 at 7, so each window costs about
5,200 cells and 990 flops in every tile, more than three times the estimate below. Three
windows come nearest the planned 25,000 cells a tile, and the tile is still about twice
that size. We use ``WINDOWS`` = 3 and report the difference rather than cutting function.

Each window costs the following state in each tile. The flop counts are estimates.

======================================================= ==========
state per window per tile                               flops
======================================================= ==========
pileup table, 64 channels x (4-bit offset + valid)      320
packing register, one hit and a valid bit               33
read-ahead FIFO, 8 words of 64 bits, and its pointers   520
next bin, range, turn, progress and flags               40
total                                                   about 913
======================================================= ==========

With the logic around them a window costs about 1,500 cells per tile, 6,000 over the
four tiles, and about 300 cells of context in the top (estimates). At ``WINDOWS`` = 6 a
tile is about 25,000 cells and the top about 31,000, about 131,000 in all (estimates).

Offset bounds
-------------

The register block takes OFFSET only in W + ACCEPT <= OFFSET <= 255 - 6 W - ``MARGIN``,
with ``MARGIN`` = 15, so the largest OFFSET is 234 at W = 1, 192 at W = 8 and 144 at
W = 16.

The lower bound makes the size reports final. The last bin of a window accepted at
count t0 is L = t0 - OFFSET + W - 1. It takes its last hit at count L + ACCEPT, which is
t0 - 1 or earlier when OFFSET >= W + ACCEPT. Each bin of the window is closed at least
one crossing (three core cycles) before the claim, which covers the bin writer's path
from acceptance to the count (see `Hit path`_).

The upper bound keeps the first bin F of an isolated window from being needed by its
next turn before the window has released it, for every width and with every bin full.
The first hit of crossing F + 256 is judged at count F + 256 - ``AHEAD`` = T - OFFSET +
253, where T is the trigger's crossing. The count and the free reach the tile through
the same two registers, so we compare both at the tile's input registers. Counted from
the edge at which the core reads the trigger's FIFO entry, the tile's count reaches
T - OFFSET + 253 no earlier than cycle

  A = 2 + 3.2 (253 - OFFSET)

(three register stages, less one cycle for the phase of the count). The free of F must
reach the tile by then. The hit itself is judged against the turn one cycle later, which
we keep as spare.

The worst case is a window of full bins, 8 hits per bin in each tile. Its event holds
16 W data words, which the merge writes at one word per core cycle. At 128 MHz and 40 MHz
16 core cycles are exactly 5 crossings, so each bin adds 5 crossings of writing and one
crossing of window span. We therefore put a width term of 6 W into the bound. A flat
margin would have to cover W = 16, about 89 crossings, and would take the same from
every narrow window.

The stage counts of the RTL, in core cycles from the same edge, are these.

======================================================= ==============================
step                                                    cycle
======================================================= ==============================
claim to the tracker (queue, calculator, claim)         3
claim at the tile's input register                      6
claim at the bin reader (claim delay)                   8
size report at the tile's output register               13, 14 across an 8-bin strip
reports in the top, summed, room checked, allocated     18
start to the merge and ``win_start`` (narrow window)    21
start (wide window), after the count reaches L + OFFSET 3.2 (W - 1) + 5 at the latest
first event-buffer write                                start + 12
header write and ``release_valid``                      first write + 16 W
free of F leaves the reclaimer                          release + 5
free at the tile's input register                       release + 7
======================================================= ==============================

The reclaimer's pass can take the free port in the cycle of the pick, and the pick loses
a cycle when its group's only candidate is the bin being freed, so we allow three cycles
more for the free. A narrow window (W of 1 to 6) starts once it is allocated, which gives
the free at cycle 21 + 1 + 12 + 16 W + 7 + 3 = 44 + 16 W at the latest. A wide window
starts on its last crossing, which gives 3.2 (W - 1) + 27 + 16 W. With the bound at
equality, 253 - OFFSET = 6 W + ``MARGIN`` - 2, and the free must come by A:

- narrow: 44 + 16 W <= 2 + 3.2 (6 W + ``MARGIN`` - 2), so ``MARGIN`` >= 15.1 - W, which
  W = 1 sets at 14.1,
- wide: 3.2 (W - 1) + 27 + 16 W <= 2 + 3.2 (6 W + ``MARGIN`` - 2), so ``MARGIN`` >= 8.8
  for every W.

We take ``MARGIN`` = 15. A one-bin window then has 2.8 cycles of spare beyond the
allowances above, and wider windows have more, up to six crossings for W of 7 and above.
A rule with a separate constant for wide windows would give those crossings back to the
OFFSET range, at the cost of a second comparison in the register block and a rule that
is harder to state, so we keep one constant.

We checked the stage counts on the RTL by tracing the directed run ``+test=offset_bound``
with ``MARGIN`` set to 0 in a copy of the package, at seeds 1, 2, 3 and 21. Every width
lost the next turn's first hits there, and the free of F reached the tile this many cycles
after the count:

=========== ============ ==============
W           seed 21      seeds 1 to 3
=========== ============ ==============
1           40           40
2           37           41
3           34           38
8           23           23
16          23           23 or 24
=========== ============ ==============

The seeds of 41 cycles at W = 2 combine the extra cycle of the strip with three cycles of
the pick. 15 crossings are at least 48 cycles, which covers each of these with at least
seven cycles to spare. At the bound itself the same run loses no hit at any of the five
widths (see the testbench notes).

Windows delayed behind others can still hold their first bin into its next turn at
offsets near the bound, and at any OFFSET while triggers bring more event data than the
link drains, for example behind a full event buffer, a wait for a context or reads shared
with other windows. The hits dropped then are counted as lost and set the bin-lost flag
of the events of their own turn, so no loss goes unflagged.

Hit path
--------

A hit reaches its bin's count one ``clk_hit`` cycle and at most six ``clk_core`` cycles
after the ``clk_hit`` edge that samples it at the tile's pins, 59.4 ns. A synchronizer
stage that resolves late adds one core cycle, 67.2 ns. The lanes have no register in the
top, so the bound holds from the top's pins as well.

Each lane FIFO holds 8 entries. The writer takes one hit a core cycle from a tile whose
two hits go to one bank, which is 1.6 hits a ``clk_hit`` cycle, so a burst with a hit on
both lanes into one bank in every cycle fills each FIFO by 0.2 entries a cycle and can
fill it after about 30 cycles. A hit dropped by a full lane FIFO is counted in tile
counter 2 and sets no header flag.

====== ============= ================================================================
edge   clock         stage
====== ============= ================================================================
H1     clk_hit       capture register samples ``hit_valid`` and ``hit_data``
H2     clk_hit       lane FIFO entry written, write pointer advanced
C1     clk_core      first synchronizer stage of the write pointer (first edge after H2)
C2     clk_core      second stage, the entry is popped
C3     clk_core      lane output register, the tile's entry gate enable registered
C4     clk_core      allocation register, distance judged against the tile's count
C5     clk_core      update and issue registers, turn judged with a free applied first
C6     clk_core      bin count, flags and turn written, the hit enters its bank's queue
====== ============= ================================================================

The bound assumes that the writer takes the hit's lane in every cycle. The writer holds
one lane for a cycle when both lanes store into one bank in the same cycle, and every
such hold adds one core cycle to the hit held and to the hits behind it in its lane.
Hits that queue in the lane FIFO wait for those ahead of them, and a full FIFO drops the
hit and counts it.

The SRAM write follows at C7 unless a read takes the bank first. A read of the same bin is
refused while its write is queued, so a read never misses a hit that the count includes.

The unit testbench of the hit path (``rwb_hit_path``) drives a tile with isolated hits
and bursts on both lanes, measures each hit from H1 to the edge that writes its count,
and fails when a hit takes longer than the bound plus one core cycle for each hold of its
lane. ``clk_hit`` runs 0.01% slow there, so the phase against ``clk_core`` drifts over
every value. On the RTL its 2,000 hits take at most 59.36 ns when never held, against
59.38 ns, and 585 hits held for bank conflicts take up to 70.27 ns, each within the
bound for its holds. With the bound one core cycle shorter (``+tighten=1``) it fails on 1,517 hits.
The late synchronizer cycle is not simulated, so the bench holds the six-cycle bound.

Read-ahead and credits
----------------------

A bin read reaches the merge register within seven core cycles of its request:

===== =====================================================================
edge  stage
===== =====================================================================
0     reader requests all four banks, all grant
1     SRAM captures the address
2     read data in the register beside the SRAM
3     turn check, pileup and packing register
4     read-ahead FIFO write
5     tile ``rd_`` output register
6     top input register
7     merge register
===== =====================================================================

The reader issues a read for a window only when that window's read-ahead has room for
every word the read can produce (up to 4 words for 8 hits) beyond the words already
requested. The request reaches the FIFO four edges later, so a window streaming one word
per cycle needs four words in the FIFO while a read is in flight, plus four reserved for
that read. The read-ahead is therefore 8 words per window per tile.

The credit loop runs from the tile's output register through the top input register to
the merge, back through the top's credit register and the tile's input register, and to
the tile's next send. It is 5 cycles long. ``RD_CREDITS`` = 8 lets one tile stream one
word per cycle with three cycles spare for the merge to serve the other tiles, which are
taken oldest window first.

Event buffer
------------

The event buffer is 512 words of 64 bits. The largest event is 1 + 256 = 257 words
(16 bins of 8 hits in 4 tiles, two hits a word), so any event fits, and a 257-word
region can always be allocated once the link has drained the older events. Pointers are
10 bits (9 address bits and a wrap bit). The link drains two words per crossing and the
merge writes up to 3.2 words per crossing, so the buffer also absorbs the difference
during a burst.

Throughput
----------

Because a window reads only once all its bins are final, its build time is set by the
merge alone. A 50-hit window has four tile parts whose hit counts sum to 50, so the
number of odd parts is 0, 2 or 4, and the event holds (50 + odd parts) / 2 = 25 to 27
data words plus the header. At one word per core cycle the build time, counted from the
first event-buffer write to the header write inclusive, is 26 to 28 cycles when the
merge writes a word in every cycle. ``window_cycles`` (the mean build time of isolated
50-hit events in the workload run) is held to at most 28. The merge writes a word in
every cycle in which a word of the window waits at its input, and an isolated window
whose bins hold two or more hits in every tile is built in words + 1 to words + 3
cycles.

A tile reads one bin per cycle. A part of fewer than two hits per bin therefore yields
less than one word per cycle, but the four tiles together supply more than the merge
takes in the workload's events (about 1.6 hits per bin per tile at W = 8).

SRAM read path
--------------

The read data of each SRAM is registered beside its pins with no logic between. At the
slow corner (1.08 V, 125 C) the path of the 256x64 macro is as follows.

============================================================ ========
item                                                         ns
============================================================ ========
clock period                                                 7.8125
setup uncertainty (3%)                                       -0.234
clock-to-output, slow corner                                 -5.22
OCV on the clock-to-output (5%)                              -0.26
register setup (estimate)                                    -0.15
skew between the SRAM clock pin and the register (estimate)  -0.15
left for the wire                                            1.80
============================================================ ========

The 5.22 ns holds for a load near 10 fF and a clock slew near 0.1 ns, so each data
output drives one register placed against the pin edge. The macro also needs about
0.85 ns of hold on its address, data and control pins at the slow corner (the kit's
Liberty), which the flow meets with delay on the paths from the registers feeding it.
The two-port macro is read on ``clk_link`` (12.5 ns) and has ample slack.

Turn width
----------

A bin keeps 4 bits of turn, so a stored turn aliases with a hit or a claim 16 turns
(4,096 crossings) later. We bound the longest time a bin can stay unfreed after it is
due (X + OFFSET < t).

Only triggers accepted before the count passed X + OFFSET can block bin X: the windows in
flight that claimed it (``WINDOWS``), the pending queue (``WINDOWS`` + 2) and the window
calculator (1). The last of them is released once its words are in the buffer. Before
that the link must drain at most the buffer (512 words) and the events of the older
blockers (up to 257 words each). At ``WINDOWS`` = 7 this is 512 + 16 x 257 = 4,624 words,
or 2,312 crossings at two words per crossing. With the start waits and pipelines the
bound is about 2,340 crossings.

The bin is then freed by count X + 234 + 2,340 = X + 2,574 at the latest (OFFSET is at
most 234), while the aliasing hit of crossing X + 4,096 is accepted no earlier than count
X + 4,093. Four bits leave about 1,500 crossings of margin, and three bits (alias at
X + 2,045) would not be enough. The bound holds while ``rst_link_n`` is released. During
a link reset the core drops events as they commit, so no window waits for the link. All
16-bit crossing differences stay far inside the signed range.

Protocol model findings
=======================

Two Murphi models check the bin protocol (``make model``, outside CI). The message
model has one tile, the trigger source, the pending queue, the contexts, the reference
counts, the reclaimer and the merge, and treats any message that a state does not expect
as an error. The cycle model follows the tile read pipeline and the top's window flow one
core cycle per rule. Their sizes, run times and what they leave out are given in the
models' notes. Both ran clean, and each planted fault was caught. They settled these
rules, which the RTL follows:

- The reclaimer's pass never waits at a held bin. It marks the bin deferred and frees it
  when its reference count reaches zero. A pass that waits deadlocks in the message
  model, and in the design it would fall a turn behind.
- The reclaimer treats a bin claimed in the previous cycle as held, because the tracker
  counts a claim one cycle after it. Otherwise a trigger that waited in the calculator
  for a context can lose its first bin.
- Every top-to-tile signal of the window flow (``bin_crossing``, claim, start and free)
  passes the same number of registers, so a tile sees a claim only once its own crossing
  count has reached the trigger, and its size report is final.
- A tile reads a window only until it has delivered as many hits as its size report
  counted. The remaining bins are empty or stale and are not read. The tile's state for
  the window ends when its last word leaves the read-ahead, so the top can claim the
  context again after the header without a last-word marker on ``rd_``.
- The turn check at read time agrees with the sizing. A bin of the window's own turn is
  held from the claim on, gets no more hits and cannot be freed. A bin sized as stale
  holds no hits of the window's turn, even if it is freed before the read.
- A bin read is delivered to every started window whose next bin it is and which has
  room for its words, counting the words already reserved by reads in flight. A window
  without room keeps its next bin and reads it again on its own.
- Events commit in claim order.

The counterexamples became three bench cases: a window held over a turn with a later
trigger covering its bins (stale flag, later events complete), a trigger claimed after a
wait in the calculator whose first bin the pass reaches in the next cycle, and two
windows sharing bins with the merge held off so that a read-ahead fills.

Implementation decisions
========================

Decisions that the sections above leave to a unit are recorded below, one short
subsection per unit. These are still to be recorded:

- how a lane FIFO drop reaches the counter in clk_core,
- depth and threshold of the bank write queue,
- whether the second stage of ``rwb_sync`` has a reset,
- the tile's wake logic for its entry gate.

Trigger receiver
----------------

- The ``clk_bx`` logic of ``rwb_trigger_rx`` is reset synchronously from a registered copy
  of ``rst_bx_n``. Nothing that is written into the trigger FIFO can then change in the
  middle of a cycle when the reset asserts. The pins are sampled in the same cycle as the
  reset, but no entry is written from that cycle on, so no trigger of the reset is taken.
  The release comes one ``clk_bx`` cycle after the synchronizer's.
- The count register holds the count of the cycle whose pins are sampled beside it, so
  each entry pairs ``accept`` and ``bcr`` with the count of their own cycle, and an armed
  pulse puts the preset into the entry of the next cycle.
- ``load`` is also set on the first entry after any cycle whose entry was not written
  (a flush on either side, or a full FIFO). The first entry after a core reset therefore
  carries ``load`` as well.
- The core sends a new enable to ``clk_bx`` only once the entries show the previous one.
  STATUS[0] takes ``trigger_busy``, which is high while the enable sent or the ``enabled``
  bit of the last entry read is high.
- The preset is held in ``clk_core`` when the arm is written and copied in ``clk_bx`` when
  the arm arrives. CONTROL[1] reads 1 from the write until the core has read the entry
  with ``load`` that follows the load and the acknowledge from ``clk_bx`` has fallen. A
  write of 1 while CONTROL[1] reads 1 has no effect. An arm survives a ``clk_bx`` reset
  unless its load had already been acknowledged.
- A flush outside a core reset that finds unread entries marks the first entry after it
  with ``entry_dropped``. The window control sets the lost-trigger flag from it.
- ``flush_m`` stays high for 3 core cycles after the read pointer is taken, and low for
  12 core cycles after it falls. The crossing synchronizers have no reset.

Event buffer and link transmitter
---------------------------------

- The SRAM write port is registered beside the macros. Only the enable register is reset,
  so an asynchronous core reset can cut a write but never redirect it. The commit point is
  registered in the same cycle, so a word is never committed before it is written.
- The committed pointer steps only while a flop on the asynchronous core reset is high.
  A core reset therefore stops it at once, before the flush sees the reset.
- A word counts as sent once it has stood on the link pins for a whole ``clk_link``
  cycle. The word cut by a link reset counts as dropped, which is what the receiver saw.
- The link raises ``req_s`` one cycle after it stops, because its last word is counted at
  the edge that stops it. The core takes the pointers from the cycle after it first sees
  ``req_s``, when the sent pointer has settled in ``clk_core``.
- The core holds the committed pointer for 4 core cycles before ``flush_m`` falls, longer
  than the 2 link cycles by which the link's copy lags ``flush_m``.
- ``link_pointer`` is the core's view of the link's sent pointer. It only lags the link,
  so allocation that compares its own pointer with ``link_pointer`` is safe.
  ``words_free`` is 512 less the distance from ``link_pointer`` to the commit point of
  the previous cycle. During a link flush ``link_pointer`` follows the commit point, and
  ``dropped_words`` gives the words dropped in each cycle. A core reset sets
  ``link_pointer`` to 0 at once and counts nothing. From a take, or a core reset, until
  the handshake is back in its run state ``link_pointer`` holds, so it never moves back
  and the allocation never runs more than 512 words ahead of it.
- The link reaches the flush at most 2 core and 3 link cycles after ``rst_core_n``
  asserts, one of the link cycles for a synchronizer that resolves late. The word in the
  output register still goes out, so up to 6 link words (66 ns) follow the assertion.
- A read reaches the pins three ``clk_link`` edges after it is issued (SRAM, the register
  beside it, the output register). A read can be issued in every cycle, so the link sends
  one word per cycle while committed words remain. ``link_data`` has no reset.

Registers
---------

- Each access runs the same steps in ``clk_core``. The fields are captured, the access
  is performed one cycle later (write, or sample of the register), the tile counters are
  sampled ``STAT_LATENCY`` cycles after ``stat_sel`` changes, and the acknowledge rises.
  ``STAT_LATENCY`` is 4 in the top (the top's register on ``stat_sel``, two tile cycles
  and the top's register on ``stat_data``). One ``stat_sel`` serves all four tiles.
- The front end captures the fields in the ``clk_cfg`` cycle that launches an access,
  raises its request one cycle later, and takes a new request only once the core's
  previous acknowledge has fallen. The captured fields have no reset, so the core, which
  can still see the request for two of its edges after ``rst_cfg_n`` asserts, captures
  either nothing or the access that the host drove.
- The acknowledge and the read data register in ``clk_core`` have no reset. An access
  that the core had finished before a core reset completes with its data, and one not yet
  finished waits and is performed two core cycles after the release.
- We count the ``clk_cfg`` edges from the edge that first samples ``cfg_req`` high as
  F0, F1 and so on. The access is launched at F1 and the request rises at F2. The core
  sees it two core edges later (three when its synchronizer resolves late), captures it
  at the next edge and raises its acknowledge 5 edges after that, at most 9 core periods
  (70.3 ns) after F2. The acknowledge's synchronizer passes it at F4 (F5 when it resolves
  late), and ``cfg_ack`` rises at F5, or F6 at the latest.
- Counter increments are registered before they are added. TRIGGERS_LOST and
  LINK_DROPPED take an amount per cycle, the other counters a pulse.
- Bits above 15 of ``cfg_wdata`` are ignored, since no register has them.

Overlap tracker
---------------

- The tracker decodes the range on its claim inputs into a registered mask whenever the
  range changes, so a claim only adds the stored mask. The window control must therefore
  hold a claim's range on those inputs for one cycle before ``claim_valid``, and an
  assertion checks that it does. A claim counts at the edge that ends its cycle.
- A release is applied one cycle after ``release_valid``, from a mask registered in that
  cycle. The delay only holds the bins one cycle longer. The context that the release
  frees cannot be claimed again before the count has dropped, so a count never exceeds
  ``WINDOWS``.
- ``bin_idle`` is low for a bin that is held and also for a bin claimed in the current
  cycle, so the reclaimer never frees a bin in the cycle of its claim.
- Each count is 3 bits, and an assertion stops any claim or release that would wrap it.
  The counts are written in groups of 16 bins with one enable per group.

Reclaimer
---------

- A pass pointer P runs over the crossings in order, and the bins hold the crossings
  P to P + 255. P is passed when P + OFFSET is below t and below the crossing of the
  oldest trigger in the hold. An idle bin is then freed with turn (P + 256)[11:8], and a
  held bin is marked deferred. Both comparisons are registered and one cycle late, which
  only delays a pass.
- A deferred bin is freed once its reference count is zero, oldest first (bins at or
  above P[7:0] before those below it). Its turn is taken from P at the free, P[11:8] + 1
  for a bin below P[7:0] and P[11:8] otherwise, so a bin held through more than one turn
  gets the turn after its latest pass. When the pass and a deferred bin both need the
  free port in one cycle they take turns, and a pass that only defers its bin never
  waits.
- The choice of the next deferred bin takes two cycles. The first registers the
  candidates and the groups of 16 bins that hold one, and the second takes the oldest
  group and the lowest bin in it, leaving out the bins at the pass pointer and at the
  pick of that cycle. A deferred bin freed after a release therefore reaches the free
  port five cycles after ``release_valid`` (the tracker's delay, the count, two for the
  choice and the check) and the tile's input register two cycles later. A burst of
  deferred bins is still freed one per cycle, except that a cycle is lost when the only
  candidate of the chosen group is the bin being freed.
- The restart waits for ``restart_request``, then until every reference count is zero,
  and then frees one bin per cycle in crossing order, starting with the crossing
  t + ``AHEAD`` - 255 of the first cycle. It ends in the first cycle in which the bins hold
  t + ``AHEAD`` - 255 to t + ``AHEAD`` for the current t, with no free in that cycle.
  ``bin_restart`` is high from the core reset until the end of the first restart.
- The window control leaves every trigger accepted during a restart out of the hold.
  Such a trigger covers only crossings before the restart's end less ``ACCEPT``, whose
  hits the restart has cleared or dropped. At a large OFFSET its first crossing can lie
  below P after the restart, and keeping it in the hold would stop the pass there while
  the newest crossings lose their hits.
- ``horizon`` is t - OFFSET, registered. The window control starts a window once its
  last crossing is at or below it.
- When OFFSET is raised from a to b, the pass has already freed the crossings up to
  t - a into their next turn. A trigger at T whose window begins below the write's
  t - a therefore reads those bins as stale, which holds for the triggers of the first
  b - a crossings after the write. The pass then waits until t - b reaches it, and since
  the ring still holds 256 crossings ahead of it, no hit is lost meanwhile. Lowering
  OFFSET has no such effect.

Merge
-----

- Each tile's words wait in an eight-word ring behind a head register, nine words in
  all, which covers ``RD_CREDITS``. A word gets its event-buffer address as it arrives,
  from its window's next address in its tile part, so the arbitration starts from flops.
  The part addresses are summed in the cycle after the start.
- A header goes first. It is due in the cycle after its window's last data word is
  written, and a window with data words goes before one without. Otherwise the head word
  of the oldest window is written, the age being the window's place in the commit queue,
  and the lowest tile wins among heads of one window.
- The merge learns of a window at its start. The event number is assigned then, so it
  follows the claim order. The build time is counted per context from the first data
  word.
- The commit queue holds 8 events, and ``start_ready`` is low while it is full. Events
  commit in start order, one per cycle. ``release_valid`` rises in the cycle in which the
  header's write leaves the merge, and ``commit_point`` moves in the next cycle at the
  earliest.
- ``rd_credit`` is registered, one cycle after the word leaves its buffer. With the
  registers beside the tile the credit loop is 6 cycles, one more than planned in
  `Read-ahead and credits`_, which ``RD_CREDITS`` = 8 still covers.
- Assertions stop a word sent without a credit, a tile sending more words for a window
  than it reported, a write outside its window's region, and a start to a busy context or
  into a full commit queue.

Window control
--------------

- The pending queue holds ``WINDOWS`` + 2 triggers behind the window calculator, which
  holds one more. The queue moves into the calculator in the cycle the calculator's
  trigger is claimed, so a full queue still takes an accept in that cycle. An accept that
  finds the queue full is lost.
- The calculator holds the trigger's crossing T and its first crossing F = T - OFFSET.
  The claim is decided one cycle after the calculator is loaded and comes from a register,
  so the tracker has decoded its range by then. The claim takes the lowest free context.
  The tiles get the claim one register later than the tracker, so a claim passes as many
  registers from the tracker's count to a tile as a free does from the reclaimer's
  decision, and the tiles see claims and frees in the order the top made them. At most
  one claim is made every two cycles.
- Each loss (a full queue, triggers dropped by a restart, or an entry marked
  ``entry_dropped``) sets the lost-trigger flag of the next window claimed. A loss in the
  cycle of a claim goes to the window after it. ``count_lost`` gives the triggers lost in
  each cycle, up to ``WINDOWS`` + 3 in a restart.
- The first entry after a core reset and each entry with ``load`` set restart the ring.
  The pending queue and the calculator are emptied, a claim already decided still goes
  ahead, and an accept in the restarting entry waits. No claim is decided from the
  restarting entry until ``bin_restart`` falls. Windows in flight start as soon as they
  are allocated.
- The hold given to the reclaimer is the oldest waiting trigger not accepted during a
  restart (see `Reclaimer`_).
- The four size reports are summed in two registered steps, and the room is checked in
  the next cycle against a registered copy of 512 less the words between the allocation
  pointer and ``link_pointer``. A window is allocated once all four reports are in and
  1 + words fit, in claim order, at most one every two cycles.
- A window starts in claim order once it is allocated and its last crossing L is at or
  below ``horizon`` (L + OFFSET <= t), compared one cycle ahead, and while the merge is
  ready. At most one window starts every two cycles, so the merge's ready never misses a
  start in flight. ``win_start`` to the tiles and the start to the merge leave in the same
  cycle.
- Each context (range, trigger, flags, reports and allocation) sits behind a separate
  ``rwb_clock_gate``. Its enable register is set in the cycle before each write, which is
  why the size reports and the allocation reach a context one cycle after they are known.
  An assertion stops a context write with its gate closed.
- STATUS[0] takes ``window_busy``, which is high while a trigger waits or a context holds
  a window.

Bin reader
----------

- Sizing takes the claim that has waited longest and reads one aligned strip of 8 bins
  per cycle. A window of W bins from bin F is sized in ceil((F mod 8 + W) / 8) cycles,
  one to three, and its size report leaves the tile three cycles after its last strip
  (the strip register, the report register and the tile's output register). A strip of
  8 bins keeps the selection from the 256 bin states at 80 bits.
- A read goes to the oldest started window that has room for the words of its next
  bin, and every other such window whose next bin is the same takes it too.

Top level
---------

- Every ``clk_core`` port of a tile has a register on the top side, one copy per tile.
  Valid and level signals are reset with ``rst_core_n``, and the fields that go with a
  valid (claim, free, start, size report, word) load only with it. ``bin_restart`` resets
  high, so the tiles drop hits until the first restart has ended.
- The lanes go straight from the top pins to the tiles, which register them.
- The window contexts' gates are the top's regional clock gates. The merge's per-window
  registers have enables, for the fine-grained gates that synthesis adds.
- ``entry_enabled`` is used only inside the trigger receiver, and ``words_free`` is not
  used, since the window control keeps its own allocation pointer against
  ``link_pointer``.
