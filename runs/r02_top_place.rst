r02: linnet_rwb at full size to placement
=========================================

First build of the top with all of its units and the four tiles placed from the placed
tile's abstract (r01), at commit ``91944c0``, run by ``make linnet_rwb-place`` with eight
threads.

Synthesis gave 44,435 cells (42,035 without buffers), 8,481 flops and 6 clock gates, the
tiles counted as four macros. The die came out at 5071.20 x 2536.38 um (twice as wide as
tall), the band 370.44 um tall at 62.5% utilization. The die is 12.9 mm2 against about
6 mm2 planned, because the tile is 2.5 times its planned size (r01).

Placement at the slow corner, ideal clocks, 5% derates and the specified uncertainty:

========== =========== ========== ========== ==========
clock      setup WNS   setup TNS  hold WNS   hold TNS
========== =========== ========== ========== ==========
clk_core   -0.832 ns   -4.014 ns  -0.553 ns  -10.6 ns
clk_hit    +3.044 ns   0          +0.142 ns  0
clk_link   +3.059 ns   0          +0.077 ns  0
clk_bx     +6.752 ns   0          +0.169 ns  0
clk_cfg    +6.843 ns   0          +0.171 ns  0
========== =========== ========== ========== ==========

clk_core misses the bound of -0.39 ns that this run was held to. Fifteen endpoints fail,
of two kinds:

- The synchronized core reset leaves ``u_reset_core.stage2`` and crosses the band to every
  tile through 33 buffers (4.60 ns of arrival at ``u_tile3/rst_core_n``), and the tile's
  view asks for 3.35 ns of setup at that pin, because inside the tile the reset crosses
  17 more buffers to the reader's flops (r01). Slack -0.83 ns.
- The reclaimer's pass pointer to its pick register, -0.37 ns.

Fix for the next run: a retiming register for the core reset beside each tile's pin group,
the same number of stages to every tile and to the band so that the reset still reaches
every register of the domain in the same cycle, and a registered stage in the tile's
reset tree. The reclaimer gets one more pipeline stage between its pass and its pick.

Not run: clock tree, routing, IR drop, sign-off.
