r12: the top's IR drop with the straps fed at the die's edges
=============================================================

The record of r11 gave the top's static IR drop, 0.044%, as leaving out the tiles'
current. The report of the top's whole run on r11e shows otherwise. The drop check gets
the power of every instance, the four tiles at 33.46 mW each among them, and each tile's
current enters the grid at its TopMetal1 supply pins. Summed over the TopMetal2 to
TopMetal1 vias above each tile, the VDD current is 27.9 mA per tile (33.46 mW at 1.2 V),
and 11.9 mA over the band. The same holds on VSS. What the top's figure leaves out is only
the drop inside a tile, from its pins to its cells, which the tile's run gives
(1.33%). The r11 record and the README are corrected.

The sign-off feeds each of the block's TopMetal2 straps (44 on VDD, 45 on VSS, each
4,509.6 um long) over its whole pin shape, which is a chip-level mesh joined along every
strap. To see what a plainer connection costs, a second configuration
(``signoff/linnet_rwb.edges.toml``) includes the top's configuration and feeds each strap only at
its two ends, 2 um inside the ends of its pin shape at the west and east edges. It was
run on r11e's layout with the tile's whole-run report in place::

    signoff run signoff/linnet_rwb.edges.toml --only power,ir -j 3 --out build/so_ir_edges

The run took 18 minutes. The drop check's 1,057 s count from the start and include
its wait for the power check::

    PASS  power        7 of 7 items passed, 638 s
    PASS  ir           2 of 2 items passed, 1057 s
            note: static, with ideal supplies: VDD at the 88 points of power.sources; VSS at the 90 points of power.sources
    drop/VDD  0.41192 % (at most 1), 4.94 mV at u_tile1 (1721.64, 1332.57)
    drop/VSS  0.38625 % (at most 1), 4.63 mV at u_tile1 (1721.64, 1332.24)

============================== ============================ ============================
item                           r11e, straps fed whole       r12, straps fed at the ends
============================== ============================ ============================
power                          148.18 mW                    148.18 mW
VDD worst drop                 0.533 mV (0.044%), band      4.94 mV (0.41%), ``u_tile1``
VSS worst drop                 0.402 mV (0.034%), band      4.63 mV (0.39%), ``u_tile1``
drop at the tiles' pins, VDD   0.35 mV                      2.6 to 4.9 mV
============================== ============================ ============================

The drop grows about tenfold and peaks at the two middle tiles, as a strap with a load
spread along it and fed at both ends must. It stays under the top's 1%, and with the
tile's 1.33% a tile cell sees about 1.75% against the 3% per rail, so the edge
connection is not an open item. The integration notes state both conditions.

The figure is an estimate of one plain connection. The drop check is static, with ideal
sources at the feed points and the resistances of the kit, and it knows nothing of the
chip's wiring between the die's edges and the supply. A connection with fewer feed
points than both ends of every strap was not run.
