=============================
Linnet-RWB integration notes
=============================

Linnet-RWB sits in the strip above the link block, with its lanes and link word on the
south edge facing that block and its trigger, register and test pins on the west edge.
It is delivered as one hardened block (``linnet_rwb``) that contains four instances of
the hardened tile ``rwb_tile``. The figures below are those of release 1.0.2, run r22,
unless a row names another run.

Outline and placement
=====================

The die is sized from the placed cell and macro area at 62% utilization and is twice as
wide as tall. The block is placed unmirrored (R0). The origin of all coordinates below
is the die's south-west corner.

=================== ========================== ==========================================
item                size                       note
=================== ========================== ==========================================
``linnet_rwb`` die  4,570.08 x 2,286.90 um     10.45 mm2, ratio 1.998
``rwb_tile`` die    1,112.64 x 1,848.42 um     2.06 mm2, four in a row along the north edge
tile channels       19.68 um                   between neighbouring tiles
band                south of the tiles         62.03% utilization at the floorplan
=================== ========================== ==========================================

The tiles and the event buffer's SRAMs are fixed as follows (lower-left corner, R0).

======================================== ==================================== ==================
instance                                 master                               origin (um)
======================================== ==================================== ==================
``u_tile0``                              ``rwb_tile``                         (30.24, 408.24)
``u_tile1``                              ``rwb_tile``                         (1,162.56, 408.24)
``u_tile2``                              ``rwb_tile``                         (2,294.88, 408.24)
``u_tile3``                              ``rwb_tile``                         (3,427.20, 408.24)
``u_event_buffer.u_sram_high.u_macro``   ``RM_IHPSG13_2P_512x32_c2_bm_bist``  (1,941.60, 177.66)
``u_event_buffer.u_sram_low.u_macro``    ``RM_IHPSG13_2P_512x32_c2_bm_bist``  (3,073.92, 177.66)
======================================== ==================================== ==================

The tiles end 30.24 um inside the west, east and north edges. The band below them, from
the south edge to y = 408.24 um, holds the top's logic and the two event-buffer SRAMs.

Signals route on Metal2 to Metal5. The block's power grid is on TopMetal1 and TopMetal2,
so chip wiring may not cross the block on any layer.

Pins and their order
====================

Signal pins are on Metal4 along the south edge (0.96 um pitch within a group) and on
Metal3 along the west edge (0.84 um pitch). The north and east edges carry no signal
pins.

The tables below give the order of the signal pins along each edge, group by group.
Within each bus the bits count upwards from west to east or from south to north. The
read-back of the hand-off views takes the top's pin order from these tables and fails on
a line of them that it cannot read, so each entry is a pin (``clk_core``) or a range of
bits (``hit_data[0]`` to ``hit_data[31]``).

South edge, west to east:

========== ===============================================================================
group      pins in order
========== ===============================================================================
lane 0     ``hit_valid[0]``, ``hit_data[0]`` to ``hit_data[31]``
lane 1     ``hit_valid[1]``, ``hit_data[32]`` to ``hit_data[63]``
lane 2     ``hit_valid[2]``, ``hit_data[64]`` to ``hit_data[95]``
lane 3     ``hit_valid[3]``, ``hit_data[96]`` to ``hit_data[127]``
clocks     ``clk_core``, ``clk_hit``
lane 4     ``hit_valid[4]``, ``hit_data[128]`` to ``hit_data[159]``
lane 5     ``hit_valid[5]``, ``hit_data[160]`` to ``hit_data[191]``
lane 6     ``hit_valid[6]``, ``hit_data[192]`` to ``hit_data[223]``
lane 7     ``hit_valid[7]``, ``hit_data[224]`` to ``hit_data[255]``
link       ``clk_link``, ``link_valid``, ``link_first``, ``link_data[0]`` to
           ``link_data[63]``
========== ===============================================================================

Lanes 2T and 2T+1 lie under tile T. ``clk_core`` is placed at the middle of the edge
(x = 2,284.80 um), with ``clk_hit`` just east of it (x = 2,288.64 um). The groups span
the following positions.

================== ===================== =========================
group              first pin             x from to (um)
================== ===================== =========================
lanes 0 and 1      ``hit_valid[0]``      483.36 to 545.76
lanes 2 and 3      ``hit_valid[2]``      1,615.68 to 1,678.08
clocks             ``clk_core``          2,284.80 to 2,288.64
lanes 4 and 5      ``hit_valid[4]``      2,748.00 to 2,810.40
lanes 6 and 7      ``hit_valid[6]``      3,880.32 to 3,942.72
link               ``clk_link``          3,962.88 to 4,026.24
================== ===================== =========================

