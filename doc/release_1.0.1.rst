Linnet-RWB release 1.0.1
========================

Release 1.0.1 of Linnet-RWB is commit ``6ea9a57``. It holds the same design as release
1.0: the RTL, the constraints, the floorplan and the flow settings did not change, and run
r18 rebuilt final layouts that equal release 1.0's byte for byte in their DEF files. The
release closes what release 1.0 left open in its tests, its review table and its hand-off
views. Run r18 built it with one ``make release`` from a fresh clone, uninterrupted, in
119 min 38 s, and signed it off at both levels. A release is named by its commit alone, since the
project keeps its main branch only and a fresh clone holds no tags.

Signed off
----------

============================== ==================================================
item                           result in r18
============================== ==================================================
``rwb_tile``                   SIGNOFF PASS with ``--release``, 30 checks passed
``linnet_rwb``                 SIGNOFF PASS with ``--release``, 31 checks passed
floorplan and scan rules       pass
scan shift                     pass, all 23 chains
four-state reset               pass on the RTL and on both final netlists
clock-gating share             95.08% of the block's flops
clock latency and skew         pass, tables in the integration notes
flat timing and interfaces     pass at the slow and fast corners
hand-off views, read back      pass, 14 sessions
============================== ==================================================

The release compared its figures with the record of run r15, within 2%. No recorded
figure moved, so no new record run was needed. Run r18's record
gives each step's time, and release 1.0 keeps its own release note.

What changed
------------

- Tests. The top-level testbench's overlap run now produces a claim and a release of the
  same bins in one core cycle, and its registers run reaches the reset synchronizer's
  test-mode bypass, so a release counts both mutants. New directed cases sweep the
  ``clk_link`` phase and place a core reset inside a half-written window, and the OFFSET
  case runs at three seeds and at ACCEPT 0 and 15. Every row of the design review table
  names a test or run that exists.
- Proofs. ``make test-formal`` proves the bin writer's write latency and the banks' read
  order under stated limits.
- Resets. The specification derives each reset bound edge by edge, and the unit benches
  check it without slack: triggers 10 ``clk_bx`` cycles after ``rst_bx_n`` (8 in release
  1.0), hit lanes 11 ``clk_hit`` cycles after ``rst_hit_n`` (9) and 36 after
  ``rst_core_n`` (13). The integration notes' reset table follows.
- Hand-off. The tile's hand-off Liberty is now the view that the top is signed off with,
  so the chip reads the same timing. The integration notes give the measured latency of
  every clock, the worst slack of each interface at both corners and the offset of each
  constraint reference pin from its clock's mean arrival. The read-back takes the top's
  pin order from the integration notes and holds the abstract's pins to the pin list.
- DRC. The kit's full DRC with its extra rules ran once on release 1.0's final GDS, which
  r18 rebuilt unchanged, with no marker at either level (run r17).

Figures
-------

================================== ============================ ============================
figure                             ``rwb_tile``                 ``linnet_rwb``
================================== ============================ ============================
cells after synthesis              44,355 (8,471 flops)         33,711 (7,967 flops)
setup and hold slack               +0.826 / +0.076 ns           +1.490 / +0.090 ns
power                              33.46 mW                     147.30 mW with the tiles
static IR drop                     1.33%                        0.039%
coverage, lines and branches       99.35% / 98.91%              98.13% / 97.22%
mutants, all and control logic     28 of 30, 16 of 20           29 of 30, 19 of 20
================================== ============================ ============================

Open items
----------

The README lists every open item with its reason. The main ones are these.

- Tile mutants 3 and 112 (a read of a bin while its write is still queued) survive. The
  proofs cover them only while read runs stay short, which the bin reader does not
  guarantee. Four other tile mutants and two at the top change nothing that an output
  shows.
- The hit lanes stay closed for up to 36 ``clk_hit`` cycles after a core reset, since the
  lane FIFO's core side forgets the flush request under its reset. The RTL is unchanged,
  because no test fails on it, and the specification states the bound.
- The latency tables and the hand-off views are timed on the flow's extraction, which puts
  the tile's mean ``clk_core`` arrival about 0.053 ns earlier than the sign-off's.
- The bench's ``limits`` run fails at seeds 5, 7 and 11, which the sign-off does not run:
  hits sent near the edge of the accepted range are missing from their events or counted
  late by one. Whether the bench or the RTL is wrong has not been found.
- Power is estimated from a zero-delay workload, so glitch power is left out.

After the release
-----------------

The items below were settled after the release, in the testbench only. The design and the
hand-off of release 1.0.1 are unchanged, and sign-off run r19 built the same layouts byte
for byte and passed.

- The ``limits`` failures came from the testbench, which took the core count to trail its
  own by two or three crossings when a hit is judged. By the clock phases it trails by one
  to three, and the RTL judges each hit as the specification says. A sweep of every test
  over seeds 1 to 40 then found two more faults of the testbench, in ``reset_alone`` and
  ``reset_together``, and no fault of the RTL. All 800 runs pass with the corrections.
- Tile mutants 112 and 3 are caught by the directed cases ``bank_overtake`` and
  ``bank_refusal``, which run in the extra bench. A release counts only the twelve main
  runs, so it still lists them as survivors.
- Three faults at the ports remain in this release: a second flush of the event buffer
  before the link reloads its pointer, the bin-lost flag of a bin freed more than a turn
  late, and the register port's held fields under ``rst_cfg_n``. Release 1.0.2 repairs
  them (see its release note).
