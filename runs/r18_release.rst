r18: release 1.0.1, one uninterrupted make release
==================================================

r18 is the release run of Linnet-RWB release 1.0.1. We cloned commit ``6ea9a57`` into an
empty folder with the specification lock beside it, linked ``build/`` to an empty cache
folder and ran ``make release`` once. Nothing was run by hand in the clone, and the clone
was not changed: the tables that the run writes into the integration notes (clock
latency, interface slack and reference pins) came out as committed. The run had the
machine to itself until the hand-off views, beside which CI run ci-8 started.

Between release 1.0 (``50f452c``) and ``6ea9a57`` the RTL, the constraints, the floorplan
and the flow's layout settings did not change. The bench gained stimulus in two of its
twelve runs (overlap and registers) and four directed cases, and the hand-off now ships
the tile's flow views as its Liberty.

Result
------

``make release`` ended with status 0 after 119 min 38 s (16:05:01 to 18:04:39 UTC). The
summary of its ``make signoff RELEASE=1`` step (``r18_release/summary.txt``)::

    VERDICT rwb_tile SIGNOFF PASS
    VERDICT linnet_rwb SIGNOFF PASS
    ...
    VERDICT checks-route PASS
    VERDICT signoff PASS: 13 passed, 0 open, 0 failed

The last lines of the two sign-off runs (``r18_release/rwb_tile.signoff.txt`` and
``r18_release/linnet_rwb.signoff.txt`` hold every check's line)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rwb_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS linnet_rwb: 31 passed; not applicable: frozen, rebuilt, faults

Each record check compared the run's figures with ``runs/signoff.csv`` of r15, within 2%,
and no figure moved, so no new record run was made.

=============================== =========================== =================================
step                            time (UTC)                  length
=============================== =========================== =================================
tile layout and views           16:05:01 to 16:09:48        4 min 47 s
top layout, to GDS              16:09:48 to 16:19:30        9 min 42 s
own checks                      16:19:30 to 16:36:44        17 min 14 s (checks-route 15 min 40 s)
tile sign-off, ``--release``    16:09:48 to 16:53:58        44 min 10 s
top sign-off, ``--release``     16:53:58 to 17:43:24        49 min 26 s
hand-off views                  17:43:24 to about 17:55:00  about 11 min 40 s
read-back, 14 sessions          about 17:55:00 to 18:04:13  about 9 min 10 s
outline pictures                18:04:13 to 18:04:39        26 s
whole ``make release``          16:05:01 to 18:04:39        119 min 38 s
=============================== =========================== =================================

The step times come from the files' times in the build folder. ``make signoff
RELEASE=1`` took 98 min 23 s, against 83 min 26 s in r14. The two sign-off runs took
5 and 8 minutes longer than in r14, since the twelve bench runs, which the gate-level and
mutant checks repeat, now take about 31 s together in place of 25.

Figures
-------

The final DEF files and both synthesized netlists equal those of r14 byte for byte, so
the full DRC of run r17 stands for these layouts.

================================== ============================ ============================
figure                             ``rwb_tile``                 ``linnet_rwb``
================================== ============================ ============================
cells after synthesis              44,355                       33,711
setup and hold slack (sign-off)    +0.826 / +0.076 ns           +1.490 / +0.090 ns
power                              33.46 mW                     147.30 mW with the tiles
coverage, lines and branches       99.35% / 98.91%              98.13% / 97.22%
mutants, all and control logic     28 of 30, 16 of 20           29 of 30, 19 of 20
``window_cycles``                  26.98                        26.98
================================== ============================ ============================

Survivors of the mutant runs, from the sign-off notes: tile 3, 21, 93, 101, 109 and 112,
as in r14, and top 15 and 99. Top 16 and 96, survivors in r14, are now caught by the
registers and overlap runs, which a release counts. One mutant at the top and three at
the tile's control logic are proved equal, as in r14.

The own checks passed as in r14 (``r18_release/checks_route.txt``): clk_core insertion
2.739 to 3.273 ns and skew 0.534 ns at the slow corner, flat timing +1.141 / +0.229 ns
slow and +4.953 / +0.107 ns fast, and the worst slack of each interface::

    interface lanes at slow: setup 6.648 ns, hold 1.081 ns
    interface link word at fast: setup 5.551 ns, hold 0.567 ns
    interface trigger at fast: setup 12.879 ns, hold 0.173 ns
    interface register port inputs at fast: setup 46.665 ns, hold 0.133 ns

Hand-off views
--------------

``make handoff`` built the views of both levels, with the tile's flow views as its
Liberty, and ``make handoff-check`` passed all 14 sessions
(``r18_release/handoff_check.txt``), the pins sessions reading the top's pin order from
the integration notes. The slacks that the sessions read equal those of r14, for example
``linnet_rwb func slow: setup 1.483 ns, hold 0.258 ns``.

Picture
-------

``r18_release/outline.png``: the top's outline picture from this run, the same image as
r14's.
