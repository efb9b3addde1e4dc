Release 1.3.1
=============

Release 1.3.1 is release 1.3 with H4 bit 11, set when the accepted frame
before a header broke the row rules. The change stands as patches in
``eco/row_rules/`` and is laid into release 1.3's final database by the
functional ECO stage, because the metal-only stage refused it
(``runs/eco_row_rules.rst``). It is not a metal-only change: it adds 46
cells, and the base layers differ from release 1.3's.

The release run took a clean checkout of commit 6b1b267 into an empty build
folder, in a folder beside the locked limits so that the lock check
compared them, and ran ``make finish`` and ``make signoff
SIGNOFF_FLAGS=--release``. That target signs off release 1.3's layout with
its views, the kit's extra DRC rules, the project's own checks, the power
cases and the clock arrival by gate branch, and then does the same for the
ECO (``make eco-signoff ECO=row_rules``): the patched copy, its synthesis,
the ECO stage on the final database, the views, the whole sign-off of
``signoff/rawc-row-rules.toml`` with ``--release``, the kit's extra DRC rules
on the ECO's GDS, the project's checks and the power cases.

The final DEF of ``make finish`` equals release 1.3's release run byte for
byte, and its GDS differs from that run's only in the time stamps of its
library and cell records (every other record compared, 6,886,337 in all).

Every step passed, and ``make signoff`` ended with status 0 after 60 min
11 s. The ECO's final DEF equals the working build's byte for byte, and the
views that the run built equal the committed ones of both releases (item
``rebuilt`` of each configuration). No figure was recorded by this run:
``--release`` refuses ``--record``, and release 1.3.1's figures were
recorded by a whole run on d578121 with the same layout
(``runs/eco_row_rules.rst``).

==================================================  ==============
step                                                time
==================================================  ==============
``make finish`` (release 1.3, synthesis to GDS)     5 min 20 s
release 1.3: views, whole sign-off with             about 25 min
``--release``, checks, power cases, branches
release 1.3.1: patched copy, synthesis, ECO         about 13 min
stage, views
release 1.3.1: whole sign-off with ``--release``    14 min 48 s
kit's extra DRC rules, release 1.3 / 1.3.1          about 25 min each, beside
                                                    the sign-offs
all of ``make signoff``                             60 min 11 s
==================================================  ==============

Release 1.3.1
-------------

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  slack        45 of 45 items passed, 213 s
    PASS  frozen       7 of 7 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  lvs          11 of 11 items passed, 798 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 70 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc-row-rules: 33 passed; not applicable: levels

The same run passed on the ECO's layout:

* the kit's extra DRC rules on its GDS (862 KLayout rules, 0 markers);
* the scan shift through all 8 chains (7,671 flops, the 112 spare flops
  named, none of them in use), the clock-cell drop (4.28 mV on VDD,
  5.34 mV on VSS, limit 14.4 mV) and the four-state reset check on the
  patched RTL and its synthesized netlist (355 registers);
* the power cases: virus 106.11 mW (sign-off's 106.11 mW), workload
  72.55 mW and idle 7.05 mW, within 108.0, 78.96 and 12.33 mW;
* the views' check, with the abstract equal to release 1.0's and each
  timing model within 0.48% of the block.

Release 1.3
-----------

``SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels``, with its
extra DRC rules (0 markers), the project's checks and the power cases
(106.09, 72.53 and 7.03 mW), as in release 1.3's own run.

Against release 1.3
-------------------

==============================================  ==================  ==================
figure                                          release 1.3         release 1.3.1
==============================================  ==================  ==================
setup slack, worst mode and corner              +0.393 ns           +0.393 ns
hold slack, worst mode and corner               +0.074 ns           +0.073 ns
clock latency at slow, clk_pix / clk_link       2.70 / 1.96 ns      2.70 / 1.96 ns
clock skew, worst clock                         0.229 ns            0.229 ns
virus / workload / idle power                   106.09 / 72.53 /    106.11 / 72.55 /
                                                7.03 mW             7.05 mW
static IR drop, worst rail                      0.45% (5.34 mV)     0.45% (5.34 mV)
placed cells                                    49,698              49,744
base layers                                     \-                  46 cells added
==============================================  ==================  ==================

What was not run
----------------

* The mapping of the change onto the spare cells by hand (design review
  S11), so release 1.3.1 is not a metal-only change.
* The density rules, and metal fill, as for earlier releases.
