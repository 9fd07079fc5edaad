r04: linnet_rwb placement on the tile's clock-tree views
========================================================

r02 placed the top on views written from the placed tile, with ideal clocks inside it, and missed clk_core by
-0.83 ns at the tiles' ``rst_core_n`` pins and by -0.39 ns at the scan outputs of the tiles' chains. Two
changes came before this run:

- The tile's views are written from its clock-tree stage (``VIEW_STAGE = cts``), one corner a session and
  without driving cells, so each pin's arcs count the tile's clock latency of 1.97 to 2.12 ns.
- In func mode the top's scan ports keep 0.5 ns outside, since they carry nothing there. Shift mode keeps
  the 20 ns budgets. The tile chains' outputs cross the die from the east tiles to the west pins, which half a
  clk_core period could not hold. The tile's scan ports keep half a period, as its sign-off table asks.

The die is 5,071.2 x 2,536.4 um, twice as wide as tall, with the band 370.4 um tall at 62.2% utilization after
the scan swap. The event-buffer SRAMs stand between the pin groups of tiles 1 and 2 and of tiles 2 and 3, and
the grid ties the band to the tiles through TopMetal1 straps in the three channels.

.. image:: r04_top_place/place.png
   :width: 400

Placement at the slow corner, ideal clocks at the top, 5% derates and the specified uncertainty:

========== =========== ========== ===========
clock      r02 WNS     r04 WNS    r04 TNS
========== =========== ========== ===========
clk_core   -0.832 ns   +0.744 ns  0
clk_hit    +3.044 ns   +5.001 ns  0
clk_link   +3.059 ns   +3.094 ns  0
clk_bx     +6.752 ns   +6.616 ns  0
clk_cfg    +6.843 ns   +6.725 ns  0
========== =========== ========== ===========

The worst clk_core endpoints::

    u_tile3/rst_core_n (rwb_tile)           4.86    4.11    0.74 (MET)
    u_tile2/rst_core_n (rwb_tile)           4.85    3.56    1.28 (MET)
    u_reclaimer.pick_q[0]$_DFF_PP0_/D       7.22    5.89    1.33 (MET)

The gain at the tile pins holds only while the top's clock tree reaches each tile's ``clk_core`` pin about
2 ns before the band's registers. With a tree balanced to the pins instead, the reset across the band
misses again, so the reset register beside each tile that r02 asks for still stands. Hold is not judged
before the tree. The floorplan and scan check passes at the floorplan and at placement.

Not run: the top's clock tree, routing and sign-off, since the tile under it does not route (r03).
