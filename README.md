# Linnet-RWB

Linnet-RWB is the readout-window buffer of the timing-layer hit concentrator. Eight 32-bit
hit lanes feed four identical hardened tiles (`rwb_tile`), each sorting its hits by bunch
crossing into a ring of 256 bins held in four 256x64 SRAMs. The top (`linnet_rwb`) turns
each trigger accept into a window of bins, reads each claimed bin once for every window
that shares it, merges the tiles' words into an event buffer of two 512x32 two-port SRAMs
and drains it to the link, one 64-bit word per link cycle. The block is built in IHP
SG13G2 with `clk_core` at 128 MHz.

![linnet_rwb of release 1.0.2 (run r22): the four tiles along the north edge, the two event-buffer SRAMs (green) in the band along the south edge, and the band's cells](runs/r22_release/outline.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, the integration notes
and the hand-off views are in `doc/integration.rst`, and the release notes are
`doc/release_1.0.2.rst`, `doc/release_1.0.1.rst` and `doc/release.rst` (release 1.0).

## Status

Release 1.0.2 is commit `c0f1838`. Both levels are signed off in release run r22
(`runs/r22_release.rst`): one `make release` from a fresh clone with the specification
lock beside it, uninterrupted, in 76 min 4 s. It gave SIGNOFF PASS with `--release` for
`rwb_tile` (30 checks passed) and for `linnet_rwb` (31 checks passed, record
within 2% of `runs/signoff.csv`), every own check passed on the final layouts, and the
hand-off views were built and read back. The record is that of run r21
(`runs/r21_signoff.rst`), a `make signoff` with `--record` from a fresh clone of commit
`4607b30`, which passed with 13 verdicts and no open item in 59 min 57 s. All figures
below come from r22 unless a row says otherwise (slow corner, 5% OCV, the specified
uncertainty). The commits after `c0f1838` change records and documents only.

Release 1.0.2 repairs three faults at the ports of release 1.0.1, each with a test that
fails on release 1.0.1 and passes now:

- The event buffer's view of the link is held at the last flush's commit point until the
  flush handshake is back in its run state. A second link reset before the link had
  reloaded its pointer, or a link reset shortly after a core reset, let the view go back
  to the link's old pointer for a cycle, so LINK_DROPPED counted words twice (or read
  1,024 less the old ring's pointer) and the window control's room wrapped, allocating
  windows over unsent words. Tests: the event buffer's unit bench (216 cases, 123 fail on
  release 1.0.1) and the port cases `double_link_reset`, `double_link_drop` and
  `core_then_link_reset` of `tests/top`.
- A free sets a bin's lost flag from lost_next only while the new turn has not passed the
  latest turn whose hits can have reached the bin, and keeps lost_next while that turn
  lies beyond. A bin freed two turns late flagged the wrong turn, and a free in time after
  a loss flagged the new turn. Tests: the bin writer's unit bench (three
  directed checks fail on release 1.0.1) and the port cases `lag_two_turns` and
  `deferred_past_turn`.
- The register port's held fields (write bit, address, write data) have no reset and load
  only when an access is launched, so the core, which can still capture them for two of
  its cycles after `rst_cfg_n` asserts, performs either nothing or the access the host
  drove. The crossing exception's reason says so. Test: the register block's unit bench
  (21 of 90 reset placements fail on release 1.0.1).

The documents also settle what the ports do where they were silent or disagreed: crossing
0 after `rst_bx_n`, the count at which a hit is judged, the `cfg_ack` bound at rest (6
`clk_cfg` cycles), the lane FIFO depth and its fill in a one-bank burst, the bins-read
counter, `trg_bcr` held for several cycles or just after a core reset, hits during a
restart, and the merge's build time. The flow now finds a synchronizer's first stage
behind up to 64 repair buffers when it stitches the scan chains, and removes the
decap cells that the antenna repair leaves, which the equivalence check and the kit's
rule M1.b refuse.

The design is built at full size with three windows in flight (`WINDOWS` = 3). The
outline is frozen for integration at 4,570.08 x 2,286.90 um (ratio 1.998), with the four
tiles of 1,112.64 x 1,848.42 um in a row along the north edge and the band below them.
Since the RTL freeze at commit `bc119c7`, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

