a4: the testbench over 40 seeds
===============================

The sign-off runs each test at one seed. We ran every test of the testbench, the twelve
of the sign-off and the eight directed ones, at seeds 1 to 40 in a Verilator build of
``make test-cases`` (Verilator 5.046, ``WINDOWS`` = 3, ``+period_ns=7.8125``). The RTL
was that of release 1.0.1 throughout. Three faults of the testbench were found, and no
fault of the RTL.

============================== ============================== ==========================
bench                          failing runs of 600 to 800     failing tests and seeds
============================== ============================== ==========================
release 1.0.1 (``3c37177``)    not swept whole                ``limits`` at 5, 6, 7, 10,
                                                              11, 21, 23 of 15 seeds,
                                                              ``reset_alone`` at 30, 39,
                                                              ``reset_together`` at 12
                                                              of seeds 1 to 30
accept edge corrected          20 of 600                      ``reset_alone`` 30, 39,
(``baec94f``)                                                 ``reset_together`` 18 of 40
all three corrected            0 of 800                       none
(``053744c``)
============================== ============================== ==========================

The first two sweeps ran 15 tests and the last 20, with ``link_phase``, ``offset_bound``,
``bank_starvation``, ``count_jump`` and ``bank_overtake`` added. The reset failures of
the second sweep were run again on the bench of release 1.0.1 (``reset_together`` at
seeds 1 to 30, ``reset_alone`` at 30 and 39) and failed there in the same way, and
``limits`` failed there at the seeds given, in a probe build of that bench.

Causes
------

- Accept edge (run a3). The core count trails the bench's copy by one to three crossings
  when a hit is judged, not two or three, so a hit sent at the lowest lead can be judged
  late. Its fate is now left open.
- ``reset_alone`` at seeds 30 and 39. When the link-reset step had to wait for an event,
  it dropped ``rst_link_n`` in the same time step as the ``clk_link`` edge that ended a
  valid word, and the monitor, run after the pin fell, failed a word that the link had
  counted as sent. The reset now falls a third of a cycle after an edge, as in the other
  reset runs.
- ``reset_together``. Three predictions were wrong. The bench kept the trigger port
  closed until all resets of a round were released, while the specification opens it
  within 10 ``clk_bx`` cycles of ``rst_bx_n`` alone (seeds 6, 13, 19, 22, 24, 25). It
  expected every trigger of a restart to be kept, while the pending queue and the
  calculator hold only ``WINDOWS`` + 3 until the restart ends (seeds 4, 12 and others).
  And it required the bin-lost flag for hits that were dropped as late under a held
  count or flushed with a lane, which set no flag (seeds 15, 26, 30).

Each correction was seen failing on a planted fault in a copy of the RTL or the model:
link output registers reset synchronously (``reset_alone`` fails at seeds 9, 30, 39), the
trigger capture ignoring accepts for 40 cycles after ``rst_bx_n`` and the pending queue
one place shorter in a restart (``reset_together`` fails at seeds 4, 12, 13, 15), and the
old and no flag rule in the model (its self-check fails). The model's self-check now has
three cases for the flag rule.

What is weaker or not covered
-----------------------------

- ``reset_together`` can draw a round with a single reset, since the step that adds a
  second one may pick the bit already set (seed 24, round 2).
- After ``rst_link_n`` the bench accepts dropped events until the restart ends, well past
  the link's reopening bound.
- The bench sees the end of a restart only by polling STATUS[2], so one trigger between
  the real end and the poll may be taken as possibly lost.
- ``reset_together`` asserts its resets after whole-nanosecond delays, which could fall
  on a ``clk_link`` edge at some seed, as ``reset_alone`` did. No run of the 40 seeds
  failed so, and it was not checked further.
