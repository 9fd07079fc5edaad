r15: make signoff with --record
===============================

r15 is the run of record of the block's sign-off. A release compares its figures with
``runs/signoff.csv`` and may not write it, so the record comes from a run of its own. We
cloned commit ``37d2c02`` into an empty folder with the specification lock beside it,
linked ``build/`` to an empty cache folder and ran ``make signoff`` once, which gives
``--record`` to both sign-off runs. The commits between ``50f452c`` (release 1.0, run
r14) and ``37d2c02`` change only the testbench notes, the specification's text, the
review table and records, so r15 built the same design. Its final DEF files are those of
r14 byte for byte.

r15 ran beside r14 for its first 84 minutes and beside a read-back of copied hand-off
views for about 15 minutes after that.

Result
------

``make signoff`` ended with status 0 after 97 min 45 s (08:23:11 to 10:00:56 UTC), with
the same 14 verdict lines as r14 (``r15_signoff/summary.txt``), ending::

    VERDICT checks-route PASS
    VERDICT signoff PASS: 13 passed, 0 open, 0 failed

and the two sign-off runs ending::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rwb_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS linnet_rwb: 30 passed; not applicable: frozen, rebuilt, faults, record

A run with ``--record`` writes its figures in place of comparing them, so its record
check has nothing to judge. Every other check is the same as in r14.

=============================== =========================== ============
step                            time (UTC)                  length
=============================== =========================== ============
tile layout, to GDS             08:23:11 to 08:26:43        3 min 32 s
top layout, to GDS              08:26:43 to 08:40:16        13 min 33 s
own checks                      08:40:16 to 08:58:40        18 min 24 s
tile sign-off                   08:26:43 to 09:09:23        42 min 40 s
top sign-off                    09:09:23 to 10:00:56        51 min 33 s
whole ``make signoff``          08:23:11 to 10:00:56        97 min 45 s
=============================== =========================== ============

Record
------

The run wrote ``runs/signoff.csv``, which is committed from it. Its only change is the
top's power, 147.298 mW from this whole run in place of the 148.18 mW of r11e. The other
figures were already those of the same layouts (r13's narrowed record runs and r11's
tile rows) and came out the same.

The figures, the own checks' lines and ``checks-route``'s lines are those of r14
(``r15_signoff/``). ``r15_signoff/outline.png`` is the top's outline picture drawn from
this run's final database after the run; it is the same image as r14's.
