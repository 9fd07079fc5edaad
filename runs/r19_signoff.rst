r19: make signoff with --record, with the corrected testbench
=============================================================

r19 is a whole sign-off of both levels after the testbench was corrected (runs a3 and a4)
and the directed cases ``bank_overtake`` and the first form of ``bank_refusal`` were
written. The RTL, constraints, floorplan and layout settings are those of release 1.0.1.
We cloned commit ``053744c`` into an empty folder with the specification lock beside it,
linked ``build/`` to an empty cache folder and ran ``make signoff`` once, which gives
``--record`` to both sign-off runs. It ran alone on the machine apart from simulations of
at most two threads.

Result
------

``make signoff`` ended with status 0 after 98 min 46 s (21:51:10 to 23:29:56 UTC), with
the 14 verdict lines of r18 (``r19_signoff/summary.txt``), ending::

    VERDICT checks-route PASS
    VERDICT signoff PASS: 13 passed, 0 open, 0 failed

and the two sign-off runs ending::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rwb_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS linnet_rwb: 30 passed; not applicable: frozen, rebuilt, faults, record

The final DEF files and synthesized netlists of both levels equal r14's and r18's byte
for byte, and the record it wrote equals the committed ``runs/signoff.csv``, so no
recorded figure moved. The outline picture drawn from its final database
(``r19_signoff/outline.png``) is the same image as r18's.

Bench, coverage and mutants
---------------------------

The tile's sign-off now runs ``bank_overtake`` and ``bank_refusal`` as an extra bench,
and the top's runs the three limits seeds and both new cases as well. An extra bench
counts for coverage and mutants but not at a release.

=================== ======================= ======================= ====================
figure              r18 (release 1.0.1)     r19                     r19b
=================== ======================= ======================= ====================
tile mutants, all   28 of 30                28 of 30                29 of 30
tile mutants,       16 of 20                17 of 20                17 of 20
control
tile survivors      3, 21, 93, 101, 109,    3, 21, 93, 101, 109     21, 93, 101, 109
                    112
top mutants         29 of 30, 19 of 20      29 of 30, 19 of 20      not run
top survivors       15, 99                  15, 99                  not run
tile coverage       99.35% / 98.91%         99.35% / 98.91%         99.35% / 98.91%
top coverage        98.13% / 97.22%         98.13% / 97.22%         not run
``window_cycles``   26.98                   26.98                   26.98
``bench_cycles``    10,991                  10,991                  10,991
=================== ======================= ======================= ====================

Mutant 112 (bank 2's queued-write refusal dropped) is caught by ``bank_overtake``::

    112,control,caught,"linnet_rwb_tb.test=bank_overtake,seed=21", ...

Mutant 3 survived r19. The sign-off inverts the address compare of one place of bank 1's
four-place write queue only (place 1), and the first form of ``bank_refusal`` met one
write, which sat in another place. The case now runs eight busy rounds that move that
write through every place (directed cases' notes).

r19b
----

r19b is a narrowed run of the tile's sign-off on commit ``1a655f3`` (main's checkout,
``signoff run signoff/rwb_tile.toml --only lock,design,bench,coverage,mutants -j 5``,
about 20 minutes), after ``bank_refusal`` was given its eight rounds. The sign-off drew the same
mutants, and mutant 3 is now caught::

    PASS  mutants      2 of 2 items passed, 1218 s
    3,all,caught,"linnet_rwb_tb.test=bank_refusal,seed=21", ...

That gives 29 of 30 (96.7%) and 17 of 20 in control logic (85%). By the twelve runs of
the main bench alone, which is what binds at a release, the tile stays at 28 of 30
(93.3%) and 16 of 20 (80%). The survivors 21, 93, 101 and 109 change a clock enable, the
tile's wake or a pointer inside a synchronizer's latency, for the reasons in the
testbench notes. The top's sign-off was not run again after the change, so its figures
are r19's.
