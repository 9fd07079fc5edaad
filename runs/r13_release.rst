r13: release 1.0, make release from a fresh clone
=================================================

r13 is the release run of Linnet-RWB. It carries the RTL of the OFFSET bound with its width
term and of the two flush fixes found by the core-reset sweeps (trigger FIFO and event
buffer), with the outline frozen at the r11 sizes. We cloned commit ``740d8e4`` into an
empty folder with the specification lock beside it, linked ``build/`` to an empty cache
folder and ran ``make release``. The target built both levels to GDS at eight threads,
ran the tile's sign-off with ``--release`` at ``-j 6`` while the top was built and the
own checks ran, and then the top's at ``-j 8``.

The tile's layout came out byte for byte as r11's (its RTL changed only in comments and in
a constant it does not use). The top's final DEF is the one that an earlier build of the
same RTL and flow gave, so the layout repeats at eight threads.

Result of the first pass
------------------------

The tile passed, the own checks passed, and the top failed on one item of its record
check::

    VERDICT rwb_tile SIGNOFF PASS
    VERDICT linnet_rwb SIGNOFF FAIL
    ...
    VERDICT checks-route PASS
    VERDICT signoff FAIL: 12 passed, 0 open, 1 failed

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL linnet_rwb (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

A release compares its figures with ``runs/signoff.csv`` and may not write it. The top's
rows had been renewed before the run by a sign-off run with ``--record`` narrowed to the
checks whose figures the new RTL moves (size, placement, routing, power, slack,
constrained and exceptions). That run did not include the goals check, so the new outline
goal ``die_aspect`` had no row. Every figure that had a row was within 2% of it (power
147.30 mW against the recorded 148.18 mW of r11e's whole run, setup +1.490 ns as
recorded).

An earlier attempt at commit ``de3bc73`` had ended at once with SIGNOFF ERROR on both
levels, because ``make signoff`` passed ``--record`` together with ``--release``, which
the sign-off command refuses. ``signoff.mk`` now gives ``--record`` only to a run that is
not a release. That attempt's own checks passed on the same layouts, except
``checks-route``, which was stopped.

Fix and second pass of the top
------------------------------

A sign-off run with ``--record`` narrowed to placement and goals wrote the missing row
(``die_aspect`` 1.99837, commit ``d915f82``). The commits between ``740d8e4`` and
``d915f82`` change only the README, the design review and ``runs/signoff.csv``. We brought
the same clone to ``d915f82`` and ran the top's release sign-off again by hand with the
command of ``signoff.mk`` (``signoff run signoff/linnet_rwb.toml -j 8 --release``), on the
same layouts and with the tile's release report of the first pass in place. The hand-off
views were built and read back beside it (``make handoff``, ``make handoff-check``).

The second pass of the top passed every check (40 min 20 s, beside the hand-off build for
its first 15 minutes)::

    PASS  mutants      2 of 2 items passed, 2404 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS linnet_rwb: 31 passed; not applicable: frozen, rebuilt, faults

Its record check held every figure within 2% of the record, power among them (147.3 mW
against 148.18 mW, within 2.96). The hand-off views built in 15 min 30 s at three threads,
and ``make handoff-check`` passed all 14 sessions (the pins of both levels against their
views and the pin order, and each level in each mode at each corner).

============================== ============================ ============================
step                           first pass (``740d8e4``)     second pass (``d915f82``)
============================== ============================ ============================
``rwb_tile`` sign-off          SIGNOFF PASS, 30 passed      not run again
``linnet_rwb`` sign-off        SIGNOFF FAIL on ``record``   SIGNOFF PASS, 31 passed
own checks                     9 of 9 pass                  not run again
hand-off views and read-back   not reached                  pass, 14 sessions
time                           97 min 24 s                  40 min 20 s, and 15 min 30 s
============================== ============================ ============================

Figures
-------

================================== ============================ ============================
figure                             ``rwb_tile``                 ``linnet_rwb``
================================== ============================ ============================
cells after synthesis              44,355 (8,471 flops)         33,711 (7,967 flops)
die                                1,112.64 x 1,848.42 um       4,570.08 x 2,286.90 um
setup and hold slack (sign-off)    +0.826 / +0.076 ns           +1.490 / +0.090 ns
power                              33.46 mW                     147.30 mW with the tiles
static IR drop                     1.33% (VSS)                  0.039% (VDD)
DRC, LVS, router violations        pass, pass, 0                pass, pass, 0
coverage, lines and branches       99.35% / 98.91%              98.13% / 97.22%
mutants, all and control logic     28 of 30, 16 of 20           28 of 30, 18 of 20
``window_cycles``                  26.98                        26.98
================================== ============================ ============================

The mutant figures of a release count the design's own bench alone, without the directed
cases. With them (CI), the top catches 29 of 30.

The own checks on the final layouts:

- floorplan and scan rules pass, tile at 61.92% and band at 62.14% of their rows,
- scan shift passes through all 23 chains (2,485 to 2,486 flops on the top's clk_core
  chains, 2,611 to 2,612 on the tiles', 636 on each clk_hit chain),
- four-state reset passes on the RTL and on both final netlists,
- 95.08% of the block's flops are behind a clock gate (tile 96.14%, top 90.59%),
- clk_core insertion delay 2.739 to 3.273 ns at the slow corner and 1.215 to 1.478 ns at
  the fast one, skew 0.534 ns and 0.263 ns across the block, 0.269 ns within a tile,
- flat timing of the top with its four routed tiles, setup +1.141 ns and hold +0.229 ns
  at the slow corner, +4.953 ns and +0.107 ns at the fast one.

The clk_core latency table of the integration notes was written by this run.

Not run or not met
------------------

- The release was not one uninterrupted ``make release``. The tile's release sign-off and
  the own checks ran at ``740d8e4``, the top's passing sign-off and the hand-off views at
  ``d915f82``, in the same clone and on the same layouts.
- ``make signoff`` without ``RELEASE=1``, which records, was not run whole. The record of
  the top comes from two narrowed runs on this layout, and its power row from r11e's
  whole run.
- The kit's extra DRC rules are left out at a release of over 10,000 cells.

The files beside this record hold the verdict lines of the first pass, the check lines of
both sign-off runs, and the latency and flat timing lines.
