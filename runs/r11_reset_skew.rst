r11: gates open in reset, gated trees built first, tile width from the gated band
=================================================================================

Three faults of r10 were mended before this build, each from a report:

- The tile's gate-level runs (sign-off gatesim) ended from the second and third random starts with the restart
  never over. The trigger FIFO's handshake fix of the RTL did not cure it: gatesim on r10's tile netlist with
  that fix still failed every run from those starts. The cause was found on the RTL started from a random state
  (random start 2): 221 of the overlap tracker's 256 reference counts kept their power-up values through the core
  reset, so the reclaimer stayed in its drain. The counts sit behind closed clock gates and have an asynchronous
  reset, but the simulator applies that reset only on an edge of the reset or of the clock, and a synchronized
  reset that powers up low gives neither. Every clock gate is now held open while its domain is in reset. The
  lane FIFO's entries are the one exception, since they have no reset and the core side reads them during a
  clk_hit reset (the lane unit bench failed with those gates open). On the RTL, 72 runs from random starts 2, 3
  and 6 to 9 then passed, every bench run among them. The event buffer's and the trigger FIFO's flush masters
  now go to their flush from any state in their reset, which also makes the four-state reset check pass on
  the top's synthesized netlist (it failed with the tiles' control inputs unknown).
- The block's clk_core skew was 1.739 ns against 0.8 ns. The clock-tree step now builds the trees behind the
  120 gates first and the regions after them, so that the tree builder balances each gate's input against the
  finished tree behind it. The step that moved gate inputs up the region trees afterwards is gone.
- The band was at 58.10% against 62%. The tile's width is derived from the band's area at 62%, which still came
  from the top's synthesis before its clock gates (1.804e6 um2). With the gated top's figure (1.685e6 um2) the
  tile is 7.7 um narrower and 7.6 um taller, and the die 30.7 um narrower.

Both levels were rebuilt by ``make linnet_rwb-gds PNR_THREADS=8`` from the content of commit ``11f7337``
(18 minutes).

.. image:: r11_reset_skew/top.png
   :width: 400

Results
-------

============================== ===================== ===================== ===================== =====================
item                           rwb_tile r10          rwb_tile r11          linnet_rwb r10        linnet_rwb r11
============================== ===================== ===================== ===================== =====================
cells after synthesis          44,829                44,359                33,540                33,444
die (um)                       1,120.3 x 1,840.9     1,112.6 x 1,848.4     4,600.8 x 2,302.0     4,570.1 x 2,286.9
utilization at the floorplan   61.95%                61.92%                58.10% of the band    61.98% of the band
clk_core WNS, placement        +1.58                 +1.40                 +1.75                 +1.71
clk_core WNS, clock tree       +0.39                 +0.87                 +1.26                 +1.79
WNS, extracted                 +0.62                 +1.03                 +1.19                 +1.16
hold WNS, extracted            +0.10                 +0.11                 +0.11                 +0.13
detailed route violations      0                     0                     0                     0
antenna violations             0                     0                     0                     0
============================== ===================== ===================== ===================== =====================

The floorplan and scan rules all pass (``make check-floorplan``), the band at 61.98% and the die at a ratio of
1.998. The clock-gating share is unchanged: tile 96.14%, top 90.61%, block 95.09%. The hold repair at the top's
clock tree inserted 652 buffers (r10: 8,238 before the tree was rebuilt).

Clock latency and skew
----------------------

``make checks-route`` on the final databases, extracted with the platform's rules::

    linnet_rwb band flops      slow   7455  2.918    3.251    0.333
    linnet_rwb u_tile0         slow   7839  2.831    3.100    0.269
    linnet_rwb whole block     slow   38813 2.705    3.251    0.547
    linnet_rwb whole block     fast   38813 1.200    1.421    0.221
    PASS linnet_rwb whole block at slow: skew 0.547 ns, limit 0.8 across the block

Every row passes at both corners: insertion delay 2.705 to 3.251 ns slow (limit 5.1), skew 0.547 ns slow and
0.221 ns fast across the block (limit 0.8), 0.269 ns within each tile (limit 0.5). The event buffer's SRAM clock
pins are reached at 2.894 to 2.990 ns.

Flat timing
-----------

The top's final netlist with its four routed tiles linked flat, each level with its parasitics (842 s on two
threads)::

    PASS setup at slow: worst 1.141 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at slow: worst 0.271 ns, total 0.000 ns, 0 endpoints below 0
    PASS setup at fast: worst 4.953 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at fast: worst 0.109 ns, total 0.000 ns, 0 endpoints below 0

r10 gave +0.953 / +0.150 ns slow and +4.871 / +0.060 ns fast.

The tile's whole sign-off
-------------------------

