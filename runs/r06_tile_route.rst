r06: rwb_tile routed at 62%, scan links and supply via walls
============================================================

r03 found three quarters of the tile's gcell edges over capacity at three windows, and 7.3 m of placed wire
for 48,000 cells. We measured the placed wire net by net (half-perimeter, grouped by the register or cell
that drives each net) and read the global router's congestion report edge by edge. Two faults of the flow
caused most of it, and neither was the RTL.

Scan links. The scan data input of each flop (``SCD``) was stitched on the first, untimed placement, and the
chain order sorted the flops by x and only then by band of rows, so each link jumped across the tile's height.
On the placed tile the 8,465 nets that feed a scan input measured 3.64 m with the links and 1.19 m without
them, 290 um per link. The chains are now stitched after the timed global placement, and each strip is walked
band by band, alternately east and west. The links then add 0.15 m, and the repair buffers that followed the
long links (``rebuffer*``, 1.9 m before) fell to 1.0 m.

Supply via walls. Most edges left over were vertical edges of zero capacity, in rows that repeat every
105.84 um. Each Metal5 strap lies along a Metal1 rail of the same net, and the grid joined the two by one via
array along the whole strap (``via1_2_1118400_220_1_2728`` and the same for Via2 to Via4), a wall of Metal2
to Metal4 across the tile that no vertical wire could cross. The join is now four cuts in one place
(``add_pdn_connect -max_columns 4``). A grid without the Metal5 straps routed as well, but kept the
straps that tie the TopMetal1 straps across the SRAMs.

Lower utilization was tried first and did not help (55%, 3% of the die over, peak 250%), and a TopMetal1
pitch of 72 um was not needed. The tile stays at 62% at the floorplan.

.. image:: r06_tile_route/final.png
   :width: 300

============================== =============== =============== =============== ===============
item                           r03, 3 windows  scan fixed      supply fixed    routed (r06)
============================== =============== =============== =============== ===============
placed wire (half-perimeter)   7.3 m           3.7 m           3.7 m           4.2 m routed
scan links                     3.64 m          0.15 m          0.15 m
die over routing capacity      75%             2%              0%              0%
peak demand                    300%            220%            below capacity
detailed route violations      not run         not run         not run         0
antenna violations             not run         not run         not run         0
============================== =============== =============== =============== ===============

The router's words before and after the supply fix::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 220% near
    (1008.0, 1713.6) um. With 2428 tracks over 115% and 11305 gcell edges short of free tracks ...
    [INFO GRT-9010] 1730 gcell edges exceed the adjusted capacity by 2080 tracks; all have free tracks.

What is left in the RTL. With the flow's faults removed, the largest wires are those of the bin writer's
state: 1,024 turn and 1,024 count flops (4 bits for each of 256 bins, ``u_writer.turn`` and
``u_writer.count``) spread over 1,000 x 500 um, each read by three 256-way selections (the writer's read for
each of its two lanes, and the reader's sizing, which takes a group of 16 bins, 160 bits, from the flat
``bin_count``, ``bin_turn``, ``bin_overflow`` and ``bin_lost`` vectors). Their nets measure 0.43 m, about
210 um a flop, and they cause the last crowded places (up to 247% before the supply fix) south of the SRAMs.
The reader's pileup tables (``table_offset``, 64 x 4 bits for each window, read by two 64-way selections) and
read-ahead FIFOs (8 x 59 bits for each window) are local, 0.11 m together.

Figures of the tile built from commit ``58f3d01`` (48,030 cells, 8,471 flops), slow corner with 5% OCV and
the specified uncertainty, the flow's estimates:

=========== ========== ========== ========== ========== ==========
clock       placement  tree       global     extracted  hold
=========== ========== ========== ========== ========== ==========
clk_core    +1.194     +0.799     +0.859     +0.922     +0.110
clk_hit     +2.187     +0.353     +0.399     +0.581     +0.162
=========== ========== ========== ========== ========== ==========

Sign-off's timing of an earlier build of the same flow (``--only slack,electrical``) gave setup
+0.312 ns and hold +0.034 ns, and passed both checks.

The whole sign-off ran on this build (``signoff run signoff/rwb_tile.toml -j 4``, 100 minutes up to the
gate-level runs). Every layout, deck and timing check passed: placement, macros, grid, routing, antenna,
power, IR drop, DRC with the kit's extra rules, LVS, parasitics, corners, slack, clocks, electrical and sdc,
as did lock, design, size, equivalence and coverage. Its figures:

=========================== ==========================================
item                        sign-off
=========================== ==========================================
setup, func                 +0.822 ns slow, +1.902 typical, +2.481 fast
hold, func                  +0.214 ns fast, +0.353 typical, +0.583 slow
setup and hold, shift       +45.47 ns, +0.492 ns
static IR drop              VSS 1.50%, VDD 0.94% (limit 2%)
=========================== ==========================================

What failed, and why:

- structure: ``bin_crossing[15:12]`` are not read, since the tile keeps only the bin and turn bits. They are
  now listed under ``[[allow]]``.
- crossings: the lane FIFOs' pointers, handshakes and words had no ``[[crossing]]`` entry. They are now
  listed.
- bench: the pending row ``rwb_tile:bench`` no longer fails, so sign-off asks for its removal.
- rtl: 43 registers of the reader's sizing differ from the RTL, because the reader's sizing by strips of 8 bins
  and the writer's turn writes landed after this build. The tile was rebuilt from them (r08).
- gatesim: every run from a random start (seed 3) stops on the trigger FIFO's assertion
  (``rwb_trigger_rx.sv:287``, write pointer moved by more than one step), in the top's RTL and not in the
  tile.

Clock arrival at the tile's flops at the slow corner is 1.75 to 1.96 ns for clk_core (skew 0.21 ns) and 0.96
to 0.98 ns for clk_hit. The bank SRAMs' clock pins are reached earlier than the flops (0.89 ns against about
1.9 ns after the tree), which the read path from each SRAM to the register beside it uses.

Cell area grew from 64% at placement to 66% after routing and repair. Not run: mutants, stopped after
100 minutes so that the top could be signed off.
