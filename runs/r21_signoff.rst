r21: sign-off of the repaired ports, with the record
====================================================

``make signoff`` with ``--record`` from a fresh clone of commit ``4607b30`` on an empty
``build/``, in 59 min 57 s. The clone had no specification lock beside it, so the lock
check was not applicable; CI and the release run it. The RTL is that of r20; the scan
stitch now finds every synchronizer's first stage, the tile's own bench runs
``bank_refusal`` in place of ``basic`` at seed 1, and both levels' extra benches run the
top-level port cases.

.. code-block:: text

   VERDICT rwb_tile SIGNOFF PASS
   VERDICT linnet_rwb SIGNOFF PASS
   VERDICT signoff PASS: 13 passed, 0 open, 0 failed
   SIGNOFF PASS rwb_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS linnet_rwb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release   (tile)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release   (top)

The record it wrote is ``runs/signoff.csv`` at commit ``c0f1838``, and the latency and
interface tables of the integration notes came from its own checks.

Figures against release 1.0.1
-----------------------------

====================================== ======================== ========================
figure                                 r18 (release 1.0.1)      r21
====================================== ======================== ========================
tile cells after synthesis             44,355 (8,471 flops)     44,674 (8,473 flops)
top cells after synthesis              33,711 (7,967 flops)     33,526 (7,967 flops)
tile setup / hold slack                +0.826 / +0.076 ns       +0.546 / +0.087 ns
top setup / hold slack                 +1.490 / +0.090 ns       +1.539 / +0.083 ns
tile / top power                       33.46 / 147.30 mW        33.24 / 147.31 mW
tile / top static IR drop              1.33% / 0.039%           1.24% / 0.061%
tile coverage, lines and branches      99.35% / 98.91%          99.36% / 98.92%
top coverage, lines and branches       98.13% / 97.22%          98.45% / 97.73% (98.1% / 97.2% by its own runs)
tile mutants, all and control          28 of 30, 16 of 20       26 of 30, 17 of 20 (26 and 16 by its own runs)
top mutants, all and control           29 of 30, 19 of 20       28 of 30, 19 of 20 (28 and 19 by its own runs)
====================================== ======================== ========================

The tile's setup slack is 0.28 ns lower on the new layout; we did not trace which path
moved. Its two extra flops hold the free's loss decision beside the free.

Survivors
---------

- Tile 1, 10 and 17 change ``lost_next`` in ways that show only at a free after the new
  turn's first hits could arrive. The top-level bench allows the bin-lost flag on every
  bin freed that late (its model's ``check_bins`` requires the flag to be clear only for
  events with no bin at risk), and the port cases decide only frees in time. The bin
  writer's unit bench fails on each, planted in a copy.
- Tile 22 (bank 3's ``read_pending`` inverted), 93, 101 and 109 are those of release
  1.0.1 under new numbers, with the reasons that the README gives.
- Top 24 holds ``lost`` at 0 at every free in tile 2. The header's flag is the OR over the
  four tiles, and ``lag_two_turns`` loads every tile, so the other tiles' flags hide it.
  The bin writer's unit bench fails on it, planted in a copy. Top 15 and 99 are release
  1.0.1's.
