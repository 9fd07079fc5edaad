r14: release 1.0, one uninterrupted make release
================================================

r14 is the release run of Linnet-RWB release 1.0. We cloned commit ``50f452c`` into an
empty folder with the specification lock beside it, linked ``build/`` to an empty cache
folder and ran ``make release`` once. The target built both levels to GDS at eight
threads, ran the tile's sign-off with ``--release`` at ``-j 6`` while the top was built
and the own checks ran, then the top's at ``-j 8``, and then built the hand-off views,
read them back and drew the outline pictures. Nothing was run by hand in the clone, and
the clone was not changed.

The run shared the machine with the record run r15 from its 19th minute to its end, and
with a trial synthesis at low priority (run t7) in its first 13 minutes.

Result
------

``make release`` ended with status 0 after 102 min 46 s (08:04:41 to 09:47:27 UTC). The
summary of its ``make signoff RELEASE=1`` step (``r14_release/summary.txt``)::

    VERDICT rwb_tile-layout PASS
    VERDICT linnet_rwb-layout PASS
    VERDICT rwb_tile SIGNOFF PASS
    VERDICT linnet_rwb SIGNOFF PASS
    VERDICT check-floorplan PASS
    VERDICT check-scan-rwb_tile PASS
    VERDICT check-scan-linnet_rwb PASS
    VERDICT check-reset-rwb_tile PASS
    VERDICT check-reset-linnet_rwb PASS
    VERDICT check-reset-gates-rwb_tile PASS
    VERDICT check-reset-gates-linnet_rwb PASS
    VERDICT check-clock-gating PASS
    VERDICT checks-route PASS
    VERDICT signoff PASS: 13 passed, 0 open, 0 failed

The last lines of the two sign-off runs (``r14_release/rwb_tile.signoff.txt`` and
``r14_release/linnet_rwb.signoff.txt`` hold every check's line)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rwb_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS linnet_rwb: 31 passed; not applicable: frozen, rebuilt, faults

Each record check compared the run's figures with ``runs/signoff.csv`` at ``50f452c``,
within 2%. The top's power, 147.30 mW, was held against the 148.18 mW of r11e's whole run,
which the record still carried; r15 has since written 147.298 mW.

=============================== =========================== =================================
step                            time (UTC)                  length
=============================== =========================== =================================
tile layout, to GDS             08:04:41 to 08:07:28        2 min 47 s
top layout, to GDS              08:07:28 to 08:15:07        7 min 39 s
own checks                      08:15:07 to 08:31:19        16 min 12 s (checks-route 15 min)
tile sign-off, ``--release``    08:07:28 to 08:46:27        38 min 59 s
top sign-off, ``--release``     08:46:27 to 09:28:07        41 min 40 s
hand-off views                  09:28:07 to about 09:37:30  about 9 min 20 s
read-back, 14 sessions          about 09:37:30 to 09:47:06  about 9 min 40 s
outline pictures                09:47:06 to 09:47:27        21 s
whole ``make release``          08:04:41 to 09:47:27        102 min 46 s
=============================== =========================== =================================

The step times come from the files' times in the build folder. ``make signoff
RELEASE=1`` alone took 83 min 26 s.

Figures
-------

Every figure equals that of r13, and the final DEF files equal those of r15 byte for byte.
Their GDS files differ only in bytes of the time stamps of the library and structure
headers (BGNLIB and BGNSTR records), 904 bytes in the tile's and 1,900 in the top's.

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

The own checks: band utilization 62.14% and tile 61.92% at the frozen outline, all 23
scan chains shift (4 per tile), four-state reset passes on the RTL and both final
netlists, 95.08% of the block's flops are behind clock gates, and ``checks-route``
(``r14_release/checks_route.txt``)::

    PASS linnet_rwb whole block at slow: insertion 2.739 to 3.273 ns, limit 5.1
    PASS linnet_rwb whole block at slow: skew 0.534 ns, limit 0.8 across the block
    PASS linnet_rwb whole block at fast: insertion 1.215 to 1.478 ns, limit 5.1
    PASS linnet_rwb whole block at fast: skew 0.263 ns, limit 0.8 across the block
    PASS setup at slow: worst 1.141 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at slow: worst 0.229 ns, total 0.000 ns, 0 endpoints below 0
    PASS setup at fast: worst 4.953 ns, total 0.000 ns, 0 endpoints below 0
    PASS hold at fast: worst 0.107 ns, total 0.000 ns, 0 endpoints below 0

The run rewrote the clk_core latency table of the integration notes, and it came out the
same as r13's, so the clone stayed unchanged.

Survivors of the mutant runs, from the sign-off notes: tile 3, 21, 93, 101, 109 and 112,
top 15, 16, 96 and 99, as in r13.

Hand-off views
--------------

``make handoff`` built the views of both levels, and ``make handoff-check`` passed all 14
sessions (``r14_release/handoff_check.txt``). The read-back at ``50f452c`` did not yet fail
on a warning that the netlist reader prints. The later read-back that does, at commit
``a705439``, was run on a copy of these views and passed all 14 sessions, with no warning
or error line in any session's log.

Picture
-------

``r14_release/outline.png``: the top's outline picture from this run, with the four tiles
along the north edge, the two event-buffer SRAMs in the band along the south edge, and
the band's cells. It is the same image as r13's.
