# Linnet-RWB

Linnet-RWB is the readout-window buffer of the timing-layer hit concentrator. Eight 32-bit
hit lanes feed four identical hardened tiles (`rwb_tile`), each sorting its hits by bunch
crossing into a ring of 256 bins held in four 256x64 SRAMs. The top (`linnet_rwb`) turns
each trigger accept into a window of bins, reads each claimed bin once for every window
that shares it, merges the tiles' words into an event buffer of two 512x32 two-port SRAMs
and drains it to the link, one 64-bit word per link cycle. The block is built in IHP
SG13G2 with `clk_core` at 128 MHz.

![linnet_rwb after routing, the four tiles along the north and the band along the south](runs/r10_gating/top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the integration notes
are `doc/integration.rst`.

## Status

The RTL of every unit is written and the design is built at full size with three windows
in flight (`WINDOWS` = 3). Both levels are routed to GDS. The design is **not signed
off**. Figures below name their run record under `runs/` (slow corner, 5% OCV, the
specified uncertainty). Those of r10 come from commit `6c1d1f7` (layout, the RTL with its
clock gates), those of r08 from `320ebd8` and those of r06 from `58f3d01`. After r10 the lane
FIFO's entries were recoded as one register each (commit `f9a8781`), the same logic, on which the
sign-off's RTL check passed against r10's tile netlist. The bench
figures come from commit `1cbdcb7`, coverage and mutants marked r10 RTL from `3d7efcd`,
the own checks on r08 (r09) from `d5b37e2`.

**RTL freeze** was declared at commit `bc119c7`. Since then an RTL change needs a reason
from a report, a review or a failing test, named in its commit: the clock gates of r10
came from the clock-gating check. The die outline for integration is 4,600.8 x 2,302.0 um
(r10), twice as wide as tall, with the four tiles of 1,120.3 x 1,840.9 um in a row along
the north edge, 20 um channels between them and the band below. The tile is at 61.95% at
its floorplan.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, tile, placed | WNS >= -0.39 ns at placement | +1.58 ns, TNS 0 | r10 |
| setup and hold, tile, routed (flow extraction) | >= 0 | +0.62 ns, hold +0.10 ns | r10 |
| setup and hold, tile, routed (sign-off timing) | >= 0 | +0.503 ns, hold +0.086 ns over every corner and mode | r10 |
| tile cells after synthesis | planned 25,000 (lock: 50,000) | 44,829 (42,095 without buffers), 8,471 flops, 26 clock gates | r10 |
| tile die, utilization at floorplan | 62% | 1,120.3 x 1,840.9 um, 61.95% (67% routed) | r10 |
| tile routing | no overflow, no violation | 0 router violations, 0 antenna violations | r10 |
| tile DRC and LVS (sign-off) | pass | pass | r10 |
| clk_core setup, top, placed | WNS >= -0.39 ns at placement | +1.75 ns, TNS 0 | r10 |
| setup and hold, top, routed (flow extraction) | >= 0 | +1.19 ns, hold +0.11 ns | r10 |
| setup and hold, top, routed (sign-off timing) | >= 0 | +2.31 ns, hold +0.24 ns, every corner and mode read | r08 |
| top DRC, power, IR drop (sign-off) | no marker, IR drop <= 1% | 0 markers, 56.47 mW, 0.05% without the tiles' current | r08 |
| flat timing, top with its four routed tiles (own check) | >= 0 | setup +0.953 ns, hold +0.150 ns slow; setup +4.871 ns, hold +0.060 ns fast | r10 |
| clk_core insertion delay (own check) | <= 5.1 ns | 2.74 to 4.47 ns slow, 1.27 to 1.97 ns fast | r10 |
| clk_core skew (own check) | <= 0.8 ns across the block, <= 0.5 ns in a tile | 1.739 ns slow (missed), 0.704 ns fast; 0.208 ns in each tile | r10 |
| top die | twice as wide as tall, band at 62% | 4,600.8 x 2,302.0 um, 58.10% of the band (missed) | r10 |
| top cells after synthesis | planned 31,000 (lock: 62,000) | 33,540 (31,900 without buffers), 7,965 flops, 120 clock gates | r10 |
| flops behind clock gates (own check) | >= 90% per level and in all | tile 96.14%, top 90.61%, block 95.09% | r10 |
| equivalence of the synthesized netlists | proved | tile and top proved | r10 RTL |
| `window_cycles` (bench) | <= 28 | 26.98 (27.07 in four-state simulation) | bench |
| bench runs | 12 runs pass, under 40 s | 12 of 12 pass at three windows, 20.4 s | bench |
| coverage | 90% of lines and branches | lines 98.37%, branches 96.25% | r10 RTL |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 (survivors in the reader's sizing, the tracker's count and the register port's read data) | r10 RTL |
| directed cases of the second review | pass | 5 of 5 pass | bench, r10 RTL |
| scan shift, both levels (own check) | every chain shifts | tile chains 2,611 to 2,612 (clk_core) and 636 (clk_hit); the top's own chains and the four tiles shift | r10 place, and in CI |
| static IR drop | tile 2%, top 1% | tile 0.94% (VSS), 0.65% (VDD); top 0.05% without the tiles' current | r10, r08 |
| sign-off, both levels | SIGNOFF PASS | not signed off: the tile's whole run on r10 passed 26 checks, every layout, deck and timing check among them, and failed gatesim, rtl and record; the top passed every layout, deck and timing check on r08 and has had no whole run on r10; `signoff/pending` lists the rest | r10, r08 |

Closed:

- RTL of all units at three windows, with clock gates behind the wrapper on nearly every
  register group, both protocol models (`make model`), eleven unit testbenches, the
  top-level testbench and reference model (twelve runs), directed runs for the five cases
  of the second review, coverage and mutants above their bars.
- Constraints by level and mode, and the flow from synthesis to GDS for both levels
  (`make linnet_rwb-gds`, 18 minutes), with scan swap and stitching, the top's planned
  clk_core trunk, an ECO stage on extracted wires, and the tile's views from its routed
  database. The routed tile is placed four times in the top.
- The project's own checks: scan shift, four-state reset (RTL), clock-gating share, clock
  latency and skew by region, and flat timing across the hierarchy (`checks.mk`).
- Equivalence of both synthesized netlists to the RTL.

Open:

- Clock skew across the block at the slow corner is 1.739 ns against 0.8 ns (r10): the
  band's registers, now nearly all behind 120 gates, arrive from 2.92 to 4.47 ns. Timing
  closes in spite of it.
- The band is at 58.10% of its rows against 62% (r10), since the clock gates cut the top
  from 41,847 to 33,540 cells while the outline stays set by the tiles, the 20 um channels
  and the 2:1 aspect. Each channel carries the TopMetal1 strap pair that ties the band's
  grid to the tiles' (10.4 um plus spacing), and even 14.4 um channels would leave the
  band at about 59.9%, so the outline and the band's utilization cannot both be met as
  the tiles stand.
- Sign-off: the tile's whole run on r10 fails gatesim (every run from the second and third
  random starts ends with the restart never over, from the trigger FIFO's handshake below),
  rtl (since mended in the RTL and passed when run again alone) and record. The top
  has had no whole run on r10. `signoff/pending` lists what fails.
- The trigger FIFO's flush handshake can end without a real exchange from a random
  power-up state, leaving the write pointer's binary and Gray copies apart; the assertion
  that catches it is right. The event buffer's flush handshake has no reset on its state
  flops, so the reset check on the top's netlist from X fails there (a first fix broke
  the event buffer's word count across link resets and was taken back).
- The window control's five-entry pending queue is read through a three-bit head, so
  heads 5 to 7 read past its end; after reset the head never passes 4, and the
  equivalence check takes that x as free to match.
- The tile is about 1.8 times its planned size at the smallest number of windows.
- The OFFSET upper bound covers isolated windows of four bins or more; a 50-hit window of
  two bins at the bound can lose hits of the next turn, which are counted and flagged.

## Building and testing

`make test` is the test command; CI runs it through `.ci/run`. It checks the tools,
parses the documents, runs the unit testbenches (`tests/unit/run_all.sh`), runs the
sign-off command's lock, design and bench checks on both levels with coverage and mutants
at the top, runs the bench again in four-state simulation, runs the directed cases of the
second review, builds both levels to placement (the tile through routing, since the top
reads its routed views), runs the early constraint checks on each placed level, holds the
placement to the floorplan and scan rules, proves the synthesized netlists equal to the
RTL, and runs the project's checks that read the placed levels (scan shift, four-state
reset, clock-gating share). A step listed in `signoff/pending` is reported as open and
does not fail CI. A listed step that passes does fail it, so that its row is removed.

Other targets: `make rwb_tile-place`, `make linnet_rwb-gds` (and `-synth`, `-floorplan`,
`-pdn`, `-cts`, `-route`, `-final`), `make views` (the tile's abstract for the top),
`make trial WINDOWS=N`, `make model` (the protocol models, outside CI), `make images`,
`make checks-route` (clock latency and flat timing on the routed levels).

Build outputs go to `build/`. On a development machine `build/` can be a link to a cache
folder, so that a fresh clone starts empty.

## Tools

The project needs the machine's `signoff` command for sign-off, OpenROAD for pictures,
Yosys and Verilator. Synthesis, place and route, simulation and the equivalence check are
run by the tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Everything that names them lives in `tools/`.
