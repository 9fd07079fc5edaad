r16: measured clock latency, interface slack and the tile's hand-off timing
===========================================================================

Release 1.0 gave the latency of ``clk_hit`` to the lane capture registers as an
estimate, gave no other clock's latency and no slack at the pins, and shipped a tile
Liberty that was not the one the top was signed off with. r16 ran the extended checks and
hand-off sessions once on the final layouts of release 1.0, copied from r14's build
folder, and wrote the generated tables of the integration notes from them. No layout was
built, and ``make signoff`` and ``make release`` were not run whole.

Cause of the hand-off difference
--------------------------------

The flow's views of the tile (``flow/views.tcl``) extract the final layout once and time
the slow and fast corners on that one unscaled extraction. The top's tree was balanced to
these views, and the top's sign-off, its hand-off Liberty and its hand-off constraints read
them. The hand-off's own tile Liberty was timed again on the hand-off's parasitics, which
scale every capacitance by 1.12 at the slow corner and 0.88 at the fast one as sign-off
does. Its clock insertion was therefore later at the slow corner and earlier at the fast
one. The ``clk_core`` clock-tree arcs of the two slow files, at the smallest input
slew::

    views      min_clock_tree_path  1.55457   max_clock_tree_path  1.81011
    hand-off   min_clock_tree_path  1.59632   max_clock_tree_path  1.87345

===================== ==================== ====================
arc                   slow                 fast
===================== ==================== ====================
earliest insertion    +0.042 ns            -0.019 ns
latest insertion      +0.063 ns            -0.027 ns
===================== ==================== ====================

Building the views on the scaled parasitics would change what the top's flow reads, and so
its layout. ``make handoff`` now copies the views as the tile's hand-off Liberty, so the
chip reads the top's netlist on the tile models that sign-off used.

To see what the scaled models would have moved, the top's sign-off was run with the
hand-off Liberty of release 1.0 in place of the views, from a scratch copy of
``signoff/linnet_rwb.toml`` that changed only the tile's ``lib`` line::

    signoff run build/scratch/linnet_rwb.scaled.toml --only slack,electrical -j 4 --out build/so_slack_scaled
    PASS  electrical   19 of 19 items passed, 747 s
    PASS  slack        42 of 42 items passed, 747 s
    figures: period_ns=7.8125 setup_slack_ns=1.4902 hold_slack_ns=0.090215

=================================== ===================== =====================
figure                              views (r14)           scaled models (r16)
=================================== ===================== =====================
setup slack, worst                  +1.490 ns             +1.490 ns
hold slack, worst                   +0.090 ns             +0.090 ns
setup, func, fast                   +5.107 ns             +5.097 ns
setup, shift, slow                  +23.250 ns            +23.058 ns
setup, shift, fast                  +26.442 ns            +26.518 ns
every other mode and corner         unchanged             unchanged
=================================== ===================== =====================

The record holds only the worst figures, which did not move.

Measurements
------------

The clock latency check now also measures ``clk_hit`` at the 66 lane capture registers
of each tile, ``clk_link`` at the 66 link output registers, ``clk_bx`` at the 2 trigger
capture registers and ``clk_cfg`` at the register port's 26 capture and 33 output
registers. Its ``clk_core`` rows equal r14's. At the slow corner the lane capture
registers see ``clk_hit`` 1.992 to 2.098 ns after the pin, more than the 2.0 ns after
the edge at which the lanes may change, and their hold slack is still +1.081 ns, since
the lanes' path from the pins to those registers is longer.

The flat timing check gave the same worst slack as r14 (setup +1.141 and hold +0.229 ns
slow, +4.953 and +0.107 ns fast) and the interface slack in the integration notes.
The least is the link word's setup at the slow corner (+4.147 ns) and the register
port inputs' hold at the fast corner (+0.133 ns).

The hand-off's reference pins lie within 4.1 ps of their clock's mean arrival on the
hand-off's parasitics. On sign-off's parasitics of release 1.0 they lie within 2.9 ps
for the trigger, 0.5 ps for the register port, 9.2 ps for the lanes and the link word in
``shift``, 7.7 ps for the tile's ports, and 48.4 ps for the top's ``clk_core`` scan ports.
Sign-off's extraction of the tile gives its ``clk_core`` sinks a mean arrival 0.053 ns
later than ours at the typical corner (1.210 against 1.157 ns), where neither is scaled.

Step times
----------

Each session ran on 2 threads beside other work on the machine.

======================================================= =============================
step                                                    time
======================================================= =============================
clock latency, tile, both corners                       about 15 s
clock latency, top, both corners                        127 s
flat timing, whole check                                754 s, of which 1 s for the interfaces
hand-off constraints, tile, each mode and corner        14 to 20 s
hand-off constraints, top, each mode and corner         54 to 90 s
reference pins within each constraint session           2 s
sign-off slack and electrical with the scaled models    748 s (``-j 4``)
======================================================= =============================

In r14 the four latency sessions took about 2 minutes and the flat check about 12. The
tile's hand-off Liberty is now a copy, which saves its three Liberty sessions, and the
reference pins add about 24 s over the twelve constraint sessions.

Checks seen failing
-------------------

- The clock latency table, fed a copy of the top's fast rows without the ``clk_bx``
  row: ``FAIL clock latency table: no fast row for clk_bx trigger capture registers in
  the integration notes``, and fed the tile rows of r14, which lack the clock column:
  ``FAIL clock latency table: ... has a line of 8 fields``.
- The top's latency session, given the tile rows of r14: ``FAIL no slow rows of clk_core
  and clk_hit for the tile``.
- The interface slack table, fed rows without the link word's fast row: ``FAIL interface
  slack table: no fast row for the link word``, and with one slack spoiled to ``1.O81``:
  ``FAIL ... has a slack that is not a number``.
- The reference pin table with ``--notes``, fed a file without the sign-off figures:
  ``FAIL reference pin table: no offset on sign-off's parasitics for linnet_rwb func
  clk_bx``, and without the top's typical file: ``FAIL reference pin table: no typ offset
  for linnet_rwb func clk_bx``.

- The tile's latency session with ``get_fanout`` made to return nothing from the lane
  inputs, through a scratch script that renames the command and then sources the check:
  ``FAIL no clk_hit register of rwb_tile among the lane capture registers``.
- The tile's slow constraint session with one more ``clk_hit`` port delay appended to its
  written SDC, naming another register: ``FAIL the port delays of clk_hit name 2
  reference pins``.
- The flat timing check with ``find_timing_paths`` made to return nothing from the lane
  inputs, in the same way: ``FAIL no max path from the lanes at slow`` and three more
  such lines, exit status 1 after 725 s, and the interface slack table then refused its
  rows with ``FAIL interface slack table: no slow row for the lanes``.

In every failing case the notes were left unchanged.

Read-back
---------

The read-back ran on a scratch copy of r14's hand-off views with the tile's three
Liberty files replaced by the flow's views, as ``make handoff`` now ships them. The top's
``func`` sessions at the slow and fast corners and the tile's slow ``func`` and pins
sessions passed, and the top read the same worst slack as in r14 (setup +1.483 and hold
+0.258 ns slow, +5.315 and +0.093 ns fast). ``make check-clock-latency`` with
``TIMING_NOTES`` run again through make rewrote the notes' table unchanged.
