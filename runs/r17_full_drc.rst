r17: the kit's full DRC on release 1.0's layouts
=================================================

The sign-off leaves the kit's extra DRC rules out at a release of over 10,000 cells, and
they had last run on the first routed tile. Two configurations of their own,
``signoff/rwb_tile.drc.toml`` and ``signoff/linnet_rwb.drc.toml``, give each level's
files, macros and func mode without the main configurations' ``[decks]`` setting, so the
extra rules run. Both were run once, side by side, on the final GDS of release 1.0 as run
r14 built it (a clone of ``e991e55`` with the two configurations of ``c6a3919``, whose
build folder held r14's)::

    signoff run signoff/rwb_tile.drc.toml --only drc -j 4 --out build/signoff/rwb_tile.drc
    signoff run signoff/linnet_rwb.drc.toml --only drc -j 3 --out build/signoff/linnet_rwb.drc

=============================== ====================== ======================
item                            ``rwb_tile``           ``linnet_rwb``
=============================== ====================== ======================
KLayout rules run               862 (590 at r14)       862 (590 at r14)
time                            2,299 s                4,119 s
markers counted                 0                      0
verdict of the drc check        PASS                   PASS
=============================== ====================== ======================

The top's extra rule set reported two markers of rule M3.d (Metal3 area at least
0.144 um2), which the check does not count because both lie inside a tile, which the top's
run takes as a black box on the strength of the tile's own passing run. They sit 1.2 um
above the south edge of ``u_tile0`` and ``u_tile1`` (at x = 552.5 and 1,818.2 um), each
the Metal3 landing of a via, 0.29 x 0.21 um. In the merged GDS each landing is part of a
Metal3 wire of the tile (read with KLayout on the merged stream), and the merged shapes
measure 0.253 and 0.637 um2. The tile's own full run, flat and with the same rules,
passed with no marker, so these two are an effect of cutting the tile out and not a fault.

Excerpts of both runs are in ``runs/r17_full_drc/``. Density was not checked, since the
block has no fill, as at the release. Both levels of release 1.0.1 are rebuilt from the
same committed flow, and r17's result stands for them only where their final DEFs equal
r14's, which the release run's record says.
