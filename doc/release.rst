Linnet-RWB release 1.0
======================

Release 1.0 of Linnet-RWB is commit ``50f452c``. It holds the block at three windows in
flight, with the outline frozen at 4,570.08 x 2,286.90 um and four ``rwb_tile`` instances
of 1,112.64 x 1,848.42 um along the north edge. Run r14 built it with one ``make release``
from a fresh clone, uninterrupted, in 102 min 46 s, and signed it off at both levels.

Signed off
----------

============================== ==================================================
item                           result in r14
============================== ==================================================
``rwb_tile``                   SIGNOFF PASS with ``--release``, 30 checks passed
``linnet_rwb``                 SIGNOFF PASS with ``--release``, 31 checks passed
floorplan and scan rules       pass
scan shift                     pass, all 23 chains
four-state reset               pass on the RTL and on both final netlists
clock-gating share             95.08% of the block's flops
clk_core latency and skew      pass, table in the integration notes
flat timing of the top         pass at the slow and fast corners
hand-off views, read back      pass, 14 sessions
============================== ==================================================

The release compared its figures with the record at ``50f452c``, whose rows came from
narrowed record runs on the same layouts in r13, except the top's power of 148.18 mW from
the whole run r11e (r14 gave 147.30 mW, within 0.6%). Run r15, a ``make signoff`` with
``--record`` from a fresh clone of ``37d2c02`` (documents changed only), then passed at
both levels with every own check, and the record committed after the release is its
whole run's.

An earlier release candidate, run r13 at commits ``740d8e4`` and ``d915f82``, gave the
same figures, but the top's sign-off needed a second pass after a missing record row. A
release is named by its commit alone, since the project keeps its main branch only and a
fresh clone holds no tags.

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
mutants, all and control logic     28 of 30, 16 of 20           28 of 30, 18 of 20
================================== ============================ ============================

The clk_core insertion delay is 2.739 to 3.273 ns at the slow corner and 1.215 to
1.478 ns at the fast one, with 0.534 ns and 0.263 ns of skew across the block. The flat
timing of the top with its tiles gives +1.141 ns of setup and +0.229 ns of hold at the
slow corner.

Views
-----

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/``. They are
the GDS, the routed netlist with and without supply pins, the LEF abstract, Liberty at
the slow, typical and fast corners, SPEF at the slow and fast corners, the func and shift
constraints written out as numbers, the pin list and the macro placement. The
integration notes describe each file in their section "Hand-off views", and
``make handoff-check`` reads them back.

Open items
----------

- CI took 35 minutes alone on the machine at the release (run ci-4) against its aim of
  30. After the release, CI runs its layout and bench sides in makes of their own and
  took 27 min 27 s (run ci-6).
- Four tile mutants in the banks and two in the lane FIFOs, and four at the top, survive
  the design's own bench. The README lists each with its reason.
- The first event after a core reset whose trigger FIFO request crosses late carries a
  lost-trigger flag for the triggers that the reset dropped. The specification settled
  this after the release, as the design behaves; no test checks the exact edge.
- The kit's extra DRC rules were not run at this release, since the sign-off leaves them
  out above 10,000 cells.
- Power is estimated from a zero-delay workload, so glitch power is left out.
