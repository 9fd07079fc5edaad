# Linnet-RWB

Linnet-RWB is the readout-window buffer of the timing-layer hit concentrator. Eight 32-bit
hit lanes feed four identical hardened tiles (`rwb_tile`), each sorting its hits by bunch
crossing into a ring of 256 bins held in four 256x64 SRAMs. The top (`linnet_rwb`) turns
each trigger accept into a window of bins, reads each claimed bin once for every window
that shares it, merges the tiles' words into an event buffer of two 512x32 two-port SRAMs
and drains it to the link, one 64-bit word per link cycle. The block is built in IHP
SG13G2 with `clk_core` at 128 MHz.

![linnet_rwb after routing, the four tiles along the north and the band along the south](runs/r11_reset_skew/top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the integration notes
are `doc/integration.rst`.

## Status

The RTL of every unit is written and the design is built at full size with three windows
in flight (`WINDOWS` = 3). Both levels are routed to GDS. Both levels are signed off:
SIGNOFF PASS for the tile on r11 and for the top on r11e, each in a whole run. Figures below name their run
record under `runs/` (slow corner, 5% OCV, the specified uncertainty). Those of r11 come
from the content of commit `11f7337` (RTL and flow), which later commits change only in
documents, records and sign-off configuration, except the top's ECO margin of commit
`bc92d65`, which gives r11e (the top's ECO stage run again on r11, the tile unchanged);
those of r08 from `320ebd8`. The bench, coverage and mutant figures marked r11 come from
the sign-off's whole runs on r11, and the directed cases from a clean-clone CI run at
commit `9d37075`.

**RTL freeze** was declared at commit `bc119c7`. Since then an RTL change needs a reason
from a report, a review or a failing test, named in its commit: the clock gates of r10
came from the clock-gating check, and the changes of r11 from the tile's gate-level runs,
the four-state reset check of the top's netlist and the equivalence check. The die
outline for integration is 4,570.1 x 2,286.9 um (r11, ratio 1.998), with the four tiles
of 1,112.6 x 1,848.4 um in a row along the north edge, 19.7 um channels between them and
the band below at 61.98% utilization at its floorplan. The tile is at 61.92% at its
floorplan. `doc/integration.rst` gives the outline.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, tile, placed | WNS >= -0.39 ns at placement | +1.40 ns, TNS 0 | r11 |
| setup and hold, tile, routed (flow extraction) | >= 0 | +1.03 ns, hold +0.11 ns | r11 |
| setup and hold, tile, routed (sign-off timing) | >= 0 | +0.826 ns, hold +0.076 ns over every corner and mode | r11 |
| tile cells after synthesis | planned 25,000 (lock: 50,000) | 44,359 (42,052 without buffers), 8,471 flops, 26 clock gates | r11 |
| tile die, utilization at floorplan | 62% | 1,112.6 x 1,848.4 um, 61.92% (67% routed) | r11 |
| tile routing | no overflow, no violation | 0 router violations, 0 antenna violations | r11 |
| tile DRC and LVS (sign-off) | pass | pass | r11 |
| tile power, workload (sign-off) | none set | 33.46 mW | r11 |
| clk_core setup, top, placed | WNS >= -0.39 ns at placement | +1.71 ns, TNS 0 | r11 |
| setup and hold, top, routed (flow extraction) | >= 0 | +1.16 ns, hold +0.13 ns | r11 |
| setup and hold, top, routed (sign-off timing) | >= 0 | +0.866 ns, hold +0.086 ns over every corner and mode (the same on r11e) | r11 |
| top DRC, power, IR drop (sign-off) | no marker, IR drop <= 1% | DRC and LVS pass (r11e, checks run on their own); power 148.18 mW with the four tiles, IR drop 0.044% with the tiles' current drawn at their pins | r11 |
| flat timing, top with its four routed tiles (own check) | >= 0 | setup +1.141 ns, hold +0.271 ns slow; setup +4.953 ns, hold +0.109 ns fast | r11 |
| clk_core insertion delay (own check) | <= 5.1 ns | 2.705 to 3.251 ns slow, 1.200 to 1.421 ns fast | r11 |
| clk_core skew (own check) | <= 0.8 ns across the block, <= 0.5 ns in a tile | 0.547 ns slow, 0.221 ns fast; 0.269 ns in each tile | r11 |
| top die | twice as wide as tall, band at 62% | 4,570.1 x 2,286.9 um, 61.98% of the band | r11 |
| top cells after synthesis | planned 31,000 (lock: 62,000) | 33,444 (31,892 without buffers), 7,965 flops, 120 clock gates | r11 |
| flops behind clock gates (own check) | >= 90% per level and in all | tile 96.14%, top 90.61%, block 95.09% | r11 |
| four-state reset, RTL and netlists (own check) | no control output unknown | pass on the RTL and on both levels' final netlists | r11 |
| equivalence of the synthesized netlists | proved | tile and top proved, RTL x taken as free | r11 RTL |
| `window_cycles` (bench) | <= 28 | 26.98 | r11 |
| bench runs | 12 runs pass, under 40 s | 12 of 12 pass at three windows; gate-level runs from random starts pass at the tile | r11 |
| coverage | 90% of lines and branches | top lines 98.16%, branches 97.32%; tile lines 99.35%, branches 98.91% | r11 |
| mutants | 26 of 30, 14 of 20 in control logic | top 29 of 30, 18 of 20; tile 26 of 30, 16 of 20 | r11 |
| directed cases of the second review | pass | 5 of 5 pass | r11 RTL, CI |
| scan shift, both levels (own check) | every chain shifts | tile chains 2,611 to 2,612 (clk_core) and 636 (clk_hit); the top's own chains and the four tiles shift | r11 place, and in CI |
| static IR drop | tile 2%, top 1% | tile 1.33%; top 0.044% with the tiles' current, straps fed along their length; 0.41% (estimate) with the straps fed only at the east and west edges | r11, r12 |
| sign-off, both levels | SIGNOFF PASS | tile: SIGNOFF PASS (28 passed) on r11; top: SIGNOFF PASS (29 passed) on r11e, the tile taken as checked by its own run. The top's earlier whole run on r11 failed drc, lvs, electrical and levels, each explained in the record | r11, r11e |

Closed:

- RTL of all units at three windows, with clock gates behind the wrapper on nearly every
  register group (each held open while its domain is in reset, except the lane FIFO
  entries'), both protocol models (`make model`), eleven unit testbenches, the top-level
  testbench and reference model (twelve runs), directed runs for the five cases of the
  second review, coverage and mutants above their bars.
- Constraints by level and mode, and the flow from synthesis to GDS for both levels
  (`make linnet_rwb-gds`, 18 minutes), with scan swap and stitching, the top's planned
  clk_core trunk with the gated trees built before the regions, an ECO stage on extracted
  wires, and the tile's views from its routed database. The routed tile is placed four
  times in the top.
- The project's own checks: scan shift, four-state reset (RTL and netlists), clock-gating
  share, clock latency and skew by region, flat timing across the hierarchy, and the
  floorplan and scan rules (`checks.mk`). All pass on r11.
- Equivalence of both synthesized netlists to the RTL.
- Whole sign-off runs: SIGNOFF PASS for the tile on r11 and for the top on r11e, figures in
  `runs/signoff.csv`.
- A core reset during the trigger FIFO's or the event buffer's `flush_m` low time raises
  `flush_m` again two core edges after it asserts, so that low time can be as short as one
  core cycle. The handshake ends on the request already seen, after waiting out a new
  request of a side that saw the fall. The unit benches place a core reset in each core
  cycle of the low time and of the request's crossing, and the two faults they found are
  fixed (`doc/design_review.rst`, rows H1 and H2).

Open:

- The top's whole run on r11e was made from a second checkout of this commit's flow, with
  no specification lock beside it, so its lock check reads not applicable; the lock passed
  in the whole runs of both levels on r11 made from the main checkout.
- The tile is about 1.8 times its planned size at the smallest number of windows.
- The OFFSET upper bound (255 - 6 W - 15) covers isolated windows of every width with full
  bins (directed run `offset_bound`); windows delayed behind others near the bound can
  still lose hits of the next turn, which are counted and flagged.
- Weaknesses of the bench that surviving mutants show: no run reads a bin of banks 1 to 3
  while a write to it is still queued, none claims and releases one bin in the same cycle,
  and the lane FIFO's handshake survivors were not studied. The register port's read data
  now changes only as `cfg_ack` rises and the bench checks it, which fails on the
  register survivor planted by hand; the mutant check has not been run again. A clock gate held open whatever the reset survives too, since only a random
  power-up state shows it and the bench starts from zeros.
- A core reset during the lane FIFOs' `flush_m` low time is reached only by the bench's
  random resets. The trigger FIFO and the event buffer are swept in their unit benches.

## Building and testing

`make test` is the test command, and CI runs it through `.ci/run` on a clean clone. The
CI section below lists its steps.

Other targets: `make rwb_tile-place`, `make linnet_rwb-gds` (and `-synth`, `-floorplan`,
`-pdn`, `-cts`, `-route`, `-final`), `make views` (the tile's abstract for the top),
`make trial WINDOWS=N`, `make model` (the protocol models, outside CI), `make images`,
`make checks-route` (clock latency and flat timing on the routed levels), `make handoff`
(the views for chip integration, in `build/handoff/`), `make handoff-check` (reads them
back in a fresh timer session), `make signoff` and `make release` (below).

`make signoff` is the sign-off of the block. From an empty `build/` it builds both levels
to GDS, the tile's views and the ECO stages included, runs `signoff run` whole on the tile
(`-j 6`) and then on the top (`-j 8`) with `--record`, and runs the project's own checks
on the final layouts: the floorplan and scan rules, scan shift at both levels, four-state
reset on the RTL and on both final netlists, the clock-gating share, and `checks-route`
(clock latency and skew, flat timing). The top is built, and the own checks run, while the
tile's sign-off runs. It should take about two hours, an estimate from its parts (the
tile's whole run took 54 minutes on r11, the top's 53 minutes at `-j 10` on r11e, and the
own checks 24 minutes on the r11 layouts). The lock
check passes only in a checkout with the specification lock beside it.

Each step writes one line such as `VERDICT linnet_rwb SIGNOFF PASS` or
`VERDICT check-scan-rwb_tile PASS`, and its log goes to `build/signoff/logs/`. The lines
are collected in `build/signoff/summary.txt`, which ends with the overall verdict, and the
target fails when any step fails or did not run. A failing own check whose key is listed
in `signoff/pending` is reported as open, as in CI, and a listed check that passes fails
until its row is removed. Thread counts are fixed in `signoff.mk` (the flow at eight
threads, checks and simulations at two), so that the runs fit the machine side by side.

`RELEASE=1` runs both levels with `--release` in place of `--record` and lets nothing stay
open. A release compares its figures with `runs/signoff.csv` and may not write it, so the
record must come from an earlier run. `make release` runs `make signoff RELEASE=1`, then
`make handoff` and `make handoff-check`, and draws both outline pictures. To try the target out,
`SIGNOFF_ONLY=lock,design` narrows both runs and `SIGNOFF_CHECKS` the own checks. Such a
run is partial, records nothing and writes its reports to `build/signoff/NAME.only`. The
sign-off command refuses a narrowed release.

Build outputs go to `build/`. On a development machine `build/` can be a link to a cache
folder, so that a fresh clone starts empty.

## Continuous integration

CI installs the few packages it needs and runs `make -j 2 test` (`CI_JOBS` sets the count).
The flow's steps and the equivalence take 8 threads each, the bench's sign-off runs 6
beside them, the build of the directed cases' testbench 3, and the checks and simulations 2. The steps are:

- the tool check and the documents' syntax,
- the sign-off command's lock, design and bench checks at both levels, with coverage and
  mutants at the top,
- the unit testbenches, the bench again in four-state simulation and the directed cases
  of the second review,
- the flow at full size through detailed routing, the ECO and the final stage, the tile
  and its views first and then the top,
- the sign-off command's early checks on each placed level, and the floorplan and scan
  rules held against both levels' floorplans and placements,
- the routed checks of each final database (`scripts/check_routed.tcl`), each under its
  own key `routed-LEVEL-CHECK`,
- the equivalence of each final netlist to the RTL, with scan held off,
- the project's checks on the placed levels (scan shift, four-state reset, clock-gating
  share).

A step listed in `signoff/pending` is reported as open and does not fail CI. A listed step
that passes does fail it, so that its row is removed.

The routed checks read the final database in one session and fail on any of the
following:

| check | fails on |
|---|---|
| constraints | an object query that matches nothing, or a command left with an empty list, while the constraints are read |
| placement | an illegal cell placement (`check_placement`) |
| macros | a macro unplaced, outside the die, off the manufacturing grid, in an orientation its LEF does not allow, or overlapping another |
| supply | a supply pin of any instance off a supply net |
| grid | a supply net whose shapes are not one connected grid (`check_power_grid`) |
| routing | a signal net with two or more pins and no wires |
| drc | a violation found by the router's rule check, run again on the final wires |
| antenna | a net with an antenna violation |
| constrained | an unconstrained endpoint (an input that drives nothing is counted apart as unread) |
| slack | negative setup or hold slack on the extracted wires, slow and fast corners, functional mode |

We saw each of these but the antenna check fail on a spoiled copy of the tile's final
database or constraints (a bank SRAM moved onto another, a flop's VDD pin cut, a lone VDD
shape, one net's wires removed, a Metal2 obstruction, a false path to a missing pin, the
core outputs' delays removed, 2 ns more setup uncertainty). The antenna check was not
spoiled, since the tile has no diodes to take away. A net that is routed to only some of
its pins passes the routing check, and only the sign-off's routing check finds it.

### Step times

Measured in run ci-1, a clean clone of commit `7705aa7` run by `.ci/run` with an empty
`HOME` and `CI_JOBS=1`, so that every step ran alone on its own thread count. The later
commit that starts the bench's sign-off runs ahead of the unit benches changes only the
order of the steps. Both final DEF files of that run are byte for byte
those of r11 (tile) and r11e (top).

| step | time |
|---|---|
| packages, tool check, documents | 7 s |
| tile synthesis | 19 s |
| tile floorplan to final (placement 30 s, clock tree 50 s, routing 59 s, ECO 31 s, final 23 s) | 3 min 15 s |
| tile views, three corners | 52 s |
| top synthesis | 14 s |
| top floorplan to final (placement 23 s, clock tree 2 min 21 s, routing 2 min 25 s, ECO 1 min 39 s, final 1 min 39 s) | 8 min 29 s |
| routed checks, tile and top | 43 s and 3 min 29 s |
| early checks, tile and top | 1 min 32 s and 1 min 26 s |
| floorplan and scan rules | 1 min 12 s |
| equivalence of the final netlists, tile and top | 16 s and 14 s |
| scan shift, four-state reset, clock-gating share | 1 min 2 s |
| unit testbenches | 4 min 12 s |
| tile lock, design and bench (6 threads) | 5 min 45 s |
| top lock, design, bench, coverage and mutants (6 threads) | 23 min 44 s |
| bench in four-state simulation | 55 s |
| directed cases, with their testbench build | 6 min 10 s |
| whole run, one step at a time | 64 min 1 s |

The layout steps together took 23 min 7 s and the bench's sign-off runs 29 min 29 s.
Under `make -j 2` the two go side by side. Run ci-2, a clean clone of commit `de3bc73` run
by `.ci/run` as CI runs it (`make -j 2`, empty `HOME`), passed in 43 min 18 s. The machine
was also running the release build and the tile's sign-off at that time, so ci-2 is slower
than CI alone would be. CI misses its 30-minute aim mainly on the top's bench sign-off
(its bench passed after 9 min, coverage after 16 and mutants after 24 in ci-1, side by
side within the one run), then on the top's flow and on the directed cases' testbench
build (5 min 53 s of their 6 min 10 s). Of the top's routed checks, 171 s go to reading its constraints, whose
clock arrivals need a timed design.

## Tools

The project needs the machine's `signoff` command for sign-off, OpenROAD for pictures,
Yosys and Verilator. Synthesis, place and route, simulation and the equivalence check are
run by the tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Everything that names them lives in `tools/`.