``signoff run signoff/rwb_tile.toml -j 6 --record`` on this build took 54 minutes (beside the top's run)::

    SIGNOFF PASS rwb_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============================== ===================== ==============================================
item                           rwb_tile r10          rwb_tile r11, sign-off
============================== ===================== ==============================================
setup, func                    +0.503 ns slow        +0.826 ns slow, +1.985 typical, +2.635 fast
hold, func and shift           +0.086 ns             +0.076 ns (shift, fast), func +0.094 fast
power, workload, typ           32.90 mW              33.46 mW (clock 9.85, sequential 21.67)
static IR drop                 0.94% (VSS)           1.33% (limit 2%)
DRC (main rules), LVS          pass, pass            pass, pass
gate-level runs (gatesim)      fail                  24 of 24 pass, random starts included
coverage                       99.35% / 98.91%       lines 99.35%, branches 98.91%
mutants                        26 of 30, 15 of 20    26 of 30, 16 of 20 in control logic (pass)
clk_core skew in the tile      0.151 ns              0.193 ns
============================== ===================== ==============================================

The crossing check of the first try of this run found 1,152 crossings unlisted: the tile's configuration still
named the lane FIFO's entries by their old array name. The entries were renamed in the configuration and the
whole run was started again. The figures above are from that second run, which wrote its figures to
``runs/signoff.csv``. The kit's extra DRC rules were not run on this layout (they passed on the first routed
tile), as the configuration states.

Mutants that survive in the tile (the bar is met): the bank's address match of banks 1 and 2 (a read of a bin
whose write is still queued), the reader's age bits, lane 0's lost flag for one bin, two in the lane FIFO's
flush handshake, and two that change only timing or power in banks 2 and 3. The bank and reader survivors want
stimulus that the bench does not yet give. The lane handshake survivors were not studied.

The top's whole sign-off
------------------------

``signoff run signoff/linnet_rwb.toml -j 5 --record`` ran on this build beside the tile's run and took 133
minutes::

    SIGNOFF FAIL linnet_rwb (not signed off): 26 passed; failed: drc, lvs, electrical, levels; not applicable:
    frozen, rebuilt, faults, record

============================== ===================== ==============================================
item                           linnet_rwb r08        linnet_rwb r11, sign-off
============================== ===================== ==============================================
setup, func and shift          +2.31 ns              +0.866 ns slow, +5.045 fast
hold, func and shift           +0.24 ns              +0.086 ns (fast)
power, workload, typ           56.47 mW (band only)  148.18 mW, the four tiles at 33.46 mW each included
static IR drop                 0.05%                 0.044% (limit 1%), the tiles' current drawn at their pins
gate-level runs (gatesim)      not run               24 of 24 pass, random starts included
coverage                       98.37% / 96.25%       lines 98.16%, branches 97.32%
mutants                        29 of 30, 17 of 20    29 of 30, 18 of 20 in control logic (pass)
clk_core skew at the top       not read              0.374 ns (the top's registers)
============================== ===================== ==============================================

The drop check draws each tile's 33.46 mW at that tile's TopMetal1 supply pins, so the top's IR figure
includes the tiles' current up to their pins. Only the drop inside a tile is left to the tile's run (see r12).

What failed, and why:

- drc and lvs: the tile's whole run, started at the same time, had not written its PASS when these two
  checks began, so the top's DRC looked inside the tile and flagged 16,384 off-grid metal1 pin shapes of the
  single-port SRAMs (which the tile's DRC treats as the kit's black boxes), and LVS found nothing that showed
  the tile clean. In r08, run after the tile's report, both passed with the tile taken as checked.
- electrical: one pin over its capacitance limit at the slow corner, ``u_tile2/rd_data[55]`` at 300.9 fF of
  300 fF (the tile's output limit in its timing view). The flow's repair reads the extraction rules' nominal
  capacitance, and sign-off reads it scaled by 1.12 at the slow corner. The ECO stage now repairs the top's nets
  to 15% under each capacitance limit (commit ``bc92d65``). Rebuilt at eight threads, the tile's layout came out
  byte for byte the same, and the top's ECO buffered that one net (r11e).
- levels: the check itself passed by the end of the run. It failed only because ``signoff/pending`` still
  listed it, and the row is removed.

The whole run was made again on r11e, after the checks that the ECO touches had passed on their own (below).

r11e: the top's ECO stage again
-------------------------------

``make linnet_rwb-gds PNR_THREADS=8`` at commit ``bc92d65`` on r11's build ran the tile's ECO stage again with
the same result (its final DEF and views unchanged byte for byte) and the top's ECO, final and GDS stages. The
ECO found one capacitance violation and inserted one buffer. The flow's figures are unchanged (+1.16 ns, hold
+0.13 ns, 0 router and antenna violations). Checks run on their own on r11e, with the tile's whole-run report in
place::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed       setup +0.866 ns, hold +0.086 ns
    PASS  corners, parasitics, routing, antenna
    PASS  drc          3 of 3 items passed         the tile taken as checked by its own run
    PASS  lvs          11 of 11 items passed

The top's whole run on r11e, ``signoff run signoff/linnet_rwb.toml -j 10 --record`` with the tile's whole-run
report in place, took 53 minutes::

    SIGNOFF PASS linnet_rwb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its figures equal r11's (setup +0.866 ns, hold +0.086 ns, 148.18 mW, IR drop 0.044%, coverage 98.16% and
97.32%, mutants 29 of 30 and 18 of 20) and are in ``runs/signoff.csv``. The run was made from a second checkout
of the flow at commit ``bc92d65`` with no specification lock beside it, so its lock check reads not applicable.
The lock passed in both whole runs on r11, made from the main checkout with the same limits files.
