Release 1.3.2
=============

Release 1.3.2 has release 1.3.1's function, H4 bit 11 set when the accepted
frame before a header broke the row rules, laid into release 1.3's final
database in the metal and via layers alone, on 60 of its spare cells
(``runs/eco_row_rules_metal.rst``). No cell is added, removed, moved or
resized, and its base layers equal release 1.3's, so wafers of release 1.3
held before the first metal can take it.

The release run took a clean checkout of commit 7ac814d into an empty build
folder, in a folder beside the locked limits so that the lock check
compared them, and ran ``make finish`` and ``make signoff
SIGNOFF_FLAGS=--release``. That target signs off release 1.3's layout with
its views, the kit's extra DRC rules, the project's own checks, the power
cases and the clock arrival by gate branch, and then does the same for the
metal-only change (``make eco-signoff ECO=row_rules ECO_LAYOUT=metal``): the
patched copy, its synthesis, the metal-only stage on the final database
with its base-layer check, the views, the whole sign-off of
``signoff/rawc-row-rules-metal.toml`` with ``--release``, the kit's extra DRC
rules on the change's GDS, the project's checks and the power cases.
Release 1.3.1 is not in this run; it is signed off from its own release
commit (``runs/release_1_3_1.rst``).

Every step passed, and ``make signoff`` ended with status 0 after 56 min
32 s. The final DEF of ``make finish`` equals the working build's, which is
release 1.3's. The metal-only stage wrote the same final DEF and the same
layout picture as the working build, and the views that the run built equal
the committed ones of both releases (item ``rebuilt`` of each
configuration). No figure was recorded by this run, since ``--release``
refuses ``--record``; release 1.3.2's figures were recorded by a whole run
on the same layout (``runs/eco_row_rules_metal.rst``, section Recorded run).

==================================================  ==============
step                                                time
==================================================  ==============
``make finish`` (release 1.3, synthesis to GDS)     5 min 41 s
release 1.3: views, whole sign-off with             about 25 min
``--release``, checks, power cases, branches
release 1.3.2: patched copy, synthesis, metal-only  about 30 min
stage, base layers, views, whole sign-off with
``--release``, checks, power cases
the kit's extra DRC rules, both layouts, beside     50 min (release 1.3),
the rest                                            24 min (release 1.3.2)
==================================================  ==============

::

    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels
    eco metal: round 1, 1 of 122 touched nets over the routing margin of 0.9 ns from placement: eco_row_rules_net_11
    eco metal: round 2, 0 of 123 touched nets over the routing margin of 0.9 ns from placement
    eco metal: 0 of 123 touched nets over 0.92 ns as routed, worst 0.816 ns
    base layers: PASS, 5 of 5 layers equal
    SIGNOFF PASS rawc-row-rules-metal: 33 passed; not applicable: levels
    PASS  drc          3 of 3 items passed, 1449 s     (the kit's extra rules, release 1.3.2)
    scan_shift: 2 spare flops in use
    scan_shift: every register is a scan flop
    power_cases: PASS  virus: 106.10 mW, target at most 108.0 mW

=============================================  ==================  ==================
figure                                         release 1.3         release 1.3.2
=============================================  ==================  ==================
sign-off, with ``--release``                   SIGNOFF PASS, 32    SIGNOFF PASS, 33
lock compared                                  yes                 yes
the kit's extra DRC rules                      clean               clean
scan shift, 8 chains                           pass                pass, every
                                                                   register, 2 spare
                                                                   flops in use
clock-cell drop, VDD / VSS                     4.28 / 5.34 mV      4.28 / 5.34 mV
four-state reset check, RTL and netlist        pass                pass
virus / workload / idle power                  106.09 / 72.53 /    106.10 / 72.53 /
                                               7.03 mW             7.03 mW
timing models against the block, slow / fast   0.23 / 0.47%        0.23 / 0.47%
=============================================  ==================  ==================

The other figures of release 1.3.2, with those of releases 1.3 and 1.3.1,
are in ``runs/eco_row_rules_metal.rst`` (section Sign-off) and the README.
The tag ``v1.3.2`` is on the commit after 7ac814d, which adds this record and
changes the README's release row only.
