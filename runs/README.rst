Runs
====

One row for each run that decided something. Slacks are at the slow corner with 5% OCV
and the specified uncertainty. Hold before the clock tree is not judged. Routed rows give the
flow's figures on extracted wires, the DRC count of the router's checker, and utilization at
the floorplan and after routing. The sign-off figures are in each record.

===== ========== ============ ========== ========= ========= ========== ========= ==========================
run   level      stage        WNS (ns)   TNS (ns)  hold (ns) overflow   DRC       area
===== ========== ============ ========== ========= ========= ========== ========= ==========================
r01   rwb_tile   place        +0.300     0         -0.455    not run    not run   2.61 mm2 die, 66%
r02   linnet_rwb place        -0.832     -4.014    -0.553    not run    not run   12.86 mm2 die, band 62.5%
r03   rwb_tile   global route +0.697     0         +0.101    84% over   not run   2.61 mm2 die, 65%
r04   linnet_rwb place        +0.744     0         -0.571    not run    not run   12.9 mm2 die, 62% band
r05   rwb_tile   clock tree   +0.536     0         +0.100    not run    not run   2.60 mm2 die, 66%
r05   linnet_rwb place        -0.847     -0.847    -0.527    not run    not run   12.9 mm2 die, band 62.2%
r06   rwb_tile   routed       +0.922     0         +0.110    0%         0         2.11 mm2 die, 62% / 66%
r07   linnet_rwb routed       +1.747     0         +0.149    0%         0         10.78 mm2 die, band 61.9%
r08   rwb_tile   routed       +0.760     0         +0.106    0%         0         2.07 mm2 die, 62% / 67%
r08   linnet_rwb routed       +1.924     0         +0.120    0%         0         10.63 mm2 die, band 61.3%
r09   both       routed       +0.760     0         +0.106    not run    not run   flat timing of r08, project checks
r10   rwb_tile   routed       +0.62      0         +0.10     0%         0         2.06 mm2 die, 62% / 67%
r10   linnet_rwb routed       +1.19      0         +0.11     0%         0         10.59 mm2 die, band 58.1%
r11   rwb_tile   routed       +1.03      0         +0.11     0%         0         2.06 mm2 die, 62% / 67%
r11   linnet_rwb routed       +1.16      0         +0.13     0%         0         10.45 mm2 die, band 62.0%
r11e  linnet_rwb routed       +1.16      0         +0.13     0%         0         r11 with the ECO's cap margin
r12   linnet_rwb IR drop      not run    not run   not run   not run    not run   r11e, straps fed at both ends: 0.41%
r13   rwb_tile   routed       +1.03      0         +0.11     0%         0         r11's layout, release PASS
r13   linnet_rwb routed       +1.80      0         +0.11     0%         0         10.45 mm2 die, release PASS
r14   rwb_tile   routed       +1.03      0         +0.11     0%         0         r13's figures, release PASS
r14   linnet_rwb routed       +1.80      0         +0.11     0%         0         r13's figures, release PASS
r15   rwb_tile   routed       +1.03      0         +0.11     0%         0         r14's layout, record PASS
r15   linnet_rwb routed       +1.80      0         +0.11     0%         0         r14's layout, record PASS
r16   both       routed       +1.141     0         +0.229    not run    not run   flat timing of r14, latency, hand-off
r17   both       routed       not run    not run   not run   not run    0         full DRC of r14: 862 rules
r18   rwb_tile   routed       +1.03      0         +0.11     0%         0         r14's layout, release PASS
r18   linnet_rwb routed       +1.80      0         +0.11     0%         0         r14's layout, release PASS
t7    rwb_tile   synthesis    not run    not run   not run   not run    not run   7 windows: 65,901 cells, 1.469 mm2
t8    linnet_rwb synthesis    not run    not run   not run   not run    not run   4 windows: 34,482 cells, +765
a1    rwb_tile   routed       +1.03      0         +0.11     not run    0         antenna FAIL, 1 net spoiled
a2    linnet_rwb hand-off     not run    not run   not run   not run    not run   read-back, 7 copies FAIL
a3    linnet_rwb RTL bench    not run    not run   not run   not run    not run   accept-edge lag 1 to 3
r19   rwb_tile   routed       +1.03      0         +0.11     0%         0         r14's layout, record PASS
r19   linnet_rwb routed       +1.80      0         +0.11     0%         0         r14's layout, record PASS
a4    linnet_rwb RTL bench    not run    not run   not run   not run    not run   800 of 800 runs pass
r19b  rwb_tile   RTL bench    not run    not run   not run   not run    not run   mutants 29 of 30, 17 of 20
a5    both       RTL bench    not run    not run   not run   not run    not run   cfg_ack at F5, lane FIFO fill
r20   rwb_tile   routed       +0.77      0         +0.13     0%         0         sign-off PASS, 62.02%
r20   linnet_rwb routed       +1.78      0         +0.11     0%         0         sign-off FAIL, crossings
r21   rwb_tile   routed       +0.77      0         +0.13     0%         0         record PASS, 62.02%
r21   linnet_rwb routed       +1.84      0         +0.10     0%         0         record PASS, band 62.03%
r22   rwb_tile   routed       +0.77      0         +0.13     0%         0         r21's figures, release PASS
r22   linnet_rwb routed       +1.84      0         +0.10     0%         0         release 1.0.2 PASS
===== ========== ============ ========== ========= ========= ========== ========= ==========================
