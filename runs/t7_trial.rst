t7: trial synthesis at seven windows
====================================

Review row R12 asks for a trial synthesis with scan flops at three and at seven windows
in flight. t7 is the seven-window trial on the RTL of release 1.0 (commit ``07cad87``,
whose RTL is that of ``50f452c``): ``make trial WINDOWS=7``, which copies the package with
``WINDOWS`` = 7 into ``build/rwb_tile/trial/windows7/`` and synthesizes the tile with the
flow's synthesis script and settings. The synthesis summary line of its log::

    SYNTH 65901 cells, 61916 without buffers, 3985 buffers, 12471 flops, 30 clock gates, area 1468535 um2

Against the release's three-window synthesis (44,359 cells, 8,471 flops, 26 clock gates,
1,111,621 um2, the specification's section "Size and area by unit"), the four added
windows cost 5,386 cells, 1,000 flops and 89,229 um2 each. The trial at four windows gave
5,452 cells and 997 flops for one window, so the cost per window holds to 1.3%.

Not run: a placement of the seven-window tile at 62%. The outline is frozen at three
windows, so the trial only sizes what a later change of ``WINDOWS`` would cost.
