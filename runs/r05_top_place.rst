r05: both levels at 62%, placed netlists proved
===============================================

r04's floorplan check passed at 62.9% on the top, while the flow printed 62.2%. The flow counted the band up
to the tiles, the check only up to the last row, and the row under the tiles is lost to their halo. Both now
count the rows, the tile's shape allows for the lost row, and the band is sized from the top's measured cells
(729,800 um2, 8,481 flops, two SRAMs). The tile's views gain a typical corner, and every stage writes its
netlist, so that the placed netlist of each level is proved against the RTL.

.. image:: r05_top_place/place.png
   :width: 400

============================= ========================== ======================
item                          rwb_tile                   linnet_rwb
============================= ========================== ======================
die (um)                      1,238.4 x 2,101.7          5,073.1 x 2,536.4
utilization at the floorplan  62.00%                     62.16% of the band
placed cell area              1.661 mm2, 66%             not measured
clk_core WNS, placement       +0.423 ns                  -0.847 ns (1 end)
clk_core WNS, clock tree      +0.536 ns, hold +0.100     not run
clk_hit WNS, clock tree       +0.078 ns, hold +0.117     not run
clk_core latency, skew        1.90 to 2.06 ns, 161 ps    not run
clk_hit latency               1.05 ns                    not run
floorplan and scan check      0 failed                   0 failed
placed netlist against RTL    equivalent                 equivalent
============================= ========================== ======================

The top's one failing end is the synchronized core reset into the far tile::

    Startpoint: u_reset_core.stage2$_DFF_PN0_
    Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk_core)
                              5.65   data arrival time
                              4.80   data required time
                             -0.85   slack (VIOLATED)

In r04 the same end met by +0.74 ns. The reset reaches every flop of the band and the four tiles' pins
through one buffer tree, and its branch to ``u_tile3`` takes 5.15 ns of buffers across the die, so it moves by
more than a nanosecond with any small change of the floorplan. It needs the register beside each tile's pin
group that r02 asks for. A rebuild after the scan budgets of 62bdce1 gave the tile +0.419 ns at placement and
+0.561 ns (clk_hit +0.059 ns) after its tree, and the top +0.740 ns, with the same reset end now meeting. The
end moves by 1.6 ns between builds that differ only in the scan ports' budgets.

The equivalence proofs hold ``scan_en`` at 0, cut the stitched scan outputs off the netlist copy and tie them
to 0 as the RTL does. The tiles and SRAMs are compared at their pins.

Not run: the top's clock tree and routing, and the tile's routing, which fails as r03 shows.
