r01: rwb_tile at full size to placement
=======================================

First build of the complete tile (every unit, ``WINDOWS`` = 6) from synthesis to placement,
at commit ``91944c0``, run by ``make rwb_tile-place`` with eight threads. The figures are
the same as those of the first full-size build made from the working tree an hour before.

Synthesis gave 63,887 cells (59,814 without buffers), 11,425 flops and 11 clock gates,
about 2.5 times the planned 25,000 cells. The bin reader alone is about 35,000 cells at
six windows, so the tile is sized by its per-window state. A trial synthesis of the reader
at ``WINDOWS`` = 3 and 7 gave 19,840 and 40,509 cells.

The floorplan came out at 1237.92 x 2105.46 um with 61.9% utilization. The four SRAMs
stand rotated in two facing pairs in the north part, with two bank channels of 361 um
and a 60 um fence of bank logic against each SRAM's pin edge.

Placement at the slow corner, ideal clocks, 5% derates and the specified uncertainty:

========== =========== ========== ========== ==========
clock      setup WNS   setup TNS  hold WNS   hold TNS
========== =========== ========== ========== ==========
clk_core   +0.300 ns   0          -0.455 ns  -35.5 ns
clk_hit    +2.353 ns   0          +0.088 ns  0
========== =========== ========== ========== ==========

The worst clk_core endpoints are the reset's recovery into the reader's read-ahead
pointers, through a chain of 17 buffers from the ``rst_core_n`` pin (input delay
3.91 ns). The worst register path runs from the reader's window age matrix (``older``)
to the sizing stage (+0.59 ns). Hold is not repaired before the clock tree, so its
figures here are not judged. Utilization after placement is 66%.

Scan chains after stitching: 3,596, 3,596 and 3,597 flops on clk_core and 636 on clk_hit.

Not run: clock tree, routing, the power grid check, IR drop, sign-off. The clock-gating
share was not measured.
