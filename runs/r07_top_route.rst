r07: linnet_rwb routed on the routed tile, clk_core trunk
=========================================================

The top is floorplanned from the routed tile of r06 (1,131.4 x 1,867.3 um) and the top's synthesis at three
windows (41,227 cells, 7,947 flops). The die comes out at 4,645.0 x 2,320.9 um, twice as wide as tall, with
20 um channels and the band 393.1 um tall at 61.88% utilization. The tile's views are written from its
routed and extracted database, one corner a session.

.. image:: r07_top_route/final.png
   :width: 400

Clock trunk. clk_core enters at the middle of the south edge. A root buffer there drives a trunk west and
one east, each through a repeater to a node in the channel between its two tiles, and each node drives a
buffer under the middle of each of its tiles. That buffer is the root of its region: the tile's clk_core
pin and every clk_core sink of the band below the tile and its half channels (1,891, 1,470, 1,669 and 2,042
pins). The tree builder builds only the four regions, the trees behind the clock gates and the other four
clocks. It balances each tile's insertion delay, which its view gives, against the band's flops, so the
tile pins are reached at about 1.1 ns and the band at about 3.0 ns.

The tree builder does not balance the trees behind the window contexts' clock gates, and those registers
came out 0.8 ns behind the band's (3.86 ns). After the tree, each gate's clock input is moved up its
region's tree to the buffer that leaves its registers nearest the band's median::

    CTS gate u_window.g_context[0].u_gate.u_cell: input 2.97 ns, its registers 0.86 ns later, moved to
    clkbuf_9_0_0_clk_core_tile1_net at 2.01 ns

Antennas. The tile's abstract has no antenna figures, so a diode stands beside each tile input and beside
each gate that a tile output drives, 1,005 in all, before global routing.

clk_core arrival after routing, with the flow's extraction:

============================ ============== ==============
registers                    slow corner    fast corner
============================ ============== ==============
band (every unit)            2.85 to 3.12   1.15 to 1.29
tile clk_core pins           1.11 to 1.25   0.45 to 0.57
inside a tile (r06)          1.75 to 1.96   0.68 to 0.77
tile registers at the top    2.86 to 3.21   1.13 to 1.34
event-buffer SRAM clocks     0.99           0.41
============================ ============== ==============

So the block's registers lie within 0.36 ns at the slow corner, and the longest insertion delay is 3.2 ns
against the limit of 5.1 ns. The SRAMs' clock pins are reached first, as in the tile.

Figures at the slow corner with 5% OCV and the specified uncertainty (ns), the flow's estimates:

========== =========== =========== =========== =========== ===========
clock      placement   tree        global      extracted   hold
========== =========== =========== =========== =========== ===========
clk_core   +1.995      +2.175      +1.596      +1.747      +0.149
clk_hit    +4.863      +5.759      +6.687      +6.109      +0.174
clk_link   +3.525      +3.856      +3.907      +3.812      +0.170
clk_bx     +6.736      +6.783      +6.810      +6.811      +0.172
clk_cfg    +6.845      +6.817      +6.831      +6.820      +0.168
========== =========== =========== =========== =========== ===========

The core reset that failed r05 by -0.847 ns now passes a register beside each tile's pins, and its worst
end at placement has +2.33 ns. Global routing leaves every gcell edge with free tracks, detailed routing ends
with no violation and 4.12 m of wire, and check_antennas finds none.

Not run: the stricter antenna deck of the top's GDS.