| target | limit | measured in r22 |
|---|---|---|
| sign-off, both levels | SIGNOFF PASS at a release | tile PASS (30 passed), top PASS (31 passed) |
| setup and hold (sign-off timing, every corner and mode) | >= 0 | tile +0.546 / +0.087 ns, top +1.539 / +0.083 ns |
| flat timing, top with its four routed tiles (own check) | >= 0 | setup +0.829 ns, hold +0.199 ns slow; +4.786 ns, +0.104 ns fast |
| clk_core insertion delay (own check) | <= 5.1 ns | 2.831 to 3.306 ns slow, 1.254 to 1.442 ns fast |
| clk_core skew (own check) | <= 0.8 ns across the block, <= 0.5 ns in a tile | 0.475 ns slow, 0.188 ns fast; 0.190 ns in each tile |
| cells after synthesis | planned 44,400 and 33,400 (lock: 50,000 and 62,000) | tile 44,674 (8,473 flops), top 33,526 (7,967 flops) |
| die area and aspect (outline goals) | tile <= 2,057,000 um2; top <= 10,452,000 um2, 1.98 to 2.02 | tile 2,056,626 um2; top 10,451,316 um2, 1.998 |
| utilization at the floorplan | 62%, within two points | tile 62.02%, band 62.03% |
| DRC, LVS, router violations (sign-off) | pass, no marker | pass at both levels, 0 router violations (the kit's main rules; the extra rules ran on release 1.0's layouts, r17) |
| power, workload (sign-off) | none set | tile 33.24 mW, top 147.31 mW with the four tiles |
| static IR drop (sign-off) | tile 2%, top 1% | tile 1.24%; top 0.061% with the tiles' current, straps fed along their length |
| flops behind clock gates (own check) | >= 90% per level and in all | tile 96.14%, top 90.59%, block 95.08% |
| four-state reset (own check) | no control output unknown | pass on the RTL and on both final netlists |
| scan shift (own check) | every chain shifts | all 23 chains, 2,485 to 2,613 flops on clk_core, 636 on clk_hit |
| `window_cycles` (bench) | <= 28 | 26.98 |
| coverage | 90% of lines and branches | by the own runs: tile 99.36% / 98.92%, top 98.13% / 97.23% |
| mutants, own bench | 85% of all, 70% in control logic | tile 26 of 30, 16 of 20; top 28 of 30, 19 of 20 (with the extra benches, r21: tile 26 and 17, top 28 and 19) |
| equivalence of the final netlists (CI) | proved | tile and top proved, scan held off (ci-12) |
| CI | green, 30 minutes aimed | green in 17 min 2 s (ci-12, commit `c0f1838`, beside the release run), 23 min 17 s (ci-13, commit `140e06b`) and 16 min 43 s (ci-14, commit `eb87d40`) |

Closed:

- RTL of all units at three windows, the protocol models (`make model`), twelve unit
  testbenches, the top-level testbench and reference model (twelve runs), directed runs
  for the cases of the second review, for the `clk_link` phase (`link_phase`), for a core
  reset inside a half-written window (`reset_core_mid_window`) and for the OFFSET bound
  (three seeds, ACCEPT 0 and 15), a random power-up run, and core-reset sweeps of the
  trigger FIFO's, the event buffer's and the lane FIFOs' flush handshakes.
- Every row of the design review table names a test or run that exists. R1 (`clk_link`
  phase, 20 steps, 1,189 words checked), R4 (`rst_core_n` at seven points of the merge's
  writes of one event) and R7 (the merge's region assertion, seen failing on a copy of the
  RTL whose tile parts start one word late) were the last.
