t8: the top's trial synthesis at three and four windows
=======================================================

The specification's section "Size and area by unit" gave the tile's cost of a window
in flight but not the top's, since the trial target built the tile only. The target now
takes ``TRIAL_LEVEL``. The tile's ports do not depend on ``WINDOWS`` (the window id is
``WIN_BITS`` = 3 wide for every accepted number), so the top's trial reads the tile's
views as they are.

t8 ran ``make trial WINDOWS=3 TRIAL_LEVEL=linnet_rwb`` and then ``WINDOWS=4`` on the RTL
of release 1.0, in a build folder where the target first rebuilt the tile and its views.
That tile's final DEF and its three Liberty views came out byte for byte as those of the
release run r14. The synthesis summary lines::

    WINDOWS=3  SYNTH 33717 cells, 31919 without buffers, 1798 buffers, 7967 flops, 120 clock gates, area 8789718 um2
    WINDOWS=4  SYNTH 34482 cells, 32814 without buffers, 1668 buffers, 8241 flops, 124 clock gates, area 8807108 um2

The three-window line is the release's own top synthesis line (r14) exactly. One more
window costs the top 765 cells (895 without buffers), 274 flops, 4 clock gates and
17,390 um2 of cell area. The sign-off's size check counts 33,711 cells for the same
netlist of the release.
