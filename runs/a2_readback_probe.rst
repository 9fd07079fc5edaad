a2: the read-back's pin checks on spoiled pin lists and notes
=============================================================

The pins session of the hand-off read-back holds the top's pin list to the integration
notes. Every pin must lie in the order of section Pins and their order, the pins of
lanes 2T and 2T+1 within the outline of ``u_tile<T>``, and ``clk_core`` within 2 um of
the middle of the south edge. Only the order had been seen to fail. The order itself was
a copy written into the script, so the notes could change without the read-back
noticing.

Changes
-------

- The notes now give the order of each edge as a table of groups, and the pins session
  reads it from there. The lanes are the rows named ``lane 0`` to ``lane 7``. A missing
  notes file or table, a line of a table that cannot be read and a missing lane row
  each fail. ``HANDOFF_NOTES`` names another copy of the notes.
- The checks of position read the pin list (``linnet_rwb.pins.tsv``), while chip
  integration reads the LEF. The session now also holds every signal pin of the LEF to
  the layer and centre that the pin list gives, within 0.001 um, so the two cannot
  disagree unseen.

Views of release 1.0
--------------------

The read-back writes its logs into ``HANDOFF_READ/check``, and the release build is
read-only, so we read a folder in our build folder that holds only links to the
release build's two folders of views::

    mkdir -p build/readback/rel
    ln -s /var/cache/linnet-build-rel3/handoff/linnet_rwb build/readback/rel/linnet_rwb
    ln -s /var/cache/linnet-build-rel3/handoff/rwb_tile build/readback/rel/rwb_tile
    make handoff-check HANDOFF_READ=build/readback/rel HANDOFF_THREADS=2

On commit ``6c2ca34`` all 14 sessions passed in 429 s, with the same slacks as the
integration notes give. The pins sessions read::

    CHECK rwb_tile.lef: 247 pin shapes where the pin list puts them
    PASS rwb_tile pins: pins of the netlist, abstract, Liberty at three corners and pin list agree, and lie in order
    CHECK linnet_rwb.lef: 465 pin shapes where the pin list puts them
    CHECK pin order of the south edge: 333 pins in 10 groups of integration.rst
    CHECK south edge: 333 pins in order
    CHECK pin order of the west edge: 132 pins in 4 groups of integration.rst
    CHECK west edge: 132 pins in order
    PASS linnet_rwb pins: pins of the netlist, abstract, Liberty at three corners and pin list agree, and lie in order

Spoiled copies
--------------

Each copy is a folder like the one above in which the spoiled file is a real copy and
every other view a link. A spoiled copy of the notes was read with the release's views
through ``HANDOFF_NOTES`` (since renamed ``PIN_ORDER_NOTES``, because the hand-off's
reference pin table took the first name). Only the top's pins session was run
(``HANDOFF_CHECK_LEVELS=linnet_rwb HANDOFF_CHECK_JOBS=pins``), and each run failed with
make's status 2.

========= =============================================== ===================================
copy      spoiled input                                   faults
========= =============================================== ===================================
lane      LEF and pin list, ``hit_data[63]`` moved from   lane under its tile
          x = 545.76 to 1,150 um
clk       LEF and pin list, ``clk_core`` moved from       ``clk_core`` off the middle
          x = 2,284.80 to 2,280 um
lef       LEF alone, ``hit_data[63]`` moved as in lane    LEF against the pin list
swapped   notes, ``rst_hit_n`` and ``rst_link_n``         west edge order
          swapped
missing   notes, south heading renamed                    no south table, south edge order,
                                                          eight lane rows
unparsed  notes, lane 5 written as ``hit_data[160:191]``  entry not read, south edge order
nofile    no notes file                                   file, both tables, both edges'
                                                          order, eight lane rows
========= =============================================== ===================================

The first fault of each, in the same order::

    FAIL lane 1 pin hit_data[63] at x 1150.000 um is not under u_tile0 (30.240 to 1142.880 um)
    FAIL clk_core at x 2280.000 um, the middle of the edge is at 2285.04 um
    FAIL linnet_rwb.lef puts hit_data[63] on Metal4 at (1150.000, 0.500) um, the pin list on Metal4 at (545.760, 0.500) um
    FAIL west edge: pin 81 is rst_hit_n, the pin order gives rst_link_n
    FAIL pin order: missing.rst gives no table for the south edge
    FAIL pin order: cannot read "``hit_data[160:191]``" in row lane 5 of the south edge table
    FAIL pin order: couldn't open "build/readback/none.rst": no such file or directory

The moves of ``hit_data[63]`` and ``clk_core`` keep the order of the south edge, since
x = 1150 um lies between lane 1 and lane 2 and x = 2,280 um between lane 3 and
``clk_hit``. So with the LEF moved alike, the lane check and the ``clk_core`` check each
fail alone, and the LEF check passes on those copies.

Not checked
-----------

The tile's pins are held only to lie on an edge, and no tile view was spoiled. The pin
list and the LEF are written by the same session from the final database. The read-back
compares them with each other and with the notes, not with that database.
