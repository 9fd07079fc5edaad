r08: both levels rebuilt from the reader's and writer's wire fixes
==================================================================

Two RTL changes landed after r06 and r07: the reader sizes a claim from aligned strips of 8 bins (80 bits out
of the 256 bin states instead of 160), and the writer writes each bin's turn from the free port alone, so the
lanes' turn buses no longer fan out to all 256 bins. The tile fell from 48,030 to 45,632 cells (43,214 without
buffers, 8,471 flops) and the top's synthesis gave 41,847 cells (39,258 without buffers, 7,963 flops). Both
levels were rebuilt by ``make linnet_rwb-gds`` at commit ``320ebd8`` with the flow of r06 and r07, and the
top's chains now keep off synchronizer first stages behind inverter pairs (``u_reset_cfg.stage1`` ended the
clk_cfg chain in r07).

.. image:: r08_rebuild/top.png
   :width: 400

============================== ===================== =====================
item                           rwb_tile              linnet_rwb
============================== ===================== =====================
die (um)                       1,122.7 x 1,844.6     4,610.4 x 2,305.8
utilization at the floorplan   61.98%                61.32% of the band
utilization routed             67%                   not measured
clk_core WNS, placement        +1.227                +1.874
clk_core WNS, clock tree       +0.326                +2.039
clk_core WNS, global route     +0.173                +1.748
clk_core WNS, extracted        +0.760                +1.924
hold WNS, extracted            +0.106                +0.120
global route                   free tracks on every  free tracks on every
                               edge                  edge
detailed route violations      0                     0
antenna violations             0                     0
routed wire                    4.18 m                4.10 m
============================== ===================== =====================

clk_core arrival at the slow corner: the tile's flops 1.77 to 1.99 ns (0.70 to 0.78 at the fast corner), the
top's band 3.00 to 3.18 ns, the tiles' clock pins 1.02 to 1.24 ns, so the tiles' flops at 2.79 to 3.23 ns and
the block's registers within 0.44 ns. The event-buffer SRAMs' clock pins are reached at 1.13 ns.

The tile's sign-off checks on this build (``--only slack,electrical,constrained,structure,crossings,rtl,equiv``)
passed structure, equivalence, crossings, rtl, constrained, electrical and slack, now that the unread crossing
bits and the lane FIFO crossings are listed and test_mode is held by case analysis. Sign-off's timing gives
setup +0.212 ns and hold +0.057 ns over every corner and mode, and its figures are recorded in
``runs/signoff.csv``.

The top's sign-off ran without the bench's checks (``--only design,logic,layout,decks,timing,project
--record -j 4``), since the bench, coverage, mutants and gate-level runs take over 90 minutes and are the
same bench as the tile's. Lock, design, size, placement, structure, antenna, grid, equivalence, crossings,
routing and rtl passed, the crossings now listed in its configuration. LVS stopped on the tile::

    error inside/rwb_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its
    gds and sign that off first

The tile's DRC (main rules) and LVS were then run on this build's GDS and passed, and LVS of the top then
passed too (11 of 11 items, the tile taken as clean from that run).
Sign-off's timing of the top, per corner: func setup +2.314 ns slow, +4.382 typical,
+5.537 fast, func hold +0.246 ns fast, shift hold +0.237 ns typical. The top's DRC on the 10.6 mm2 die had
not ended after 80 minutes and was stopped, so DRC, power and IR drop of the top were not judged. The kit's
antenna deck, made stricter so that a gate joined to its driver only on a higher metal counts without that
driver's diffusion, found no marker on the top's GDS (73 minutes).

The top's DRC, power and IR drop were run again on the same build, alone on the machine
(``--only drc,power,ir -j 4``, 23 minutes), and all three passed::

    PASS  drc          3 of 3 items passed, 1107 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  power        7 of 7 items passed, 1159 s
            note: the power of rwb_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1385 s

============================== ==========================================
item                           linnet_rwb (r08)
============================== ==========================================
DRC markers (main rules)       0 (590 rules)
power, workload seed 2, typ    56.47 mW (clock 17.70, sequential 36.96)
static IR drop                 VDD 0.050%, VSS 0.050% (limit 1%)
============================== ==========================================

The tile's run on this build had no power figure, so the top's power and IR drop leave out the four tiles'
current. They are judged again after the tile's whole run, which gives the tile's power to the top.
