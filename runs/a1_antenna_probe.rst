a1: the antenna check of the routed checks on a spoiled tile database
=====================================================================

The routed checks pass the antenna check when ``check_antennas`` finds no net in
violation. The flow repairs antennas before the final stage and the tile needs no
diodes, so the check had only been seen to pass. We made it fail once on a copy of the
tile's final database of release 1.0 that breaks the rule on one net.

Method
------

The antenna rule of the kit limits the metal that is joined to a gate before the next
layer up is made. On Metal2 the cumulative area may be at most 200 times the gate area
when no diffusion is connected. A short script of the router, kept outside the
repository, read a copy of ``rwb_tile/final.odb`` from the release build and chose a net
with one driver and one sink whose sink pin lies at the west edge of the core. It
appended a branch to that net's wire at the Metal2 point of the sink's pin and wrote the
copy out:

- net ``_24647_``, sink ``_57953_/A`` (``sg13g2_inv_1``), branch at (10.56, 96.18) um,
- on Metal2, 5.56 um west to x = 5 um, then 600 um north to y = 696.18 um.

The core starts at x = 10.08 um and the tile has no pins on its west edge, so the
branch lies in the margin clear of every other net's metal. Each copy was then linked as
``build/rwb_tile/final.odb`` and checked as CI does, with the final DEF taken as made::

    make -o build/rwb_tile/final.def test-routed-rwb_tile CI_OUT=build/antenna/<copy> CHECK_THREADS=2

Result
------

The unspoiled copy passes every routed check (32 s). On the spoiled copy the antenna
check fails alone, in 28 s, and the make ends with status 2. From the check log of the
unspoiled copy::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    PASS antenna: 0 nets with antenna violations

and of the spoiled one::

    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0001] Found 1 pin violations.
    FAIL antenna: 1 nets with antenna violations
    ci routed-rwb_tile-antenna: FAIL (0 s)

The antenna report names the net and the layer::

    Net: _24647_
      Pin:   _57953_/A (sg13g2_inv_1)
        Layer: Metal2
          Cumulative area ratio:  502.95
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

=========== ========================= =========================
check       unspoiled copy            spoiled copy
=========== ========================= =========================
drc         PASS, 0 violations        PASS, 0 violations
antenna     PASS, 0 nets              FAIL, 1 net
extraction  PASS, 0 warnings          PASS, 0 warnings
slack       +1.030 / +0.109 ns        +1.030 / +0.109 ns
others      PASS                      PASS
=========== ========================= =========================

A first copy had the same 600 um branch in the middle of bank 0 (net ``_00018_``, at a
flop's ``SCD`` pin), running south across the cell rows. It failed the antenna check
as well (cumulative ratio 533.55 on Metal2), but the branch crossed the metal of 40
other nets, so the drc check (41 violations) and the extraction check (40 warnings of
metal touching another net's) failed with it. The branch was moved into the margin so
that the antenna check is seen to fail by itself.

Not checked
-----------

Only the tile's database was spoiled. The top runs the same check in the same script. A
diode that the repair would insert and a database later stripped of it was not tried,
since the tile has none.
