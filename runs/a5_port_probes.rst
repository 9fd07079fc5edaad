a5: probes behind the port statements
=====================================

Two figures that the specification now states were measured in scratch copies of unit
benches on the RTL of commit ``5b3b29e`` (Verilator 5.046). The copies are not kept.

Register port at rest
---------------------

A bench of ``rwb_regs`` alone raised ``cfg_req`` 40 times at random points of the
``clk_cfg`` cycle and a random ``clk_core`` phase, at seeds 1 to 4, and counted the
``clk_cfg`` edges from the one that first sampled ``cfg_req`` high to the one at which
``cfg_ack`` rose.

======== ==========================
seed     ``cfg_ack`` at edge
======== ==========================
1 to 4   F5 in each of 40 accesses
======== ==========================

The specification's derivation (section Registers) gives F5, and F6 when the
acknowledge's synchronizer resolves late, so the interface states 6 cycles. The core's
side takes at most 9 core periods, well inside the ``clk_cfg`` period, so the request's
synchronizer resolving late moves nothing. Two-state simulation never resolves late, so
F6 was not seen.

Lane FIFO fill in a one-bank burst
----------------------------------

A copy of the hit-path unit bench (one tile, ACCEPT 15) sent a hit on both lanes in every
``clk_hit`` cycle into bins that were empty, two hits a bin, so that every hit wanted
slot 0 or 1 and hence bank 0, with the crossing count stepping every two cycles. The probe
read the fill of each lane FIFO as its writer sees it (write pointer less the synchronized
read pointer) and tile counter 2 after each burst.

============ ====================== ================
burst cycles peak fill, lanes 0, 1  lane FIFO drops
============ ====================== ================
20           5, 6                   0
24           6, 6                   0
26           6, 7                   0
30           7, 7                   0
============ ====================== ================

The fill rises by about 0.2 entries a cycle on each lane, as the writer's one hit a core
cycle against two hits a ``clk_hit`` cycle gives, on top of the entries in flight across
the pointer crossing. The 8-entry FIFO therefore fills after about 30 such cycles. Longer
one-bank bursts could not be made in this bench, because the accept range holds only 19
bins and each takes two hits. With reads sharing the bank, fewer cycles may fill it; that
was not measured.
