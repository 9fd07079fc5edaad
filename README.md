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

The RTL of every unit is written and the design is built at full size (`WINDOWS` = 6).
The design is **not signed off**. Figures below name their run record under `runs/` (slow
corner, 5% OCV, the specified uncertainty). Those of r08 come from commit `320ebd8`, those of
r06 from `58f3d01` and older ones from `a2685a6`.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, tile, placed | WNS >= -0.39 ns at placement | +1.227 ns, TNS 0 | r08 |
| setup and hold, tile, routed (sign-off timing) | >= 0 | +0.212 ns, hold +0.057 ns over every corner and mode | r08 |
| clk_hit setup and hold, tile, routed (flow extraction) | >= 0 | +0.444 ns, hold +0.162 ns | r08 |
| clk_core latency and skew, tile flops | <= 5.1 ns, skew <= 0.5 ns | 1.77 to 1.99 ns slow, 0.70 to 0.78 ns fast, skew 0.22 ns | r08 |
| tile cells after synthesis | planned 25,000 (lock: 50,000) | 45,632 (43,214 without buffers), 8,471 flops | r08 |
| tile die, utilization at floorplan | 62% | 1,122.7 x 1,844.6 um, 61.98% (67% routed) | r08 |
| tile routing | no overflow, no violation | 0% over, 0 router violations, 0 antenna violations; DRC and LVS pass | r08, r06 |
| clk_core setup, top, placed | WNS >= -0.39 ns at placement | +1.874 ns, TNS 0 | r08 |
| setup and hold, top, routed (sign-off timing) | >= 0 | +2.31 ns, hold +0.24 ns, every corner and mode read | r08 |
| clk_core latency and skew, block | <= 5.1 ns, skew <= 0.8 ns | 2.79 to 3.23 ns slow, tiles' flops counted, skew 0.44 ns | r08 |
| top die | twice as wide as tall, band at 62% | 4,610.4 x 2,305.8 um, 61.32% of the band | r08 |
| top cells after synthesis | planned 31,000 (lock: 62,000) | 41,847 (39,258 without buffers), 7,963 flops | r08 |
| placed netlists against the RTL | equivalent | equivalent at both levels | r05 |
| `window_cycles` (bench) | <= 28 | open: the bench fails | |
| flops behind clock gates | >= 90% | not measured | |
| static IR drop | tile 2%, top 1% | tile 1.50% (VSS), 0.94% (VDD); top not measured | r06 |
| sign-off, both levels | SIGNOFF PASS | not signed off: every layout, deck and timing check of the tile passes; the top passes LVS, routing, antenna, grid, crossings and timing, with DRC, power and IR drop not finished; `signoff/pending` lists the rest | r06, r08 |

Closed:

- RTL of all units, both protocol models (`make model`), eleven unit testbenches, the
  top-level testbench and reference model, constraints by level and mode, and the flow
  from synthesis to GDS for both levels (`make linnet_rwb-gds`), with scan swap and
  stitching, the top's planned clk_core trunk, an ECO stage on extracted wires, and the
  tile's views from its routed database. The routed tile is placed four times in the top.

Open:

- The top-level bench fails 9 of its 11 runs (`signoff/pending`), so coverage, mutants
  and gate-level simulation do not run yet.
- The tile is about 2.5 times its planned size. A trial synthesis gave the bin reader
  19,840 / 35,023 / 40,509 cells at `WINDOWS` = 3 / 6 / 7. `WINDOWS` is still 6.
- The CI steps listed in `signoff/pending`.
- Sign-off at both levels: the checks listed in `signoff/pending`.

## Building and testing

`make test` is the test command; CI runs it through `.ci/run`. It checks the tools,
parses the documents, runs the unit testbenches (`tests/unit/run_all.sh`), runs the
sign-off command's lock, design and bench checks on both levels, builds both levels to
placement, runs the early constraint checks on each placed level, holds the placement to
the floorplan and scan rules, and proves the synthesized netlists equal to the RTL.
A step listed in `signoff/pending` is reported as open and does not fail CI. A listed step
that passes does fail it, so that its row is removed.

Other targets: `make rwb_tile-place`, `make linnet_rwb-place` (and `-synth`, `-floorplan`,
`-pdn`, `-cts`), `make views` (the tile's abstract for the top), `make trial WINDOWS=N`,
`make model` (the protocol models, outside CI), `make images`.

Build outputs go to `build/`. On a development machine `build/` can be a link to a cache
folder, so that a fresh clone starts empty.

## Tools

The project needs the machine's `signoff` command for sign-off, OpenROAD for pictures,
Yosys and Verilator. Synthesis, place and route, simulation and the equivalence check are
run by the tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Everything that names them lives in `tools/`.
