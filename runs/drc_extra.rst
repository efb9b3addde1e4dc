Extra DRC rules
===============

The whole-block configuration (``signoff/rawc.toml``) runs the kit's main DRC
rules only. The kit's extra rules run on one core each and take close to an
hour on this die, so they run on their own through ``signoff/rawc-extra.toml``,
which includes the same limits and sets ``extra_rules = true``::

    signoff run signoff/rawc-extra.toml --only drc --out build/drc_extra -j 8

Runs
----

The first run took the signed-off layout of commit 6f0fb0f, the second the
release layout of commit aa2e8c4, with the clock structure. Both ended the
same way. From release 1.2, ``make signoff`` runs the extra rules beside the
whole sign-off on the same GDS; the release 1.2 run (3e6256b) ended the
same way too, in 1,577 s on 4 cores, with 0 markers.


==========================  ======================  ======================
figure                      6f0fb0f                 aa2e8c4
==========================  ======================  ======================
KLayout rules run           862                     862
markers                     0                       0
run time                    3,146 s, 8 cores        3,146 s, 4 cores
slowest deck part           194 extra rules,        194 extra rules,
                            2,477 s on one core     2,458 s on one core
==========================  ======================  ======================

::

    PASS  drc          3 of 3 items passed, 3146 s       (both runs)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The GDS held every shape and cell of the database (items ``gds/wires`` and
``gds/cells``). No marker needed a fix. The density rules were not run, and
the block carries no metal fill: the chip's fill and its density check cover
the block (*Integration*, section Fill and density).
