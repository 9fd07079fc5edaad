r22: release 1.0.2
==================

One ``make release`` from a fresh clone of commit ``c0f1838`` with the specification lock
beside it, on an empty ``build/``, uninterrupted, in 76 min 4 s: the sign-off with
``--release`` in 62 min 39 s and the hand-off views, their read-back and both outline
pictures in 13 min 25 s. A CI dry run (ci-12) ran beside it for its first 17 minutes.
The clone holds the repaired RTL of r20 and r21, the flow that removes the antenna
repair's decap cells, and r21's record.

.. code-block:: text

   VERDICT rwb_tile SIGNOFF PASS
   VERDICT linnet_rwb SIGNOFF PASS
   VERDICT signoff PASS: 13 passed, 0 open, 0 failed
   SIGNOFF PASS rwb_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS linnet_rwb: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed     (tile, against r21's record)
   PASS  record       18 of 18 items passed     (top)
   PASS  mutants      2 of 2 items passed       (tile: 26 of 30, 16 of 20; top: 28 of 30, 19 of 20)
   PASS setup at slow: worst 0.829 ns, total 0.000 ns, 0 endpoints below 0   (flat timing)
   PASS hold at fast: worst 0.104 ns, total 0.000 ns, 0 endpoints below 0

``runs/r22_release/`` holds the summary, each level's check lines, the clock and flat
timing lines of the own checks, the hand-off read-back (14 sessions, each PASS) and the
top's outline picture.

Figures
-------

Both levels gave the same sign-off figures as r21 to the last digit. The tile's route
stage now removes eight decap cells that its ECO stage had cleared before, and the top's
final layout holds fill in place of two decap cells. Of the integration notes' generated
tables, only the interface table's rows changed, and the committed notes carry r22's.

====================================== ============================ ============================
figure                                 ``rwb_tile``                 ``linnet_rwb``
====================================== ============================ ============================
cells after synthesis                  44,674 (8,473 flops)         33,526 (7,967 flops)
setup / hold slack                     +0.546 / +0.087 ns           +1.539 / +0.083 ns
clk_core insertion, slow               1.746 to 1.935 ns            2.831 to 3.306 ns
clk_core skew, slow                    0.190 ns                     0.475 ns across the block
utilization at the floorplan           62.02%                       62.03% (band)
power, workload                        33.24 mW                     147.31 mW with the tiles
static IR drop                         1.24%                        0.061%
coverage by the own runs               99.36% / 98.92%              98.13% / 97.23%
mutants by the own runs                26 of 30, 16 of 20           28 of 30, 19 of 20
flops behind clock gates               96.14%                       90.59% (95.08% in all)
====================================== ============================ ============================

What was not run
----------------

The kit's extra DRC rules were not run, as in every sign-off of the top since release
1.0. The survivors and their reasons are those of run r21.