- Mutants of release 1.0 answered at the top: a claim and a release of one bin in the same
  core cycle (96) is now produced by the overlap run and checked hit by hit, and the reset
  synchronizer's test-mode bypass (16) is reached by the registers run, so a release
  counts both. Top 99 loads `cfg_rdata` in every cycle of the returned acknowledge, which
  changes nothing at a legal reset length; `doc/interface.rst` (section "Where requests
  meet") says why.
- Formal proofs (`make test-formal`, `tests/formal/`, about 12 minutes, outside CI), by
  k-induction on smtbmc with z3: the bin writer writes a bin only 2 to 4 cycles after it
  was open, and a bank grants no read of a bin whose write is queued when that write is 17
  or more cycles old and read runs stay at 6 or fewer. Each fails on tile mutants 3 and
  112 planted in a copy.
- Reset bounds derived edge by edge from the handshakes in the specification (section
  "Effect of each reset") and checked in the unit benches without slack, each seen failing
  with the bound one cycle shorter: triggers 10 `clk_bx` cycles after `rst_bx_n` (was 8)
  and 11 after `rst_core_n`, hit lanes 11 `clk_hit` cycles after `rst_hit_n` (was 9) and 36
  after `rst_core_n` (was 13). The lost-trigger flag after a core reset whose trigger FIFO
  request reaches the core late is tested cycle by cycle on both sides of its edge, and the
  unit bench's entry-dropped check was seen failing on a copy with the flag tied low.
- `cfg_rdata` changes only at the `clk_cfg` edge at which `cfg_ack` rises, and the bench
  checks it. The bound from a hit at the lane pins to its bin's count is derived in the
  specification and measured in a unit bench.
- A core reset during the trigger FIFO's or the event buffer's `flush_m` low time: the
  sweeps found two faults, both fixed (review rows H1 and H2). The lane FIFOs' sweep (216
  cases) passes.
- The flow from synthesis to GDS at both levels with the frozen outline, and `make
  signoff`, `make release` and `make handoff` (below).
- The kit's full DRC, extra rules included, on release 1.0's final GDS: 862 rules, no
  marker at either level (r17).
- Clock latency of every clock to its port registers and the worst setup and hold slack of
  each interface at both corners, measured on the final layouts and generated into the
  integration notes by `make signoff`. The tile's hand-off Liberty is the view the top is
  signed off with, and the offset of each hand-off reference pin from its clock's mean
  arrival is given (r16).
- The routed checks' antenna check fails on a copy of a tile database with one 600 um
  Metal2 branch on a gate input (a1). The hand-off read-back reads the top's pin order
  from the integration notes' tables, holds the abstract's pins to the pin list, and its
  lane, `clk_core`, abstract and pin-order checks each fail on a spoiled copy (a2).
- The clk_core latency table of the integration notes, generated by the sign-off run.
- The top's IR figure includes the tiles' current (r12 corrects the r11 record).
- The three port repairs of release 1.0.2, each with a test that fails on release 1.0.1:
  the event buffer's and the register block's unit benches, the bin writer's directed
  checks, and a top-level bench of its own in `tests/top` whose five cases fail on
  release 1.0.1 at seeds 1 to 5 and pass now (`make test-port-cases`, in CI). Every test
  of the top-level testbench at seeds 1 to 40 passes on the repaired RTL (840 runs), and
  so do the twelve sign-off runs and the fifteen directed cases.

Open:

- Mutants that survive the benches, each with the reason that no output of them shows it
  (r21). Tile (26 of 30 and 17 of 20 in control logic; 26 and 16 by its own twelve runs,
  which is what a release counts): three mutants of the repaired `lost_next` logic (1,
  10 and 17) change the flag only at a free after the new turn's first hits could arrive,
  where the top-level testbench allows the bin-lost flag on every bin (its model's
  `check_bins` clears the flag only for events with no bin at risk), and the port cases
  decide only frees in time. The bin writer's unit bench fails on each, planted in a
  copy, but the sign-off does not run unit benches. Bank 3's `read_pending` and bank 2's
  clock enable (22 and 93) change only the tile's wake and a bank's clock, and two lane
  FIFO flush survivors (101 and 109) move a pointer clear or the first pointer copy
  inside the synchronizer's latency, which RTL simulation does not show. Top (28 of 30, 19
  of 20): `lost` held at 0 at every free in tile 2 (24) is hidden because the header flag
  is the OR over the tiles and `lag_two_turns` loads every tile (the unit bench fails on
  it), a clock gate held open (15, power only), and the register port's read data loaded
  in every cycle of the returned acknowledge (99, seen only with a reset shorter than its
  minimum).
