# Linnet-RWB

Linnet-RWB is the readout-window buffer of the timing-layer hit concentrator. Eight 32-bit
hit lanes feed four identical hardened tiles (`rwb_tile`), each sorting its hits by bunch
crossing into a ring of 256 bins held in four 256x64 SRAMs. The top (`linnet_rwb`) turns
each trigger accept into a window of bins, reads each claimed bin once for every window
that shares it, merges the tiles' words into an event buffer of two 512x32 two-port SRAMs
and drains it to the link, one 64-bit word per link cycle. The block is built in IHP
SG13G2 with `clk_core` at 128 MHz.

![linnet_rwb after routing, the four tiles along the north and the band along the south](runs/r08_rebuild/top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the integration notes
are `doc/integration.rst`.

## Status

The RTL of every unit is written and the design is built at full size with three windows
in flight (`WINDOWS` = 3). Both levels are routed to GDS. The design is **not signed
off**. Figures below name their run record under `runs/` (slow corner, 5% OCV, the
specified uncertainty). Those of r08 come from commit `320ebd8` (layout) and `5e40d95`
(records), those of r06 from `58f3d01`. The bench, coverage and mutant figures come from
commit `1cbdcb7`, the project's own checks on the r08 databases (r09) from commit `d5b37e2`.

**RTL freeze** is declared at the commit that carries this line. From here on an RTL
change needs a reason from a report, a review or a failing test, named in its commit.
The die outline for integration is 4,610.4 x 2,305.8 um, twice as wide as tall, with the
four tiles of 1,122.7 x 1,844.6 um in a row along the north edge, 20 um channels between
them and the band below at 61.32% (r08). The tile itself is at 61.98% at its floorplan.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, tile, placed | WNS >= -0.39 ns at placement | +1.227 ns, TNS 0 | r08 |
| setup and hold, tile, routed (sign-off timing) | >= 0 | +0.212 ns, hold +0.057 ns over every corner and mode | r08 |
| clk_hit setup and hold, tile, routed (flow extraction) | >= 0 | +0.444 ns, hold +0.162 ns | r08 |
| tile cells after synthesis | planned 25,000 (lock: 50,000) | 45,632 (43,214 without buffers), 8,471 flops | r08 |
| tile die, utilization at floorplan | 62% | 1,122.7 x 1,844.6 um, 61.98% (67% routed) | r08 |
| tile routing | no overflow, no violation | 0% over, 0 router violations, 0 antenna violations; DRC and LVS pass | r08, r06 |
| clk_core setup, top, placed | WNS >= -0.39 ns at placement | +1.874 ns, TNS 0 | r08 |
| setup and hold, top, routed (sign-off timing) | >= 0 | +2.31 ns, hold +0.24 ns, every corner and mode read | r08 |
| flat timing, top with its four routed tiles (own check) | >= 0 | setup +0.760 ns, hold +0.275 ns slow; setup +4.803 ns, hold +0.106 ns fast | r09 |
| clk_core insertion delay and skew (own check) | <= 5.1 ns, skew <= 0.8 ns, <= 0.5 ns in a tile | 2.74 to 3.18 ns slow, 1.26 to 1.45 ns fast; skew 0.434 ns, 0.221 ns in each tile | r09 |
| top die | twice as wide as tall, band at 62% | 4,610.4 x 2,305.8 um, 61.32% of the band | r08 |
| top cells after synthesis | planned 31,000 (lock: 62,000) | 41,847 (39,258 without buffers), 7,963 flops | r08 |
| `window_cycles` (bench) | <= 28 | 26.98 (27.07 in four-state simulation) | bench |
| bench runs | 12 runs pass, under 40 s | 12 of 12 pass at three windows, 20.4 s | bench |
| coverage | 90% of lines and branches | lines 98.4%, branches 98.3% | bench |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | bench |
| directed cases of the second review | pass | 5 of 5 pass | bench |
| scan shift, both levels (own check) | every chain shifts | tile chains 2,611 to 2,612 (clk_core) and 636 (clk_hit); the top's own chains and the four tiles shift | three-window build before r08, and in CI |
| flops behind clock gates (own check) | >= 90% per level and in all | tile 89.15%, top 4.76%, block 73.12%: missed | three-window build before r08 |
| static IR drop | tile 2%, top 1% | tile 1.50% (VSS), 0.94% (VDD); top not measured | r06 |
| sign-off, both levels | SIGNOFF PASS | not signed off: every layout, deck and timing check of the tile passes; the top passes LVS, routing, antenna, grid, crossings and timing, with DRC, power and IR drop not finished; `signoff/pending` lists the rest | r06, r08 |

Closed:

- RTL of all units at three windows, both protocol models (`make model`), eleven unit
  testbenches, the top-level testbench and reference model (twelve runs), directed runs
  for the five cases of the second review, coverage and mutants above their bars.
- Constraints by level and mode, and the flow from synthesis to GDS for both levels
  (`make linnet_rwb-gds`), with scan swap and stitching, the top's planned clk_core trunk,
  an ECO stage on extracted wires, and the tile's views from its routed database. The
  routed tile is placed four times in the top.
- The project's own checks: scan shift, four-state reset (RTL), clock-gating share, clock
  latency and skew by region, and flat timing across the hierarchy (`checks.mk`).

Open:

- Clock gating misses 90%: synthesis gates only the band's three window contexts and
  about 200 further bits of the top, and the tile's two lanes are ungated.
- Sign-off: the top's DRC, power and IR drop did not finish; the tile's gate-level runs
  from a random start stop on RTL assertions that fire before the resets have acted, and
  the tile's own mutant draw reached 24 of 30 (r06). `signoff/pending` lists what fails.
- The top's synthesized netlist is not proved equal to the RTL: the proof ends with no
  answer since the two-cycle reclaimer pick and the window control's flag views landed.
- The tile is about 1.8 times its planned size at the smallest number of windows.
- The OFFSET upper bound covers isolated windows of four bins or more; a 50-hit window of
  two bins at the bound can lose hits of the next turn, which are counted and flagged.
- The reset check on the top's netlist from X fails in the event buffer's flush
  handshake, whose state flops have no reset (the RTL's default branch hides it).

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