West edge, south to north:

========== ===============================================================================
group      pins in order
========== ===============================================================================
trigger    ``clk_bx``, ``trg_accept``, ``trg_bcr``
registers  ``clk_cfg``, ``cfg_req``, ``cfg_write``, ``cfg_addr[0]`` to ``cfg_addr[7]``,
           ``cfg_wdata[0]`` to ``cfg_wdata[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to
           ``cfg_rdata[31]``
resets     ``rst_core_n``, ``rst_hit_n``, ``rst_link_n``, ``rst_bx_n``, ``rst_cfg_n``
test       ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[22]``,
           ``scan_out[0]`` to ``scan_out[22]``
========== ===============================================================================

The west edge's pins run from y = 163.80 um to 273.84 um.

The LEF view gives the shape of each pin. The ports themselves are described in the
Linnet-RWB interface, section Top ports.

Clocks
======

All five clocks are mutually asynchronous and must run continuously, also while their
resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - clock
     - frequency
     - source
     - pin and latency
   * - clk_core
     - 128 MHz
     - chip clock generator
     - middle of the south edge, with an insertion delay of at most 5.1 ns
   * - clk_hit
     - 80 MHz
     - link block receivers
     - south edge beside ``clk_core``. The lanes are timed against the pin, so the latency
       to the lane capture registers is part of their budget.
   * - clk_link
     - 80 MHz
     - link block serializer
     - south edge beside the link word. The word must be out 5.6 ns before the next
       edge, timed against the pin, so the latency to the link output registers is part
       of the budget.
   * - clk_bx
     - 40 MHz
     - bunch clock
     - west edge
   * - clk_cfg
     - 10 MHz
     - register host
     - west edge

Skew of ``clk_core`` is at most 0.8 ns across the block and 0.5 ns within a tile. The
block's timing views include its clock trees in every arc, so the chip balances each tree
to the block's pin. The measured latency of every clock is given in the section Clock
latency and skew below, and the slack left at each interface in the section Interface
slack.

Resets
======

The five resets are active low with asynchronous assert. Each is synchronized inside the
block, so the chip may drive them from any clock or none. Each pin must stay low for at
least the time below, and the resets may be asserted and released in any order. The
minimum is 8 cycles of the reset's domain clock, which covers the synchronizers and the
first half of each flush handshake from any power-up state.

========== ========== ==================================================================
reset      minimum    ports closed, from the pin rising
========== ========== ==================================================================
rst_core_n 62.5 ns    hit lanes 36 clk_hit cycles, triggers 11 clk_bx cycles, link 14
                      clk_link cycles, and a waiting register access is performed within
                      3 core cycles of the core's release
rst_hit_n  100 ns     hit lanes 11 clk_hit cycles
rst_link_n 100 ns     link 9 clk_link cycles
rst_bx_n   200 ns     triggers 10 clk_bx cycles
rst_cfg_n  800 ns     register port 6 clk_cfg cycles
========== ========== ==================================================================

A transfer in the first cycle after the pin rises is never taken, and one after the
bound is always taken. In between it may be taken or dropped. The register port waits
instead, since the host holds ``cfg_req``.

What each reset does alone at the ports:

- ``rst_core_n`` stops the core, the tiles and the event buffer. The link sends nothing
  while the core is in reset, and every word in the event buffer and every lane and
  trigger entry in flight is dropped without a count. After the release a restart of the
  ring follows (about 370 core cycles), during which hits are dropped and counted as lost
  and triggers wait in the pending queue. Event numbers start again at 0, and the first
  word sent is a header. The first event can carry the lost-trigger flag when the
  trigger FIFO's flush request reaches the core late, as the Linnet-RWB specification,
  section Effect of each reset, gives. A register access waits and ``cfg_ack`` rises
  within 6 ``clk_cfg`` cycles after the pin rises.
- ``rst_hit_n`` closes the lanes. The lane FIFO entries in flight are dropped and counted
  as lane FIFO drops, and hits that arrive during the reset are dropped and not counted.
  Triggers and the link carry on.
- ``rst_link_n`` stops the link at once. Committed words not yet sent are dropped and
  counted in LINK_DROPPED, and so is every event that commits while the link is in reset.
  Events not yet committed are kept, so a long link reset holds no bins, and the first
  word after the reset is a header.
- ``rst_bx_n`` clears the crossing count to 0 and the trigger capture. The trigger FIFO is
  flushed, the next event has its lost-trigger flag set if the flush dropped entries, and
  the core restarts the ring as after a core reset.
- ``rst_cfg_n`` abandons an access in flight at the register port, and ``cfg_ack``
  stays low. If the host still holds ``cfg_req`` after the reset, the access is started
  again, so a write can be performed twice.

The Linnet-RWB specification, section Resets, gives the handshakes behind these times.

Power
=====

The block has one supply pair, VDD and VSS, and the VDDARRAY pin of each SRAM is joined
to VDD inside. Both pins are straps on TopMetal2 that run east to west across the die.

=========== ========= ======================================== ===============================
pin         straps    position (um)                            size (um)
=========== ========= ======================================== ===============================
VDD         44        y = 67.74 + 50k, k = 0 to 43 (centres)   4 wide, x from 30.24 to 4,539.84
VSS         45        y = 42.74 + 50k, k = 0 to 44 (centres)   4 wide, x from 30.24 to 4,539.84
=========== ========= ======================================== ===============================

Inside, the tiles have their grid on Metal5 and TopMetal1, and the top joins their
TopMetal1 pins from TopMetal2. The top's grid is on TopMetal1 and TopMetal2, with a
Metal5 grid over the event-buffer SRAMs.

Feeding the straps
------------------

The block's static IR drop budget is 3% per rail from its supply pins, split as 2% in a
tile and 1% in the top. The static IR drop of the top, 0.061% on VDD and 0.051% on VSS
(sign-off in r22), holds when the chip feeds each strap along its whole length, for
example by bumps or pad openings along each strap at a pitch much shorter than the die. The sign-off
feeds each strap over its whole pin shape, which stands for such a connection. The figure
counts the whole block's 147.31 mW, the four tiles' 33.24 mW each included, which each
tile draws at its TopMetal1 pins (27.7 mA per rail per tile). The drop from a tile's
pins to its cells is 1.24% (r22), so a tile cell sees at most about 1.3% from the
block's pins.

A chip that joins the straps only at the die's east and west edges leaves each strap
4,509.6 um long between its feeds. The estimate for that case, on the layout and power
of r11e, is 0.41% on VDD (4.94 mV) and 0.39% on VSS (4.63 mV), both worst at
``u_tile1`` in the middle of the die (run r12, an estimate from the sign-off's power and
drop checks with feed points at the straps' ends). Such a connection still meets the
top's 1%, and with the tile's 1.24% a tile cell then sees about 1.65%, within the 3%
per rail. A chip that feeds the straps at fewer points than both ends of each strap is
not covered by either figure.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/<level>/``, each from
the level's final routed database and stream, and ``make handoff-check`` reads them back.
The files below were built from the final layouts of release 1.0.2 in run r22, where
``make handoff-check`` read them back in 14 sessions and passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``<level>.gds``
     - the layout. The top's stream already holds its four tiles and the SRAMs, and is
       checked to have a layout under every cell and as many tiles and SRAMs as the netlist
   * - ``<level>.v``, ``<level>.pg.v``
     - routed Verilog netlist, without and with the VDD and VSS connections
   * - ``<level>.lef``
     - abstract with the signal pins, the supply pins and every routing layer blocked over
       the die
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of mode ``func``, each written in a session with its corner alone.
       The tile's are the views that the top was built and signed off with, written
       without a driving cell on any port. The top's are written without a driving cell
       on the clock ports.
   * - ``<level>.slow.spef``, ``<level>.fast.spef``
     - extracted parasitics of the routed layout
   * - ``<level>.<mode>.<corner>.sdc``
     - constraints of ``func`` and ``shift`` at each corner, written out as plain values
   * - ``<level>.pins.tsv``
     - every pin shape with its name, direction, edge, layer and centre in um
   * - ``<level>.blocks.tsv``
     - outline of each placed tile and SRAM

The extraction rules hold one model. We extract the layout once and scale each
capacitance by 1.12 for the slow file and by 0.88 for the fast one, which are the factors
that sign-off applies to its extraction. The top's Liberty and both levels' constraints
are timed on these files, and the typical ones on the unscaled extraction. The tile's
Liberty comes from the flow's views, which time every corner on the unscaled extraction
(see the notes below).

Our constraints count the port budgets from the mean ``clk_core`` (or other clock) arrival
at the registers, through a helper of the sign-off installation that the chip's timer does
not have. The hand-off SDC is therefore the timer's record of the constraints after they
were read on the routed layout with that corner's parasitics. Clocks, uncertainty, case
analysis, derates, drivers, loads, port delays and exceptions appear as numbers, and each
port delay names the register clock pin nearest the mean arrival with ``-reference_pin``.
That pin can change with the corner, so there is one file for each mode and corner. Each
file starts with ``set_units -time ns -capacitance pF``, so that a timer whose libraries
count in other units stops at once.

We compared the twelve files with the constraints that sign-off timed on the same layouts.
Apart from the order of the exceptions and the unit in which sign-off records the 20 fF
loads, they hold the same commands and values. On the views of release 1.0 most
reference pins name another register than sign-off's at every corner, the typical one
included, since the register nearest the mean arrival is chosen on our extraction and
sign-off's extraction differs from it. At the typical corner, where neither is scaled,
sign-off's extraction gives the tile's ``clk_core`` sinks a mean arrival 0.053 ns later
than ours (1.210 against 1.157 ns, run r16).

Every port delay of one clock names the same pin. The table below gives, for each level,
mode and clock, how far that pin's arrival lies from the mean arrival of its clock (the
pin's arrival less the mean). The pin's arrival is taken midway between its early and
late arrival, which undoes the constraints' symmetric 5% derates as the mean does. Each
entry is measured on the parasitics that the file was written with, and then on those of
the level's sign-off run at the same corner. The ports column counts the ports of the
port delays and names their groups. The lanes and the link word are counted from the pin in
``func``, so their clocks name a reference pin only for the scan ports there. ``make
release`` writes the table, since it passes ``HANDOFF_NOTES`` to ``make handoff``. The
table below was written in release run r22 on the views of release 1.0.2.

.. reference pin table, generated: begin

This table is generated by ``scripts/reference_table.py`` from the constraints that
``make handoff`` writes. Each entry gives the offset on the hand-off's parasitics of the
corner, then on those of the level's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 34 12 12 12

   * - level
     - mode
     - clock
     - ports
     - slow (ps)
     - typ (ps)
     - fast (ps)
   * - linnet_rwb
     - func
     - clk_bx
     - 4 (scan_*, trg_*)
     - -0.3 / -4.0
     - +0.0 / +1.6
     - -0.0 / +2.3
   * - linnet_rwb
     - func
     - clk_cfg
     - 77 (cfg_*, scan_*)
     - -0.0 / +0.4
     - +0.4 / +0.7
     - +0.0 / +0.4
   * - linnet_rwb
     - func
     - clk_core
     - 30 (scan_*)
     - -0.2 / +24.1
     - +0.0 / +51.4
     - -0.0 / +23.4
   * - linnet_rwb
     - func
     - clk_hit
     - 10 (scan_*)
     - +0.0 / +0.1
     - +0.0 / +0.1
     - +0.0 / +0.1
   * - linnet_rwb
     - func
     - clk_link
     - 2 (scan_*)
     - -3.8 / -12.3
     - +0.1 / -10.2
     - +0.0 / -8.8
   * - linnet_rwb
     - shift
     - clk_bx
     - 4 (scan_*, trg_*)
     - -0.3 / -4.0
     - +0.0 / +1.6
     - -0.0 / +2.3
   * - linnet_rwb
     - shift
     - clk_cfg
     - 77 (cfg_*, scan_*)
     - -0.0 / +0.4
     - +0.4 / +0.7
     - +0.0 / +0.4
   * - linnet_rwb
     - shift
     - clk_core
     - 30 (scan_*)
     - -0.2 / +24.1
     - +0.0 / +51.4
     - -0.0 / +23.4
   * - linnet_rwb
     - shift
     - clk_hit
     - 274 (hit_*, scan_*)
     - +0.0 / +0.1
     - +0.0 / +0.1
     - +0.0 / +0.1
   * - linnet_rwb
     - shift
     - clk_link
     - 68 (link_*, scan_*)
     - -3.8 / -12.3
     - +0.1 / -10.2
     - +0.0 / -8.8
   * - rwb_tile
     - func
     - clk_core
     - 174 (bin_*, cfg_*, rd_*, rst_*, scan_*, stat_*, tile_*, win_*)
     - -0.0 / +17.8
     - +0.0 / -9.7
     - +0.0 / -13.9
   * - rwb_tile
     - func
     - clk_hit
     - 3 (rst_*, scan_*)
     - +0.0 / -7.6
     - +0.1 / +4.8
     - +0.0 / +0.8
   * - rwb_tile
     - shift
     - clk_core
     - 173 (bin_*, cfg_*, rd_*, scan_*, stat_*, tile_*, win_*)
     - -0.0 / +17.8
     - +0.0 / -9.7
     - +0.0 / -13.9
   * - rwb_tile
     - shift
     - clk_hit
     - 68 (hit_*, scan_*)
     - +0.0 / -7.6
     - +0.1 / +4.8
     - +0.0 / +0.8

.. reference pin table, generated: end

Note the following about the views:

- The tile's Liberty files are copies of the flow's views of the tile, which the top was
  built with and signed off with, so the top's netlist is timed in the chip on the same
  tile models as in sign-off. Those views time the slow and fast corners on the unscaled
  extraction. In a model of the tile timed on the hand-off's scaled parasitics, as
  release 1.0 shipped it, the ``clk_core`` insertion at the smallest clock slew is 0.042
  (earliest) to 0.063 ns (latest) later at the slow corner and 0.019 to 0.027 ns earlier
  at the fast one. Timed with those models in place of the views, the top's
  sign-off slack and electrical checks (run r16) passed with the recorded worst slack
  unchanged, setup +1.490 ns and hold +0.090 ns. The worst setup moved from +5.107 to
  +5.097 ns at the fast corner in ``func`` and from +23.250 to +23.058 ns at the slow
  corner in ``shift``. The record holds the worst slack, which did not move, so the
  difference lies within its 2%.
- The timing models leave out the exceptions that have ``-to``, which are the clock
  crossings inside each level.
- The clock latency and interface slack tables are written by ``make checks-route`` and
  are not copied into ``build/handoff/``.

Read-back
---------

``make handoff-check`` starts a fresh OpenROAD session for each level, mode and corner. It
reads the netlist with the slow parasitics at the slow and typical corners and with the fast
ones at the fast corner, then the corner's constraints. The top is read with the tile's
hand-off abstract and Liberty. One more session for each level compares the pins of the
netlist, the abstract, the Liberty at all three corners and the pin list. A session fails
in the following cases:

- a view is missing or empty,
- ``read_lef``, ``read_liberty``, ``read_verilog``, ``link_design``, ``read_spef`` or
  ``read_sdc`` prints a warning or an error, or any line of the session's log starts with
  ``[WARNING`` or ``[ERROR``, which also catches a reader that prints past the script's
  own capture,
- ``report_parasitic_annotation`` finds a driver without parasitics, in full or in part,
  unless its net has no load and so no wire,
- one view lacks a pin that another has, or gives it another direction, or a signal pin
  of the abstract lies off the layer or the centre that the pin list gives,
- at the top, a pin is off the order given in Pins and their order above. Within each bus the bits
  count upwards from west to east or from south to north, every pin of lanes 2T and 2T+1
  lies within the outline of ``u_tile<T>``, and ``clk_core`` lies within 2 um of the middle
  of the south edge.

The tile's pins are only held to lie on an edge, since no order is specified for them.

On the views above all sessions pass. The top has 65 drivers without a load, the 64
read outputs of the event buffer's SRAMs on their write port (``A_DOUT``) and one buffer
output that drives nothing. The worst slack that the
sessions read is given below for reference only, since the top is timed there on the
tile's hand-off Liberty.

============ ====== ==================== ====================
level        mode   slow setup / hold    fast setup / hold
============ ====== ==================== ====================
rwb_tile     func   +0.781 / +0.320 ns   +2.690 / +0.083 ns
linnet_rwb   func   +1.483 / +0.258 ns   +5.315 / +0.093 ns
============ ====== ==================== ====================

We ran the check once on each of three scratch copies of these views, with
``HANDOFF_READ`` naming the copy, and each failed as follows:

- the tile's abstract without the pin ``rd_credit``:
  ``FAIL rwb_tile.lef lacks 1 pins: rd_credit``,
- the tile's slow SPEF cut off after 60% of its lines:
  ``FAIL read_spef rwb_tile.slow.spef: STA-1670`` (``line 2064875, syntax error``),
  followed by 14,565 drivers without parasitics,
- the top's pin list with the positions of ``hit_valid[0]`` and ``hit_valid[1]``
  exchanged: ``FAIL south edge: pin 1 is hit_valid[1], the pin order gives hit_valid[0]``.
- the top's netlist with one buffer's input pin renamed from ``A`` to ``Z`` (on the
  views of release run r14): ``FAIL link_design linnet_rwb: [WARNING STA-0201] ...
  instance _31034_ port Z not found``, two SPEF warnings that the instance is not
  connected to its net, and ``FAIL linnet_rwb func.slow: 3 warnings or errors in the log``.

Run a2 spoiled further copies of release 1.0's top views, and each failed alone:

- ``hit_data[63]`` moved to x = 1,150 um in the abstract and the pin list:
  ``FAIL lane 1 pin hit_data[63] at x 1150.000 um is not under u_tile0``,
- ``clk_core`` moved to x = 2,280 um in both: ``FAIL clk_core at x 2280.000 um, the middle
  of the edge is at 2285.04 um``,
- the abstract alone with ``hit_data[63]`` moved, which the check of each abstract pin
  against the layer and centre of the pin list finds,
- copies of these notes with ``rst_hit_n`` and ``rst_link_n`` exchanged, without the south
  edge's table, with a range that cannot be read, and no notes at all, since the pins
  session reads the order from the tables of Pins and their order above.

Clock latency and skew
======================

Latency is counted from the block's clock pin to each clock pin, late and rising, at the
slow and fast corners with the constraints' 5% derate. The ``clk_core`` rows follow the
regions of the layout:

- the band's flops in three regions by unit (west: trigger, registers and windows,
  middle: tracker, reclaimer and merge, east: event buffer and link) and the top's
  registers toward and from the tiles,
- the event buffer's two SRAM clock pins in a row of their own,
- for each tile, its bank SRAM clock pins, its input registers (the flops that its data
  inputs reach), its output registers (the flops that reach its outputs), its other
  flops and the whole tile,
- the whole block last.

The other clocks are measured at the registers beside their ports:

- ``clk_hit`` at the lane capture registers, the flops inside each tile that the lane
  inputs reach,
- ``clk_link`` at the link output registers, the flops that reach the link word,
- ``clk_bx`` at the trigger capture registers, the flops that ``trg_accept`` and
  ``trg_bcr`` reach,
- ``clk_cfg`` at the register port's capture registers (reached from its inputs) and its
  output registers (those that reach ``cfg_ack`` and ``cfg_rdata``).

A tile's rows add the arrivals inside the tile, measured in the tile's database from its
clock pin at the same corner, to the arrival at that instance's pin. Only ``clk_core`` has
limits, given in Clocks above. The lanes and the link word are timed against their clock
pins, so the latency of ``clk_hit`` and ``clk_link`` is part of their budgets, and the
interface slack below shows what is left. Both corners are timed on one
extraction of each final layout, without the corner factors of the hand-off's
parasitics. ``make checks-route`` measures the rows on the final layouts, and
``scripts/latency_table.py --notes doc/integration.rst`` writes them into the table
below, which it replaces whole, as ``make signoff`` does. The table below was written in
run r21 on the layouts of release 1.0.2, and release run r22 wrote it again unchanged.

.. clock latency table, generated: begin

This table is generated by ``scripts/latency_table.py`` from the clock latency check on
rwb_tile from final.odb, SPEF rwb_tile.final.spef; linnet_rwb from final.odb, SPEF
linnet_rwb.final.spef.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 15 8 15 8

   * - clock
     - region
     - sinks
     - slow, min to max (ns)
     - slow skew (ns)
     - fast, min to max (ns)
     - fast skew (ns)
   * - clk_core
     - band west (trigger, registers, windows)
     - 1291
     - 2.981 to 3.245
     - 0.264
     - 1.292 to 1.410
     - 0.118
   * - clk_core
     - band middle (tracker, reclaimer, merge)
     - 5332
     - 2.982 to 3.306
     - 0.325
     - 1.293 to 1.442
     - 0.149
   * - clk_core
     - band east (event buffer, link)
     - 168
     - 2.995 to 3.269
     - 0.274
     - 1.299 to 1.409
     - 0.110
   * - clk_core
     - band tile ports
     - 666
     - 2.998 to 3.270
     - 0.272
     - 1.298 to 1.439
     - 0.140
   * - clk_core
     - event-buffer SRAM clock pins
     - 2
     - 2.972 to 3.138
     - 0.166
     - 1.305 to 1.363
     - 0.058
   * - clk_core
     - u_tile0 bank SRAM clock pins
     - 4
     - 2.944 to 2.968
     - 0.024
     - 1.300 to 1.312
     - 0.012
   * - clk_core
     - u_tile0 input registers
     - 64
     - 3.065 to 3.129
     - 0.064
     - 1.338 to 1.364
     - 0.026
   * - clk_core
     - u_tile0 output registers
     - 99
     - 3.045 to 3.108
     - 0.063
     - 1.340 to 1.373
     - 0.033
   * - clk_core
     - u_tile0 other flops
     - 7674
     - 3.025 to 3.133
     - 0.108
     - 1.335 to 1.381
     - 0.046
   * - clk_core
     - u_tile0
     - 7841
     - 2.944 to 3.133
     - 0.189
     - 1.300 to 1.381
     - 0.081
   * - clk_core
     - u_tile1 bank SRAM clock pins
     - 4
     - 2.831 to 2.855
     - 0.024
     - 1.254 to 1.266
     - 0.012
   * - clk_core
     - u_tile1 input registers
     - 64
     - 2.952 to 3.016
     - 0.064
     - 1.292 to 1.318
     - 0.026
   * - clk_core
     - u_tile1 output registers
     - 99
     - 2.932 to 2.995
     - 0.063
     - 1.294 to 1.327
     - 0.033
   * - clk_core
     - u_tile1 other flops
     - 7674
     - 2.912 to 3.020
     - 0.108
     - 1.289 to 1.335
     - 0.046
   * - clk_core
     - u_tile1
     - 7841
     - 2.831 to 3.020
     - 0.189
     - 1.254 to 1.335
     - 0.081
   * - clk_core
     - u_tile2 bank SRAM clock pins
     - 4
     - 2.950 to 2.974
     - 0.024
     - 1.317 to 1.329
     - 0.012
   * - clk_core
     - u_tile2 input registers
     - 64
     - 3.071 to 3.135
     - 0.064
     - 1.355 to 1.381
     - 0.026
   * - clk_core
     - u_tile2 output registers
     - 99
     - 3.051 to 3.114
     - 0.063
     - 1.357 to 1.390
     - 0.033
   * - clk_core
     - u_tile2 other flops
     - 7674
     - 3.031 to 3.139
     - 0.108
     - 1.352 to 1.398
     - 0.046
   * - clk_core
     - u_tile2
     - 7841
     - 2.950 to 3.139
     - 0.189
     - 1.317 to 1.398
     - 0.081
   * - clk_core
     - u_tile3 bank SRAM clock pins
     - 4
     - 2.894 to 2.918
     - 0.024
     - 1.304 to 1.316
     - 0.012
   * - clk_core
     - u_tile3 input registers
     - 64
     - 3.015 to 3.079
     - 0.064
     - 1.342 to 1.368
     - 0.026
   * - clk_core
     - u_tile3 output registers
     - 99
     - 2.995 to 3.058
     - 0.063
     - 1.344 to 1.377
     - 0.033
   * - clk_core
     - u_tile3 other flops
     - 7674
     - 2.975 to 3.083
     - 0.108
     - 1.339 to 1.385
     - 0.046
   * - clk_core
     - u_tile3
     - 7841
     - 2.894 to 3.083
     - 0.189
     - 1.304 to 1.385
     - 0.081
   * - clk_core
     - whole block
     - 38823
     - 2.831 to 3.306
     - 0.475
     - 1.254 to 1.442
     - 0.188
   * - clk_hit
     - u_tile0 lane capture registers
     - 66
     - 2.080 to 2.124
     - 0.044
     - 0.929 to 0.953
     - 0.024
   * - clk_hit
     - u_tile1 lane capture registers
     - 66
     - 2.046 to 2.090
     - 0.044
     - 0.916 to 0.940
     - 0.024
   * - clk_hit
     - u_tile2 lane capture registers
     - 66
     - 2.119 to 2.163
     - 0.044
     - 0.926 to 0.950
     - 0.024
   * - clk_hit
     - u_tile3 lane capture registers
     - 66
     - 2.230 to 2.274
     - 0.044
     - 0.986 to 1.010
     - 0.024
   * - clk_hit
     - all lane capture registers
     - 264
     - 2.046 to 2.274
     - 0.229
     - 0.916 to 1.010
     - 0.093
   * - clk_link
     - link output registers
     - 66
     - 0.957 to 0.987
     - 0.029
     - 0.411 to 0.416
     - 0.005
   * - clk_bx
     - trigger capture registers
     - 2
     - 1.301 to 1.301
     - 0.000
     - 0.574 to 0.574
     - 0.000
   * - clk_cfg
     - register port capture registers
     - 26
     - 0.730 to 0.734
     - 0.004
     - 0.324 to 0.326
     - 0.002
   * - clk_cfg
     - register port output registers
     - 33
     - 0.734 to 0.742
     - 0.008
     - 0.326 to 0.330
     - 0.005

.. clock latency table, generated: end

Interface slack
===============

The flat timing check links the top with the tile's netlist in its four instances and
times it at the slow and fast corners under the top's ``func`` constraints. For each
interface it gives the worst setup and hold slack of the paths that start at the
interface's inputs or end at its outputs. This is the part of each port budget that the
block leaves unused. The budgets are given in the Linnet-RWB interface, section Timing
at the pins. ``make checks-route`` writes the table below through
``scripts/slack_table.py``, as ``make signoff`` does. The table below was written in run
r21 on the layouts of release 1.0.2, and release run r22 wrote it again unchanged.

.. interface slack table, generated: begin

This table is generated by ``scripts/slack_table.py`` from the flat timing check, with
SPEF linnet_rwb.final.spef for the top and rwb_tile.final.spef for each tile at both
corners.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - lanes
     - +6.515
     - +1.022
     - +6.974
     - +1.474
   * - link word
     - +4.701
     - +1.330
     - +5.766
     - +0.536
   * - trigger
     - +11.830
     - +0.818
     - +12.654
     - +0.303
   * - register port inputs
     - +45.387
     - +0.806
     - +46.323
     - +0.300
   * - register port outputs
     - +44.592
     - +1.427
     - +46.028
     - +0.548

.. interface slack table, generated: end

Scan and test modes
===================

=========== ========== ========== =====================================================
mode        scan_en    test_mode  clocks
=========== ========== ========== =====================================================
``func``    0          0          functional frequencies
``shift``   1          1          every clock at 20 MHz from its own pin, resets high
=========== ========== ========== =====================================================

In ``shift`` the 23 chains shift from ``scan_in`` to ``scan_out`` of the same index, each
in one clock domain and clocked by that domain's pin. Each clock gate is open while
``scan_en`` is high, and in ``test_mode`` each synchronized reset follows its pin, so the
reset pins must stay high while a pattern is shifted. The chains are stitched by location
in the flow, and the RTL ties ``scan_out`` to 0, so only the layout netlist shifts.

============================== ========= ========= ======================================
chains                         pins      clock     flops per chain
============================== ========= ========= ======================================
top, 0 to 2                    [2:0]     clk_core  2,485, 2,486 and 2,486
top, 3                         [3]       clk_hit   2
top, 4                         [4]       clk_link  213
top, 5                         [5]       clk_bx    229
top, 6                         [6]       clk_cfg   66
tile T, chains 0 to 2          [7+4T] to clk_core  2,612, 2,612 and 2,613
                               [9+4T]
tile T, chain 3                [10+4T]   clk_hit   636
============================== ========= ========= ======================================

The lengths are those of the scan shift check on the final netlists of r22, which
shifted all 23 chains through the top with the tile's netlist in its four instances. They
add up to the flop counts of the synthesis (7,967 in the top and 8,473 in each tile). The
longest chain, 2,613 flops, takes 131 us to load at 20 MHz.
``scan_en`` and ``test_mode`` are static in ``func`` and carry only the nominal delay of
the constraints there.

Known limits of this release
============================

- The tile is about 1.8 times its planned size and the die 10.45 mm2 against about
  6 mm2 planned, at three windows in flight (the smallest accepted number). The
  Linnet-RWB specification, section Size and area by unit, gives the breakdown.
- The IR figures hold only with each TopMetal2 strap fed along its length (see Power).
  Fed at the east and west edges alone, the straps drop an estimated 0.41% (r12).
- Power (147.31 mW) comes from a workload simulated without cell delays, so glitch power
  is left out.
- The top's DRC was run with the kit's main rules. The extra rules ran on the first
  routed tile only.
- The OFFSET upper bound (255 - 6 W - 15) covers isolated windows of every width with
  full bins. Windows delayed behind others near the bound, and at any OFFSET while
  triggers bring more event data than the link drains, can still lose hits of the next
  turn, which are counted and flagged.
- A core reset during the low time of a FIFO crossing's ``flush_m`` cuts that low time
  short. The trigger FIFO and the event buffer still end the handshake on the request
  already seen, and the lane FIFOs on a new request or a repeated flush. No hit, entry
  or word is read or counted twice.
- After a core reset the lanes stay closed for up to 36 ``clk_hit`` cycles, because the
  lane FIFO's core side forgets the lane's request under its reset and ends the flush
  only after a time-out and a second flush. The lanes take hits for about 8 cycles in
  between, and these hits are dropped without a count. The restart that follows drops
  hits for about 370 core cycles, counted as lost.
- ``cfg_rdata`` changes only at the ``clk_cfg`` edge at which ``cfg_ack`` rises.
- The clock latency and interface slack tables time both corners on one extraction of
  each final layout without corner factors, as the tile's views do. Sign-off's own
  extraction gives the tile's ``clk_core`` tree about 0.05 ns more insertion at the slow
  corner (see Hand-off views).