- The tile's own twelve runs now include `bank_refusal` in place of `basic` at seed 1,
  because the repaired lines moved the tile's draw and its own runs caught only 25 of 30
  without it; the bench allows twelve runs at most. `bank_refusal` catches mutant 3, which
  inverts the address compare of one place of bank 1's write queue and so only delays
  reads, and `bank_overtake`, in the extra bench, catches 112 (a read request meeting a
  queued write of its bin). Both rest on small timing margins that a later RTL change
  could lose without failing them. The tile's own runs reach 26 of 30, exactly the bar.
  The proofs' assumption that a bin is read at least 20 cycles after it was last open
  comes from the specification's stage counts and is not proved.
- The repaired loss rule is conservative: a bin that lost hits while held past more than
  one turn also flags each turn between, and a late free flags its turn when an earlier
  turn lost hits, whether or not the new turn lost any. A stored loss turn per bin would
  make it exact, at 1,032 flops and 62% utilization raised to 68% in the frozen outline.
- The register fault cannot be shown at the pins in two-state simulation, where a
  `clk_cfg` reset clears the three held fields at once and the stray capture is a read of
  index 0. Its test is the register block's unit bench, which checks the captured fields.
- The lane FIFO's fill in a one-bank burst (about 30 cycles to full) was measured without
  reads sharing the bank (run a5); with reads it can fill sooner. `cfg_ack` at the sixth
  edge, with the acknowledge's synchronizer resolving late, is derived and not seen in
  two-state simulation.
- The hit lanes close for up to 36 `clk_hit` cycles after `rst_core_n`, because the lane
  FIFO's core side forgets the flush request under its reset and leaves by the retry. The
  specification now states this. Keeping the request through the reset, as the trigger
  FIFO does, would end it near 11 cycles, but no test fails on the present behaviour, so the
  RTL is unchanged.
- The reset bounds take each handshake synchronizer to resolve at most one edge late, and
  the worst cases are reached in only 3 to 5 cases at the default seed; another seed may
  miss them, and the benches print but do not require the worst case. The link's bounds
  (14 `clk_link` cycles after `rst_core_n`, 9 after `rst_link_n`) were not derived again
  this way. Two faults planted in a copy of the lane receiver (the seen request kept
  through the reset, and a resume without `request_done`) passed the lane sweep, and look
  equal to the RTL at the minimum reset length.
- The bench's prediction of the accept edge was wrong, and is corrected. It took the core
  count to trail the bench's copy by two or three crossings when a hit is judged. By the
  clock phases it trails by one to three, and a hold of the lane can make it one less, so
  a hit sent at the lowest lead is judged on either side of the edge. The `limits` run
  failed at seeds 5, 7 and 11 for this (for example `tile 3 late hits is 247, expected
  246`), while the sign-off's seed 4 passed. Those hits are now left open, and the
  three seeds run as directed cases. The RTL judges each hit against the count as the
  specification says. The lower edge itself is now checked with certainty only from
  inside (a hit at d = -ACCEPT accepted) at most seeds. A hit at d = -(ACCEPT + 1) is
  checked as late with certainty only at phases with a lag of three (seed 1, for
  example), and not at the sign-off's seed.
- Every test of the bench at seeds 1 to 40 passes (run a4, 800 runs), after three faults
  of the bench that the sweep found outside the sign-off's seeds were corrected: the
  accept edge (above), a link reset that `reset_alone` dropped on a `clk_link` edge, and
  three predictions of `reset_together` about restarts and the trigger port's reopening.
  No RTL fault was found. `reset_together` can still draw a round with a single reset,
  the bench accepts dropped events after `rst_link_n` until the restart ends, and its
  resets fall after whole-nanosecond delays that could meet a clock edge.
- The earlier search for a bank overtake (40 runs of five tests and 336 low-OFFSET runs)
  watched the banks' `rd_req`, which the tile raises only when all four banks are ready,
  so its probe could never fire and that search showed nothing. The probe of
  `bank_overtake` watches the reader's request instead.
- The trigger FIFO's settle time has one edge of spare.
- The point of `reset_core_mid_window`'s resets inside the merge's writes is set from the
  pins with an estimate of the time from a header's write to the link; a late reset was
  seen failing, an early one was not. Its check for events across the reset was not seen
  failing. `link_phase`'s check of bins at risk was seen failing at seeds 1 and 9 once the
  accept edge was corrected, while the run still used ACCEPT 4, and the run now uses
  ACCEPT 8.
