=============================
Linnet-RWB integration notes
=============================

Linnet-RWB sits in the strip above the link block, with its lanes and link word on the
south edge facing that block and its trigger, register and test pins on the west edge.
It is delivered as one hardened block (``linnet_rwb``) that contains four instances of
the hardened tile ``rwb_tile``.

Outline
=======

The die is sized from the placed cell and macro area at 62% utilization and is twice as
wide as tall. The figures below are those of the current build (run r11).

=================== ========================== ==========================================
item                size                       note
=================== ========================== ==========================================
``linnet_rwb`` die  4,570.08 x 2,286.90 um     10.45 mm2, ratio 1.998
``rwb_tile`` die    1,112.64 x 1,848.42 um     four in a row along the north edge, R0
tile channels       19.68 um                   between neighbouring tiles
band                south of the tiles         61.98% utilization at the floorplan
=================== ========================== ==========================================

Signals route on Metal2 to Metal5. The block's power grid is on TopMetal1 and TopMetal2.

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
     - middle of the south edge, with an insertion delay near 5 ns and at most 5.1 ns
       to match the link block
   * - clk_hit
     - 80 MHz
     - link block receivers
     - south edge beside ``clk_core``, with a latency to the lane capture registers of
       about 2 ns or less (estimate), since their hold check sees the lanes 2.0 ns after
       the pin edge
   * - clk_link
     - 80 MHz
     - link block serializer
     - south edge beside the link word. The word must be out 5.6 ns before the next
       edge, which leaves about 6.5 ns for latency and clock-to-output.
   * - clk_bx
     - 40 MHz
     - bunch clock
     - west edge
   * - clk_cfg
     - 10 MHz
     - register host
     - west edge

Skew of ``clk_core`` is at most 0.8 ns across the block and 0.5 ns within a tile.

Resets
======

The five resets are active low with asynchronous assert. Each is synchronized inside
the block, so the chip may drive them from any clock or none. Each pin must stay low for
at least the time below, and the resets may be asserted and released in any order.

========== ========== ======================= =====================================
reset      minimum    domain                  ports reopen within, after the pin rises
========== ========== ======================= =====================================
rst_core_n 62.5 ns    clk_core, top and tiles 12 clk_hit, 10 clk_bx, 12 clk_link
rst_hit_n  100 ns     clk_hit                 9 clk_hit cycles
rst_link_n 100 ns     clk_link                9 clk_link cycles
rst_bx_n   200 ns     clk_bx                  8 clk_bx cycles
rst_cfg_n  800 ns     clk_cfg                 6 clk_cfg cycles
========== ========== ======================= =====================================

A core reset or a ``clk_bx`` reset is followed by a restart of the ring of about 370
core cycles, during which hits are dropped and triggers wait. A link reset drops the
committed words not yet sent, and the link resumes with a header.

Pin order
=========

South edge, west to east:

- lanes 0 to 7, each lane's 33 pins together (``hit_valid[L]``, then ``hit_data[32L]``
  to ``hit_data[32L+31]``), lanes 2T and 2T+1 under tile T,
- ``clk_core`` at the middle of the edge, between lanes 3 and 4, with ``clk_hit`` just
  east of it,
- ``clk_link``, then the link word (``link_valid``, ``link_first``, ``link_data[0]`` to
  ``link_data[63]``) east of lane 7.

West edge, south to north:

- ``clk_bx``, ``trg_accept``, ``trg_bcr``,
- ``clk_cfg``, ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
  ``cfg_ack``, ``cfg_rdata[31:0]``,
- ``rst_core_n``, ``rst_hit_n``, ``rst_link_n``, ``rst_bx_n``, ``rst_cfg_n``,
- ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``.

The north and east edges carry no signal pins.

Power
=====

The block has one supply pair, VDD and VSS, and every SRAM's VDDARRAY is joined to VDD
inside. The block's supply pins are on TopMetal2, over the top's grid on TopMetal1 and
TopMetal2. Inside, the tiles have their grid on Metal5 and TopMetal1, and the top joins
their TopMetal1 pins from TopMetal2. Signals route up to Metal5 and the grid fills
TopMetal1 and TopMetal2, so no chip wiring may cross the block. The block's own static
IR drop stays within 3% per rail (2% in a tile and 1% in the top), counted from its
supply pins.

Hand-off views
==============

The Makefile builds the views of each level from its routed layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents, for ``rwb_tile`` and ``linnet_rwb``
   * - GDS
     - the layout, with the tiles and SRAM macros merged in for ``linnet_rwb``
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the ports at the slow and fast corners, mode ``func``
   * - netlist
     - routed Verilog netlist
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - constraints for the modes ``func`` and ``shift``

clk_core latency and skew
=========================

The table is filled from the clock tree runs of each level. Latency is from the
``clk_core`` pin of the block, and skew is the spread within each region.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - region
     - slow, min to max (ns)
     - slow skew (ns)
     - fast, min to max (ns)
     - fast skew (ns)
   * - top, west (trigger, registers, windows)
     - open
     - open
     - open
     - open
   * - top, middle (tracker, reclaimer, merge)
     - open
     - open
     - open
     - open
   * - top, east (event buffer, link crossing)
     - open
     - open
     - open
     - open
   * - top, regional gate enable registers
     - open
     - open
     - open
     - open
   * - tile 0 to 3, input registers
     - open
     - open
     - open
     - open
   * - tile 0 to 3, banks and SRAM pins
     - open
     - open
     - open
     - open
   * - tile 0 to 3, windows and main logic
     - open
     - open
     - open
     - open
   * - tile 0 to 3, regional gate enable registers
     - open
     - open
     - open
     - open
   * - whole block
     - open
     - open
     - open
     - open

Modes
=====

=========== ========== ========== =====================================================
mode        scan_en    test_mode  clocks
=========== ========== ========== =====================================================
``func``    0          0          functional frequencies
``shift``   1          1          every clock at 20 MHz from its own pin, resets high
=========== ========== ========== =====================================================

In ``shift`` the 23 chains shift through ``scan_in`` and ``scan_out``, each in one clock
domain (the order is in the Linnet-RWB interface, section Top ports). Every clock gate
is open while ``scan_en`` is high, and in ``test_mode`` each synchronized reset follows
its pin.
