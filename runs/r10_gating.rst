r10: both levels rebuilt with the clock gates in the RTL
=========================================================

The clock-gating check of r08 found 89.15% of the tile's flops behind a gate, 4.76% of the top's and 73.12% of
the block's, against the specified 90%. The gates that synthesis adds could not reach the top's stores,
counters and pipelines, so the gates went into the RTL through the clock-gate wrapper, each group of registers
behind a gate whose enable is the condition under which the group may change. The groups are these.

- Tile. Each lane FIFO entry by its slot's write and the capture word by ``hit_valid``, in clk_hit.
- Merge. The start record, the per-window addresses, records, counts and build times, each input-buffer entry
  and head, the event-buffer write and the commit pointer.
- Overlap tracker, reclaimer and window control. The claim range, release mask and reference counts in groups
  of 16 bins, the reclaimer's pass, pick and deferred bits in groups of 16, the window control's queue,
  candidate, claim, reports, allocation, placement and start.
- Top. The data registers beside each tile's pins, the crossing count, accept range, pileup limit and selected
  counter (loaded when they change), the register port's counters and read value, the trigger FIFO store, the
  event buffer's write register and the link word.

Synchronizer and reset stages stay ungated. Every gate takes ``scan_en`` as its test enable. Both levels were
rebuilt by ``make linnet_rwb-gds`` at commit ``6c1d1f7`` (18 minutes on 8 threads), with the gated branches of
the top's trunk found by tracing each gate's output tree.

.. image:: r10_gating/top.png
   :width: 400

Results
-------

============================== ===================== ===================== =====================
item                           rwb_tile r08          rwb_tile r10          linnet_rwb r10
============================== ===================== ===================== =====================
cells after synthesis          45,632                44,829                33,540 (r08: 41,847)
clock gates                    8                     26                    120 (r08: 3)
flops behind a gate            89.15%                96.14%                90.61% (r08: 4.76%)
die (um)                       1,122.7 x 1,844.6     1,120.3 x 1,840.9     4,600.8 x 2,302.0
utilization at the floorplan   61.98%                61.95%                58.10% of the band
clk_core WNS, placement        +1.227                +1.58                 +1.75
clk_core WNS, clock tree       +0.326                +0.39                 +1.26
clk_core WNS, global route     +0.173                +0.31                 +1.08
WNS, extracted                 +0.760                +0.62                 +1.19
hold WNS, extracted            +0.106                +0.10                 +0.11
detailed route violations      0                     0                     0
antenna violations             0                     0                     0
============================== ===================== ===================== =====================

Over the block, with the tile counted four times, 95.09% of the flops are behind a gate (39,793 of 41,849). The
check reads the placed netlists::

    level                           flops    gated    share
    rwb_tile                         8471     8144   96.14%
    linnet_rwb                       7965     7217   90.61%
    all, tile counted 4 times       41849    39793   95.09%

The top's synthesized netlist is now proved equal to the RTL in 15 s, and the tile's too. The four-state bench,
the directed cases, the unit benches, scan shift of every chain at both levels, the four-state reset check of the
RTL and the gating check pass on this RTL.

Clock latency and skew
----------------------

``make checks-route`` on the final databases (extracted with the platform's rules)::

    linnet_rwb band flops      slow   7455  2.921    4.474    1.553
    linnet_rwb u_tile0         slow   7839  2.735    2.943    0.208
    linnet_rwb whole block     slow   38813 2.735    4.474    1.739
    linnet_rwb whole block     fast   38813 1.265    1.969    0.704
    PASS linnet_rwb whole block at slow: insertion 2.735 to 4.474 ns, limit 5.1
    FAIL linnet_rwb whole block at slow: skew 1.739 ns, limit 0.8 across the block

Insertion delay and the skew within each tile (0.208 ns slow) pass. The block's skew at the slow corner does
not: in r08 the band's registers arrived at 3.00 to 3.18 ns, and they now spread from 2.92 to 4.47 ns. Most of
the band's registers are now behind 120 gates instead of 3, and the trunk script moves each gate's clock input up
its region's tree to make up for the tree behind it. The gates' inputs came out of the tree builder at about
3.5 ns against 3.02 ns for the region's ungated leaves, and after the moves the gated registers still land
anywhere from 0.1 ns early to 1.45 ns late. A try that let each tree buffer take at most three moved gates gave
the same spread (2.69 to 4.44 ns) and was not kept. Timing closes in spite of the skew, with +1.19 ns of setup and
+0.11 ns of hold on extracted wires, but the limit of 0.8 ns across the block is missed and stays open. Building
the band's tree through the gates in one pass, so that the builder balances them, is the next step.

Flat timing
-----------

The top's final netlist with its four routed tiles linked flat, each level with its parasitics
(``make checks-route``, 822 s on two threads)::

    PASS setup at slow: worst 0.953 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at slow: worst 0.150 ns, total 0.000 ns, 0 endpoints below 0
    PASS setup at fast: worst 4.871 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at fast: worst 0.060 ns, total 0.000 ns, 0 endpoints below 0

The event buffer's SRAM clock pins are now reached at 3.48 to 3.62 ns (1.13 ns in r08), later than the r08 plan
of an early macro clock, since the band's whole tree is deeper.

The tile's whole sign-off
-------------------------

``signoff run signoff/rwb_tile.toml -j 4`` on this build took 74 minutes::

    SIGNOFF FAIL rwb_tile (not signed off): 26 passed; failed: gatesim, rtl, record; not applicable: frozen,
    rebuilt, levels, goals, faults

============================== ==============================================================
item                           rwb_tile r10, sign-off
============================== ==============================================================
setup, func                    +0.503 ns slow, +1.741 typical, +2.467 fast
hold, func                     +0.086 ns fast, +0.171 typical, +0.309 slow
setup and hold, shift          +25.94 ns, +0.086 ns
power, workload seed 2, typ    32.90 mW (clock 9.75, sequential 21.30)
static IR drop                 VDD 0.65%, VSS 0.94% (limit 2%)
DRC (main rules), LVS          pass, pass
coverage                       lines 99.35%, branches 98.91%
mutants                        26 of 30, 15 of 20 in control logic (pass)
clk_core skew in the tile      0.151 ns
============================== ==============================================================

Every layout, deck and timing check passed, as did lock, design, bench, size, structure, equivalence,
crossings, coverage and mutants. What failed:

- gatesim: every run fails from the second and third random starts, on the synthesized and the final netlist,
  with ``restart did not end``. The trigger FIFO's flush handshake, which the top's RTL brings into the tile's
  runs, can stay in its flush from a random power-up state, so the top never leaves its restart. The bench now
  holds the assertions off until the resets have acted, which removes the stops at the first edges but not this.
- rtl: an error, not a mismatch. The lane FIFO's entries, each written on a separate gated clock, were read by
  the check's RTL reader as one memory with eight write clocks, which no library maps (``$mem_v2``). Each entry
  is now a separate register inside its generate block (commit ``f9a8781``), and the check run alone on the
  same r10 netlist then passed::

      PASS  rtl          6 of 6 items passed, 136 s

- record: ``runs/signoff.csv`` still holds r08's figures (setup +0.212 ns), and a run with ``--record`` was not
  made.