- Windows delayed behind others near the OFFSET bound, and at any OFFSET while triggers
  bring more event data than the link drains, can still lose hits of the next turn, which
  are counted and flagged. The hit-path bound ends at the bin's count and
  assumes no lane FIFO backlog beyond the writer's holds.
- The latency tables and the hand-off views are timed on the flow's extraction. The
  sign-off's extraction puts the tile's mean clk_core arrival 0.053 ns later at the
  typical corner, so the tables understate the sign-off's insertion by about that much.
- The read-back compares the pin list and the abstract with each other and with the
  notes, but not with the final database that writes both. The antenna check was spoiled
  on the tile only; the top runs the same check.
- Power comes from a workload simulated without cell delays, so glitch power is left out.
- The area breakdown counts a cell that feeds several units as shared.
- The OFFSET bound has a width term (255 - 6 W - 15) where the plan gave the form
  255 - W - MARGIN. One constant margin would have had to be about 89 and taken that
  range from every narrow window, as the specification's section "Offset bounds" derives.
- CI's margin to its 30-minute aim is about seven minutes (23 min 17 s in ci-13, 17 min 2 s in ci-12), and the top's
  bench sign-off sets it.
- The formal proofs take about 12 minutes and run outside CI (`make test-formal`).

## Hand-off views

`make handoff` builds, for each level, into `build/handoff/LEVEL/`: the GDS (the top's
merged with its tiles and SRAMs), the routed netlist with and without supply pins, the LEF
abstract, Liberty at the slow, typical and fast corners, SPEF at the slow and fast
corners, the func and shift constraints written out as numbers for each corner, the pin
list and the macro placement. `make handoff-check` reads them back in fresh timer sessions
and holds the top's pins to the pin order of the integration notes. The integration notes
describe each file.

## Building and testing

`make test` is the test command, and CI runs it through `.ci/run` on a clean clone. The
CI section below lists its steps.

