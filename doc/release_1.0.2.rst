Linnet-RWB release 1.0.2
========================

Release 1.0.2 of Linnet-RWB is commit ``c0f1838``. It repairs three faults at the ports
of release 1.0.1, lays both levels out again from synthesis, and settles in the documents
what the ports do where they were silent or disagreed. Run r22 built it with one
``make release`` from a fresh clone, uninterrupted, in 76 min 4 s, and signed it off at both
levels. The record it compared with is that of run r21.

Signed off
----------

============================== ==================================================
item                           result in r22
============================== ==================================================
``rwb_tile``                   SIGNOFF PASS with ``--release``, 30 checks passed
``linnet_rwb``                 SIGNOFF PASS with ``--release``, 31 checks passed
floorplan and scan rules       pass
scan shift                     pass, all 23 chains
four-state reset               pass on the RTL and on both final netlists
clock-gating share             95.08% of the block's flops
clock latency and skew         pass, tables in the integration notes
flat timing and interfaces     pass at the slow and fast corners
hand-off views, read back      pass
============================== ==================================================

What changed
------------

- Event buffer. The core's view of the link's sent pointer is held at the commit point of
  the last flush, or at the cleared commit point after a core reset, until the flush
  handshake is back in its run state, because the link reloads its pointer only when it
  leaves its flush. In release 1.0.1 a second link reset before that, or a link reset
  shortly after a core reset, let LINK_DROPPED count words twice or read 1,024 less the
  old pointer, and the window control's room wrapped. The window control asserts that the
  allocation never runs more than the buffer ahead of the link.
- Bin-lost flag. A free sets lost from lost_next only while its new turn has not passed
  the latest turn whose hits can have reached the bin, and keeps lost_next while that
  turn lies beyond, so a loss is reported by the events of its own turn. In release 1.0.1
  every free copied lost_next into lost for whatever turn it brought.
- Register port. The held write bit, address and write data have no reset and load only
  when an access is launched, so a ``clk_cfg`` reset leaves the core either nothing or the
  access that the host drove. The crossing exception's reason states this.
- Flow. The scan stitch finds a synchronizer's first stage behind up to 64 buffers, and
  the decap cells that the antenna repair places are replaced by fill cells.
- Tests. New directed parts in the unit benches of the event buffer, the bin writer and
  the register block, and a top-level bench of five port cases (``tests/top``), each
  failing on release 1.0.1. The tile's own twelve bench runs include ``bank_refusal``.
- Documents. Crossing 0 after ``rst_bx_n``, the count that judges a hit, the ``cfg_ack``
  bound, the lane FIFO depth, the bins-read counter, ``trg_bcr`` in several cycles and
  after a core reset, hits in a restart, the merge's build time, and the corrected
  statements on the lost-trigger flag, register access at a core reset and next-turn
  losses.

Figures
-------

================================== ============================ ============================
figure                             ``rwb_tile``                 ``linnet_rwb``
================================== ============================ ============================
cells after synthesis              44,674 (8,473 flops)         33,526 (7,967 flops)
setup and hold slack               +0.546 / +0.087 ns           +1.539 / +0.083 ns
power                              33.24 mW                     147.31 mW with the tiles
static IR drop                     1.24%                        0.061%
coverage, lines and branches       99.36% / 98.92%              98.13% / 97.23%
mutants, all and control logic     26 of 30, 16 of 20           28 of 30, 19 of 20
================================== ============================ ============================

Open items
----------

The README lists every open item with its reason. The main ones are these.

- Three tile mutants of the repaired loss logic and one at the top survive the benches
  that the sign-off runs, because the top-level testbench allows the bin-lost flag on a
  bin freed late, and the header's flag is the OR over the tiles. The bin writer's unit
  bench catches all four.
- The repaired loss rule flags the turns between two losses of a bin held past more than
  one turn.
- The tile's own bench reaches the release bar for mutants, 26 of 30, with no spare.
- The hit lanes stay closed for up to 36 ``clk_hit`` cycles after a core reset.
- Power is estimated from a zero-delay workload, so glitch power is left out.
