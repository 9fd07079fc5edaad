r09: the project's checks on the routed levels
==============================================

The final databases of r08 were extracted once with the platform's rules (``make check-spef``), and the clock
latency and flat timing checks read the same parasitics (``make checks-route``).

Clock latency and skew
----------------------

Late rising arrival at every clk_core sink with the 5% derate. A tile row of the top adds the arrivals inside
the tile, from the tile's database at the same corner, to the arrival at that instance's clock pin.

========== =============== ====== ===== ======== ======== =========
level      region          corner sinks min (ns) max (ns) skew (ns)
========== =============== ====== ===== ======== ======== =========
rwb_tile   SRAM clock pins slow   4     1.598    1.626    0.028
rwb_tile   tile flops      slow   7835  1.657    1.819    0.162
rwb_tile   whole tile      slow   7839  1.598    1.819    0.221
rwb_tile   SRAM clock pins fast   4     0.711    0.721    0.010
rwb_tile   tile flops      fast   7835  0.740    0.798    0.058
rwb_tile   whole tile      fast   7839  0.711    0.798    0.087
linnet_rwb SRAM clock pins slow   2     3.082    3.091    0.009
linnet_rwb band flops      slow   7453  3.002    3.176    0.174
linnet_rwb u_tile0         slow   7839  2.825    3.046    0.221
linnet_rwb u_tile1         slow   7839  2.742    2.963    0.221
linnet_rwb u_tile2         slow   7839  2.808    3.029    0.221
linnet_rwb u_tile3         slow   7839  2.841    3.062    0.221
linnet_rwb whole block     slow   38811 2.742    3.176    0.434
linnet_rwb SRAM clock pins fast   2     1.385    1.409    0.024
linnet_rwb band flops      fast   7453  1.333    1.447    0.114
linnet_rwb u_tile0         fast   7839  1.298    1.385    0.087
linnet_rwb u_tile1         fast   7839  1.255    1.342    0.087
linnet_rwb u_tile2         fast   7839  1.294    1.381    0.087
linnet_rwb u_tile3         fast   7839  1.329    1.416    0.087
linnet_rwb whole block     fast   38811 1.255    1.447    0.192
========== =============== ====== ===== ======== ======== =========

Every row is within 5.1 ns of insertion delay, 0.8 ns of skew across the block and 0.5 ns inside a tile. The
bank SRAMs' clock pins are reached about 0.06 ns before the tile's flops at the slow corner, and the event
buffer's SRAMs with the band's flops.

Flat timing
-----------

The top linked flat with the routed tile's netlist in its four instances, each level with its parasitics,
timed with the top's constraints. The tiles' lane crossings take the tile's bound of one clk_core period
with no hold check. Without it the check failed on them inside every tile (setup -0.976 ns, hold -0.665 ns at
the slow corner)::

    PASS 0 driven nets without parasitics
    PASS setup at slow: worst 0.760 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at slow: worst 0.275 ns, total 0.000 ns, 0 endpoints below 0
    PASS setup at fast: worst 4.803 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at fast: worst 0.106 ns, total 0.000 ns, 0 endpoints below 0

The run took 726 s on two threads, most of it reading the top's constraints, whose port budgets each time the
whole flat design. One extracted SPEF of each level serves both corners.

Not run here: the clock-gating share and scan shift on the r08 netlists (both ran on the three-window build
before it, and both run in CI), and the reset check on the netlists from X.