Other targets: `make rwb_tile-place`, `make linnet_rwb-gds` (and `-synth`, `-floorplan`,
`-pdn`, `-cts`, `-route`, `-final`), `make views` (the tile's abstract for the top),
`make trial WINDOWS=N` (with `TRIAL_LEVEL=linnet_rwb` for the top), `make test-port-cases`
(the top-level port cases of `tests/top`), `make model` (the
protocol models, outside CI), `make images`, `make checks-route` (clock latency and flat timing on the routed levels), `make handoff`
(the views for chip integration, in `build/handoff/`), `make handoff-check` (reads them
back in a fresh timer session), `make signoff` and `make release` (below).

`make signoff` is the sign-off of the block. From an empty `build/` it builds both levels
to GDS, the tile's views and the ECO stages included, runs `signoff run` whole on the tile
(`-j 6`) and then on the top (`-j 8`) with `--record`, and runs the project's own checks
on the final layouts: the floorplan and scan rules, scan shift at both levels, four-state
reset on the RTL and on both final netlists, the clock-gating share, and `checks-route`
(clock latency and skew of every clock, flat timing and the worst slack of each
interface, whose tables it writes into the integration notes). The top is built, and the
own checks run, while the tile's sign-off runs. In r22 `make signoff RELEASE=1` took
62 min 39 s from an empty `build/` on one 15-core machine, beside a CI run for its first
17 minutes, and the hand-off views, their read-back and the pictures another 13 min 25 s;
r21's `make signoff` took 59 min 57 s. In r18 the same steps had taken
98 min 23 s and 21 min 15 s. The lock check passes only in a checkout with the
specification lock beside it.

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

CI installs the few packages it needs and runs `make test`. The target runs two sides at
once, each in a make of its own and each two steps at a time: the layout side (the flow and
the checks that read its databases) and the bench side (the bench's sign-off runs, the top's
first, the unit and directed benches and the simulations), which needs no layout.
`CI_LAYOUT_JOBS` and `CI_BENCH_SIDE_JOBS` set the step counts. The flow's steps and the
equivalence take 8 threads each, the top's bench sign-off 6, the tile's 3, the build of
the directed cases' testbench 3, and the checks and simulations 2. The steps are:

- the tool check and the documents' syntax,
- the sign-off command's lock, design and bench checks at both levels, with coverage and
  mutants at the top,
- the unit testbenches, the bench again in four-state simulation, the directed cases of
  the second review and the top-level port cases,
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
| extraction | any warning or error of the parasitic extraction, which warns of a net whose metal misses one of its pins and of metal that touches another net's |
| slack | negative setup or hold slack on the extracted wires, slow and fast corners, functional mode |

We saw each of these fail on a spoiled copy of the tile's final database or constraints
(a bank SRAM moved onto another, a flop's VDD pin cut, a lone VDD shape, one net's wires
removed, a Metal2 obstruction, a false path to a missing pin, the core outputs' delays
removed, 2 ns more setup uncertainty). The antenna check failed alone on a copy with a
600 um Metal2 branch added to one inverter input in the core margin (run a1, Metal2
cumulative ratio 502.95 against 200). A net that is routed to only some of its pins passes
the routing check, which looks for nets without wires; the extraction check finds it. On a
copy of the tile's final database with one buffer's input moved to another net, the
extraction warned that this net's metal misses a pin and that the old net's metal touches
it, and the extraction, drc and slack checks failed (the unspoiled database passes every
check).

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
ci-1 ran with one step at a time; the later runs ran `.ci/run` as CI runs it, on a clean
clone with an empty `HOME`:

| run | commit | how the steps ran | machine | time |
|---|---|---|---|---|
| ci-2 | `de3bc73` | one `make -j 2` | beside the release build and the tile's sign-off | 43 min 18 s |
| ci-3 | `5e1b36c` | one `make -j 2` | beside the tile's release sign-off | 43 min 27 s |
| ci-4 | `bcfe377` | one `make -j 2` | otherwise idle | 35 min 21 s |
| ci-5 | `e1c81be` | one `make -j 2` | otherwise idle | 49 min 2 s |
| ci-6 | `f8fbb17` | layout and bench sides, two steps each | otherwise idle | 27 min 27 s |
| ci-7 | `59e919f` | as ci-6, with the extraction check | otherwise idle | 27 min 3 s |
| ci-8 | `47de4a3` | as ci-7, with release 1.0.1's bench and directed cases | beside r18's hand-off stage for about 20 minutes | 28 min 29 s |
| ci-9 | `baec94f` | as ci-8, with the corrected accept edge and the three limits cases | beside simulations and testbench builds, load 10 to 12 | 24 min 8 s |
| ci-10 | `e7e6b5c` | as ci-9, with the corrected reset predictions, `bank_overtake` and `bank_refusal` | beside a narrowed tile sign-off for its first 10 minutes | 24 min 55 s |
| ci-11 | `6aded47` | as ci-10, with the repaired RTL and the port cases | beside sign-off run r21 | failed after 17 min 3 s: the top's equivalence step counted two decap cells of the antenna repair |
| ci-12 | `c0f1838` | as ci-11, with the decap cells removed | beside release run r22 | 17 min 2 s |
| ci-13 | `140e06b` | as ci-12, records and documents after the release | otherwise idle | 23 min 17 s |
| ci-14 | `eb87d40` | as ci-13, the bin-lost flag of a late free stated as built | otherwise idle | 16 min 43 s |

Under one `make -j 2` the time depended on the order in which make filled its two job
slots. In ci-5 the units, simulations and the directed cases' build took the slot while
the flow's first stage waited, and the tile's floorplan started 21 minutes after the run.
With the two sides in makes of their own (ci-6), the flow started at once, the layout
side ended after about 25 minutes, and the top's bench sign-off, 26 min 54 s beside the
flow, is now the longest step and sets the run's time. In ci-8 it took 26 min 15 s with
release 1.0.1's longer runs and four more directed cases, so the new cases stayed in CI.
The margin to the 30-minute aim is small, and a run beside other work takes longer. Of the top's routed checks, 171 s
go to reading its constraints, whose clock arrivals need a timed design.

## Tools

The project needs the machine's `signoff` command for sign-off, OpenROAD for pictures,
Yosys and Verilator. Synthesis, place and route, simulation and the equivalence check are
run by the tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Everything that names them lives in `tools/`.
