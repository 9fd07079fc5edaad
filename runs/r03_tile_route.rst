r03: rwb_tile global route, bank channels and window count
==========================================================

r01 placed the tile with its SRAM pairs back to back in the middle of the north part, so each bank channel
was 361 um wide and open to the main logic beside the two bank fences. The clock tree of that layout met
setup and hold (clk_core +0.854 ns, clk_hit +0.322 ns, hold +0.099 ns; latency 2.04 to 2.18 ns, skew 146 ps),
but global routing did not close::

    [WARNING GRT-9012] 81% of the die asks for more than detailed routing can fill, up to 1316% near
    (489.6, 1310.4) um.

The peak lay at the mouth of the west channel. About a third of the main logic had been placed in the wide
channels, and its wires had to leave them through the gaps beside the SRAMs, since only Metal5 crosses an SRAM
and it runs east to west.

Fix tried: the SRAM pairs stand against the west and east edges, and each channel holds only the fences of its
two banks (60.5 um each) and a 40 um lane for their buses, 161 um in all. The region between the pairs is open
to the main logic over its full width. The floorplan script derives the channel from the fences, and the
fences from each bank's measured cells at 45% density.

.. image:: r03_tile_route/place.png
   :width: 300

Figures at the slow corner with 5% OCV and the specified uncertainty, placement against ideal clocks:

=========================== ================== ================== ==================
item                        r01                r03, 6 windows     r03, 3 windows
=========================== ================== ================== ==================
cells after synthesis       63,887             63,887             48,332
die (um)                    1,237.9 x 2,105.5  1,237.9 x 2,105.5  1,135.7 x 1,863.5
clk_core WNS, placement     +0.300             +0.802             +1.359
clk_core WNS, clock tree    +0.854             +0.697             +1.183
clk_hit WNS, clock tree     +0.322             +0.158             +0.210
hold WNS, clock tree        +0.099             +0.101             +0.101
placed wire length (m)      not measured       11.2               7.3
die over routing capacity   81%                84%                75%
peak demand                 1316%              2325%              300%
=========================== ================== ================== ==================

The three-window column comes from a copy of the package in ``build/`` (``make trial WINDOWS=3``). The
repository stays at six. At three windows synthesis gives 48,332 cells (45,269 without buffers), 8,464 flops
and 1.150 mm2 with the SRAMs, at seven 68,975 cells, 12,416 flops and 1.491 mm2, so each window costs about
5,200 cells and 990 flops.

Moving the pairs did not help, since the demand is spread over the whole die. Lowering the global-route layer
adjustments from 0.65, 0.5, 0.15 and 0.15 to 0.1 on every layer left it at 84%, so the layers' capacity is not
the limit. By the register or unit that drives each net, the six-window placement's wire is:

=============================== ============
driver                          wire (m)
=============================== ============
unnamed logic                   6.23
reader read-ahead FIFOs         1.19
reader pileup tables            0.65
writer bin turns                0.62
writer bin counts               0.59
bank logic                      0.56
=============================== ============

With the units kept apart, the reader is 567,000 um2 and 35,200 cells, the writer 305,000 um2 and 20,000
cells. The wire comes from the reader's per-window state, from which every read selects, and from the 256 bin
states that the writer updates and the reader's sizing sums across the whole tile. The tile is not routable on
Metal2 to Metal5 at 62% with this RTL, and fewer windows alone do not make it so. This needs a decision outside
the layout: a narrower read path in the reader and the writer, fewer windows, or a lower utilization for the
tile.

91.8% of the tile's flops sit behind a clock gate (10,483 of 11,425 in the register record of synthesis).

The floorplan check passes on the placement and was seen to fail on a copy of its DEF with ``clk_core`` moved
to the north edge::

    FAIL 247 pins on the south edge {clk_core on the north edge}
    CHECK rwb_tile bad: 1 failed

Not run: detailed routing, antennas, DRC and sign-off timing, since global routing fails.
The picture is written by ``flow/image.tcl`` from ``build/rwb_tile/place.def`` and reduced to 600 pixels with
ImageMagick's ``convert``.
