=========================
Linnet-RWB design review
=========================

The cases below broke the first plan of Linnet-RWB. Each row gives the case, the fix
taken into the specification and the test or run that covers it. Tests are runs of the
top-level testbench, given by their plusargs. The twelve sign-off runs are listed in the
testbench notes, and the directed cases (``make test-cases``) in the notes on the
directed cases. A test or run marked open does not exist yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The committed pointer jumped a whole event in one core cycle. A commit from 5 to
       32 flips five Gray bits at once, so ``clk_link`` can sample 37, send words that
       were never written, and then stale words for a whole turn.
     - high
     - Every crossing Gray pointer moves by at most one per source cycle. The committed
       pointer steps one word per core cycle toward the commit point.
     - RTL assertion on each crossing Gray pointer, ``+test=overlap +seed=3``, whose
       single-bin windows commit back to back and are checked word by word against the
       model, and ``+test=link_phase +seed=21`` (directed), the same bursts at 20 steps
       of 0.625 ns of the ``clk_link`` phase over one ``clk_link`` period, 120 events
       and 1,189 words checked against the model
   * - R2
     - The crossing count and the trigger crossed to ``clk_core`` separately. At offset
       20, bin 80 was freed at count 101 before the trigger of crossing 100 reached the
       pending queue, and its event silently lost that crossing. A trigger between the
       queue and its claim was not protected either.
     - high
     - One FIFO entry per crossing carries the count and the accept, and the core count
       is the last entry read. Triggers in the queue and the window calculator block
       freeing.
     - ``+test=phase +seed=8``, isolated triggers with hits only in their first bin,
       stepped by 0.25 ns over the ``clk_bx`` to ``clk_core`` phase, and the read-pipeline
       protocol model with the FIFO and calculator stages (``make model``, outside CI)
   * - R3
     - With the event buffer full a window held bins 200 to 215 for about 390 crossings.
       A trigger at crossing 560 covering bins 204 to 219 then took the old hits of
       crossings 204 to 215 as its own 460 to 471.
     - high
     - Bins, pending triggers and windows carry the turn. A bin of another turn is
       delivered as empty and the event is flagged stale.
     - ``+test=ring +seed=5``, windows held for hundreds of crossings behind a full event
       buffer and triggers 260 crossings after the burst, hit by hit against the model
   * - R4
     - ``rst_link_n`` alone reset the link read pointer from 250 to 0 while the core held
       its commit point at 300, so the link sent words 0 to 299 again, and a four-bit
       Gray jump could decode to a value never held. ``rst_core_n`` alone failed the
       same way.
     - high
     - A reset of one domain flushes each crossing by a handshake. Pointers are made
       equal only after the partner acknowledges, what was in flight is dropped and
       counted, and the link resumes at an event boundary.
     - ``+test=reset_link_mid_event +seed=21`` (directed), ``rst_link_n`` alone at its
       minimum length while one event goes out and the next is half written, and
       ``+test=reset_sweep +seed=10``. ``+test=reset_core_mid_window +seed=21``
       (directed), ``rst_core_n`` alone at its minimum length at seven points from word 32
       to word 224 of the merge's 256 writes of one event: no word of it on the link,
       every counter 0 and every register at its reset value after the restart, and
       the next event whole with number 0. ``rst_core_n`` alone also runs in
       mid-traffic in ``+test=reset_alone +seed=9``
   * - R5
     - Enable registers clocked from their gate's input saw the edge at about 1.4 ns
       against leaves at about 5 ns, which is 3.6 ns of skew inside a tile against the
       0.5 ns limit, plus hold padding on every path from them.
     - high
     - Enable registers are leaves balanced with every other flop, placed beside their
       gate and driving only it, with about 4 ns and no logic on the path. Tile input
       registers are balanced with the leaves.
     - clk_core latency and skew table by region at both corners, enable registers
       included, after the first tile and top clock trees. The table in the integration
       notes was generated on the final layouts of release 1.0 (run r14, as in r13), 0.269 ns of
       skew within each tile and 0.534 ns across the block at the slow corner
   * - R6
     - Bins were read one per crossing as they passed the latency, so a width-16 window
       of 3 hits per bin took about 51 cycles to build against the limit of 28. The
       limit held only up to width 8.
     - medium
     - A window starts reading once its last bin is past the latency and then reads at
       the merge rate, so an isolated window's build time is the merge's alone.
     - ``+test=workload +seed=2`` at widths 8 and 16, each header's build time and
       ``window_cycles`` (26.95 and 27.00 cycles). The bench prints the figure, and the
       limit of 28 is judged from it, not by the bench
   * - R7
     - Window A, claimed 8 crossings late, re-read shared bins, and delivering to every
       claiming window with room gave them to window B a second time. B then overran
       its region.
     - medium
     - A read is delivered only to windows whose next bin it is and whose read-ahead has
       room.
     - ``+test=overlap +seed=3``, bursts of ``WINDOWS`` + 1 to ``WINDOWS`` + 3
       overlapping windows, so that the last wait for a context, hit by hit against the
       model, and at its end ``WINDOWS`` + 1 windows whose last trigger takes the oldest
       context again while the newest window still delivers. The merge's RTL assertion
       that every data word lands after its window's header and within its region
       (``rwb_merge``, the header taking the region's first word) holds in every run. It failed at 10.1 us of ``+test=basic +seed=1``, in
       Verilator and in four-state simulation, on a copy of the RTL whose tile parts
       started one word late
   * - R8
     - Offset 255 never lets a bin pass the latency, so the block hung. Raising the
       offset from 20 to 100 in traffic made the next trigger claim freed bins and send
       an empty event with no counter moved.
     - medium
     - OFFSET is taken only in W + ACCEPT to 255 - 6 W - MARGIN. OFFSET, WIDTH, ACCEPT and
       PILEUP are written only with triggers disabled and no window in flight. Other
       writes are refused and flagged.
     - ``+test=registers +seed=6``, writes of OFFSET 255 and of 20 to 100 with triggers
       enabled, both refused, ``+test=ring +seed=5``, a write refused while windows
       are in flight, and ``+test=offset_bound +seed=21`` (directed), isolated windows
       of full bins at the upper bound for widths 1, 2, 3, 8 and 16, every hit
       delivered and no flag set, with a write one above the bound refused. It runs
       again at ``+seed=23`` and at ``+seed=22 +accept=0``, the lowest ACCEPT, where
       only the one-bin window can be filled (992 hits delivered of 992)
   * - R9
     - With ``trg_bcr`` every 3,564 crossings the count ran 234, 235, 0. A trigger at
       count 10 with offset 30 then claimed bins 236 to 239, which were never filled.
     - medium
     - The crossing count runs on. ``trg_bcr`` loads the preset only when armed with
       triggers disabled, and later pulses are counted and ignored.
     - ``+test=bcr +seed=7``, ``trg_bcr`` pulses 3,564 crossings apart with triggers on
       and just after each pulse, against the model
   * - R10
     - At full occupancy a width-16 window is 129 words. Three triggers 3 crossings apart
       at offset 160 held the last window's bins past their next turn, and later events
       lost hits with neither flag set.
     - medium
     - A hit dropped because its bin is still held is counted and sets lost_next, which
       survives the free and is reported by the events of the hit's own turn.
     - ``+test=ring +seed=5``, full lanes at width 16 and offset 160 with triggers 3
       crossings apart, flags and counters against the model, and ``+test=reset_alone
       +seed=9``, which drops a hit on lane 0 of every tile during a restart and requires
       the bin-lost flag of the window over its bin
   * - R11
     - Flat 784 um SRAMs stacked in a tile about 870 um wide left about 88 um of side
       margin for about 430 bank signals, since no signal crosses an SRAM north to
       south.
     - medium
     - The SRAMs are rotated by 90 degrees in two facing pairs, with their pins toward
       two north-south channels of bank logic. TopMetal1 straps join their rotated Metal4
       supply pins.
     - first tile floorplan, power grid check and global route, with overflow and the
       layout picture (the routed tiles from r06 on, with no overflow and
       the layout picture in their records, and the sign-off grid check in the whole runs
       of r11 and later)
   * - R12
     - Per window and tile the pileup table, read-ahead and packing take about 870 to
       1,280 flops. With scan flops and the real SRAM sizes a tile at 62% is about
       1.9 mm2 at ``WINDOWS`` = 6 and the die about 9 mm2, against the estimated 6
       (estimates).
     - medium
     - No change to the requirements. Per-window state uses compact encodings (4-bit
       crossing offsets). ``WINDOWS`` is set from the first synthesis, and the outline is
       derived from the measured area at 62%.
     - trial synthesis with scan flops at ``WINDOWS`` = 3 and 7 (flops, cells, area),
       then a placement at 62%. The tile was placed at 62% from r06 on, and its area by
       unit at three windows, with a trial at four, is in the specification's section
       "Size and area by unit", with the trial at seven windows (run t7: 65,901 cells,
       12,471 flops, 1,468,535 um2, 5,386 cells and 1,000 flops per window). The
       placement at 62% was not repeated at seven windows
   * - R13
     - The top's grid on TopMetal1 and TopMetal2 had no layer to cross the event-buffer
       SRAMs' vertical Metal4 supply pins. The two SRAMs also covered 1,371 um of the
       band under tiles 2 and 3, across the paths of lanes 4 to 7 and the tiles' ports.
     - medium
     - A Metal5 macro grid covers the event buffer. Tile pins are grouped mid-edge, and
       the SRAMs stand between pin groups, never across a tile's pins or a lane's path.
     - top power grid check, macro and grid checks of the first placed top, and global
       route of lanes 4 to 7 (the routed tops from r07 on, with no overflow, and the
       sign-off grid and macro checks in the whole runs of r11e and later)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - S1
     - Reads have priority at the banks. At width 16 with every hit in tile 0's bank 0
       and late windows re-reading, reads fill every cycle, the write queue overflows,
       and hits are lost with no flag.
     - high
     - At its queue threshold the bank refuses reads so that the writes drain. A hit
       that still finds the queue full is counted as lost and sets its bin's lost flag.
     - ``+test=bank_starvation +seed=21`` (directed)
     - passes: every hit of tile 0 stored, none lost
   * - S2
     - Loading the crossing count, or resetting ``clk_bx`` alone, moves the count away
       from the turns held by the bins, so the bins stay in old turns and every later
       hit is dropped.
     - high
     - The entry after a load or a ``clk_bx`` reset carries ``load``, and the top
       restarts the ring, freeing every bin into the turn of the new count.
     - ``+test=count_jump +seed=21`` (directed), a load of 0 and ``rst_bx_n`` alone at
       count 0x05F0 with windows in flight, then windows over all bins
     - passes
   * - S3
     - A domain's reset cleared its FIFO pointers asynchronously, before the handshake
       could tell the partner, which then read a pointer that jumped.
     - high
     - FIFO pointers and handshake flops are off the asynchronous reset. The flush
       handshake stops both sides before the pointers are made equal.
     - ``+test=hit_reset_mid_fifo +seed=21`` (directed), ``rst_hit_n`` alone with the
       lane FIFOs empty and their pointers mid-range, then all resets together, and
       ``+test=reset_sweep +seed=10`` and ``+test=reset_together +seed=11``
     - passes
   * - S4
     - A link reset cleared the event-buffer pointers under windows that already held
       regions, so their words landed in space the link would reuse.
     - high
     - The core keeps its pointers and regions through a link reset, and the link's read
       pointer is loaded with the core's commit point.
     - ``+test=reset_link_mid_event +seed=21`` (directed)
     - passes: the half-written event arrives whole or is dropped and counted
   * - S5
     - A core reset during a register access left the register port waiting for an
       acknowledge that never came.
     - medium
     - The front end passes the access by a level handshake, so an access in flight
       completes after the core reset ends.
     - ``+test=reset_core_register +seed=21`` (directed), and ``+test=reset_sweep
       +seed=10`` at each half cycle of a read and a write
     - passes. Whether an access performed before the reset is repeated after it is
       not specified

Flush handshake under a core reset
==================================

These rows come from the handshake sweeps of the unit benches, which place ``rst_core_n``
at its minimum length in each core cycle of ``flush_m``'s low time and of the request's
crossing, alone and with the partner's reset.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - H1
     - A core reset in the trigger FIFO's low time, after ``clk_bx`` had seen
       ``flush_m`` fall, let the core leave its flush before the writer stopped. An entry
       written during the core reset, with its accept and ``enabled`` set, was read after
       the reset and became a trigger.
     - high
     - After a reset that finds it in the low time, the core holds its flush 9 cycles
       past the reset level, longer than the writer takes to stop and raise a new
       request.
     - trigger receiver unit bench, handshake sweep (208 cases)
     - passes: no entry of a core reset is read after it in 12 seeds, where 7 of 8 seeds
       read one before the fix
   * - H2
     - After a core reset whose link request crossed after the reset level had gone, the
       event buffer took the link's old sent pointer as its view and reported a drop of up
       to 1,023 words (693 in one case), and it passed an event committed just after the
       release as sent without a count.
     - medium
     - The core's view of the link stays at the cleared commit point until the flush
       takes the pointers, and only the reset level clears it without a count.
     - event buffer unit bench, handshake sweep (216 cases), words balanced by epoch
     - passes in 12 seeds, where one run had 58 miscounted epochs before the fix
