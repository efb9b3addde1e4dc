Release 1.1
===========

The release run took a clean checkout of commit 946d323 into an empty build
folder, in a folder beside the locked limits so that the lock check compared
them, and ran ``make finish``, ``make handoff`` (the views of both releases)
and ``make signoff SIGNOFF_FLAGS=--release``. Release 1.0's whole sign-off
and its own checks ran there to the end. The checkout was then moved forward
to 93a3cf0, whose only change is a test of the patched model's case files
in ``eco/rows/model.patch`` (the cases, the RTL and every stage's script
stay the same), and ``make handoff`` and ``make eco-signoff
SIGNOFF_FLAGS=--release`` rebuilt and signed off release 1.1 from it.
Release 1.0's inputs are the same in both commits. The final DEFs of both
releases equal those of the working build byte for byte, and so do the
committed views. No figure was recorded by this run: ``--release`` refuses
``--record``, and the figures were recorded before it
(``runs/eco_rows.rst``).

===============================================  ===========
step                                             time
===============================================  ===========
``make finish`` (release 1.0, synthesis to GDS)  4 min 34 s
``make handoff`` (1.0 views, ECO, 1.1 views)     25 min 3 s
release 1.0 sign-off with ``--release``          25 min 26 s
``make handoff`` again, from 93a3cf0 (ECO)       17 min 51 s
release 1.1 sign-off with ``--release``          27 min 24 s
===============================================  ===========

Release 1.0
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  slack        45 of 45 items passed, 278 s
    PASS  gatesim      18 of 18 items passed, 590 s
    PASS  routing      6 of 6 items passed, 882 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  lvs          11 of 11 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1426 s
    PASS  faults       3 of 3 items passed, 92 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels

Its scan shift, clock-cell drop and both four-state reset checks passed.
The lock check, not applicable in release 1.0's own run, now compared the
project with the locked limits and passed.

Release 1.1
-----------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  slack        45 of 45 items passed, 348 s
    PASS  frozen       7 of 7 items passed, 428 s
    PASS  clocks       24 of 24 items passed, 536 s
    PASS  gatesim      22 of 22 items passed, 571 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1028 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  lvs          11 of 11 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 1532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 100 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc-rows: 33 passed; not applicable: levels

Its scan shift through all eight chains, clock-cell drop (4.61 and 4.94 mV)
and both four-state reset checks (353 registers) passed. The figures equal
those recorded in ``runs/signoff.csv`` (setup +0.228 ns, hold +0.074 ns,
virus power 115.29 mW), as the record check shows.
