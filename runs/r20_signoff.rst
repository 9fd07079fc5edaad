r20: sign-off of the repaired ports, failed at the top's crossing check
=======================================================================

``make signoff`` from a fresh clone of commit ``5b3b29e`` (the event buffer's flush view,
the bin writer's loss rule and the register port's held fields repaired), on an empty
``build/``, in 62 min 25 s. Both levels were laid out again from synthesis.

.. code-block:: text

   VERDICT rwb_tile SIGNOFF PASS
   VERDICT linnet_rwb SIGNOFF FAIL
   VERDICT signoff FAIL: 12 passed, 0 open, 1 failed
   FAIL  crossings    6 of 7 items passed, 410 s
           fail reset/rst_core_n: rst_cfg_n to u_reset_cfg.stage1: stage 1 of 2 (u_reset_cfg.stage1)
           must feed one flip-flop of its own clock and nothing else, and feeds scan_out[6],
           u_reset_cfg.stage2, rst_hit_n to u_reset_hit.stage1: ... feeds scan_out[3], u_reset_hit.stage2

Cause and fix
-------------

The scan stitch keeps a synchronizer's first stage away from the end of a chain. It
finds a first stage by walking back from the flop's data through buffers and inverters to
a flop of another clock or a tie cell, and gave up after eight cells. In this layout the
top's constant net reached the first stages of the ``rst_hit_n`` and ``rst_cfg_n``
synchronizers through twelve, so both ended their chains (3 and 6, on ``clk_hit`` and
``clk_cfg``). The walk now goes up to 64 cells (commit ``f6431cb``). The top's crossing
check then passed on the new layout (``signoff run --only crossings``, 7 of 7 items).

Mutants
-------

The tile's draw moved onto the repaired lines of the bin writer, and three of its new
mutants survived: ``lost_next``'s free term inverted (1), lane 0 setting ``lost_next`` on
every update (10) and the free never clearing ``lost_next`` (17). Each changes the flag
only at a free that comes after the new turn's first hits could arrive, where the
top-level bench allows a bin-lost flag on every bin, so no run of it fails. The bin
writer's unit bench fails on each of the three, planted in copies. The tile's figure was
26 of 30 with the extra bench and 25 of 30 by its own twelve runs, below the 26 that bind
at a release, and 17 of 20 (16 by its own runs) in control logic. The top caught 28 of 30
(93.3% by its own runs) and 19 of 20; its new survivor 24 holds ``lost`` at 0 at every free
in tile 2. The tile's own bench now runs ``bank_refusal`` in place of ``basic`` at seed 1,
and the top-level port cases run in the extra benches of both levels (commit
``4607b30``).

Figures
-------

============================ ============ ============
figure                       rwb_tile     linnet_rwb
============================ ============ ============
cells after synthesis        44,674       33,526
setup slack (ns)             +0.546       +1.583
hold slack (ns)              +0.087       +0.049
============================ ============ ============

The record written by this run was not kept, since the top failed.
