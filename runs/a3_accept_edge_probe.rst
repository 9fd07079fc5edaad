a3: where the core count stands when a hit is judged
=====================================================

The ``limits`` run failed at seeds 5, 7 and 11 on the bench and RTL of release 1.0.1,
and passed at the sign-off's seed 4::

    seed 5   BENCH ERROR 135840.6 ns tile 3 late hits is 247, expected 246
    seed 7   BENCH ERROR 9229.6 ns event 5 (trigger 308) tile 3 offset 0 lane 7: 1 hits, 2 sent
    seed 11  BENCH ERROR 6412.9 ns event 0 (trigger 202) tile 3 offset 3 lane 6: 0 hits, 1 sent

Method
------

A copy of the RTL and bench outside the repository printed every hit that tile 3's bin
writer took into its allocation registers (time, crossing field, the writer's count
input, the distance d and the range verdict), every hit that the bench sent on lanes 6
and 7 (time, kind, crossing, the bench's count B), and each change of the writer's
count input. A script matched the judged hits of each lane to the sent ones in order
(none out of order, none unmatched), and gave for each hit the lag B - t between the
bench's count at the send and the writer's count at the judge.

Result
------

At seed 5 one normal hit, sent at X - B = -(ACCEPT + 2) = -6, was judged at d = -5 and
counted late. It had been sent behind a hit held for a bank conflict and took 55.8 ns
from the send to its judge, against 42.2 to 50.0 ns for a hit that is never held. At
seeds 7 and 11 the hits judged late at d = -5 were never held (48.0 to 49.9 ns). In
every case the writer judged the hit against its count input, as the specification's
sections "Crossing count, turns and acceptance" and "Hit path" say. The bench's claim
that the lag is two or three crossings was wrong.

Lag of the judged hits of tile 3, limits run (a hit counts as held when it took longer
than the hit path's 50.0 ns):

====== ======= ================= =============== ====== ======
seed   hits    lag 1, not held   lag 1, held     lag 2  lag 3
====== ======= ================= =============== ====== ======
1      5,481   0                 0               4,965  516
2      5,221   0                 95              5,126  0
3      5,078   0                 147             4,931  0
4      5,334   0                 168             5,166  0
5      5,019   0                 91              4,928  0
6      5,186   270               174             4,742  0
7      4,924   134               181             4,609  0
8      5,333   0                 163             5,170  0
9      4,868   0                 117             4,751  0
10     5,191   439               188             4,564  0
11     4,766   345               173             4,248  0
12     5,325   0                 4               5,321  0
21     5,098   42                175             4,881  0
22     5,131   2                 186             4,943  0
23     5,137   0                 2               5,135  0
====== ======= ================= =============== ====== ======

The count input of the writer changed 96.9 to 104.7 ns after the ``clk_bx`` edge at
which the bench's copy took the same value, and 110.9 to 112.5 ns for about one entry
in twelve (seeds 1, 4, 5, 7 and 11, over 5,000 edges each). The hit path from the send
to the judging edge is 42.2 to 50.0 ns by the specification's table. The writer's count
at the judge was therefore taken 47 to 70 ns before the send, a span that holds one to
three ``clk_bx`` edges. The ``clk_hit`` and ``clk_bx`` phases are fixed for a seed and
``clk_core`` drifts slowly against both, which is why a seed reaches only some lags.

Fix
---

The bench now leaves open the fate of a normal hit sent at X - B = -(ACCEPT + 2): it
widens the late, stored and lost counters' ranges and puts its bin at risk, as a hit
near a reset does. The edge hits sent on purpose go at -(ACCEPT + 1). The late and
early hits at -(ACCEPT + 4) and +3 stay outside the range at every lag from one to
three. ``link_phase`` needs every bin compared exactly, and its bursts queue hits down
to the lowest lead, so its check of bins at risk then failed at seeds 1 and 9. It now
uses ACCEPT 8, which keeps its hits off the edge.

With the corrected bench, 30 of 30 seeds of ``limits`` pass. A sweep of 15 tests over
seeds 1 to 40 (600 runs) passed 580. The 20 failures are ``reset_alone`` at seeds 30
and 39 and ``reset_together`` at 18 seeds, and each also fails on the bench of release
1.0.1, so they are not from this change. They are listed in the README.

What is weaker: the lower edge is now checked with certainty from inside only (a hit at
d = -ACCEPT stored) at most seeds, and a hit at d = -(ACCEPT + 1) is checked as late with
certainty only at phases with a lag of three, as at seed 1, and not at the sign-off's
seed. Three or more holds in a row would take a hit at -(ACCEPT + 1) to a lag of zero.
The longest judge that the probe saw took 60.8 ns (seed 4), where three holds would
take at least 65.6 ns, and the bench does not track holds.
