Release 1.2
===========

The release run took a clean checkout of commit 3e6256b into an empty build
folder, in a folder beside the locked limits so that the lock check compared
them, and ran ``make finish`` and ``make signoff SIGNOFF_FLAGS=--release``.
That target builds the views, runs the whole sign-off with ``--release``,
the kit's extra DRC rules on the same GDS beside it, the project's own
checks on the final layout, the three power cases against their bounds and
the clock arrival by gate branch. Every step passed, and the target ended
with status 0 after 32 min 55 s. The final DEF equals
the working build's byte for byte, and the views that the run built equal
the committed ones (item ``rebuilt``). No figure was recorded by this run,
because ``--release`` refuses ``--record``; a partial run with ``--record``
on the same layout wrote them before (0c3b198). The commits after 3e6256b
up to the tag ``v1.2`` change documents and records only.

==============================================  ==============
step                                            time
==============================================  ==============
``make finish`` (synthesis to GDS)              3 min 3 s
views (inside ``make signoff``)                 about 9 min
whole sign-off with ``--release``               15 min 34 s
kit's extra DRC rules, beside the sign-off      26 min 17 s
project's checks, power cases, clock branches   about 4 min
==============================================  ==============

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  electrical   28 of 28 items passed, 163 s
    PASS  slack        45 of 45 items passed, 167 s
    PASS  clocks       24 of 24 items passed, 262 s
    PASS  power        4 of 4 items passed, 487 s
    PASS  gatesim      22 of 22 items passed, 507 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  rtl          7 of 7 items passed, 625 s
    PASS  lvs          11 of 11 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 774 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels

The mutant check at a release counts the design's own bench alone: 28 of
30 (93.3%) and 17 of 20 in control logic (85%). Its survivors are the three
of *Verification*, section Mutants, and two control mutants that the
faulty-memory run catches outside a release. The rtl check proved every
compare point but two of the CRC, which rest on 20,000 random cycles.

Figures
-------

==================================  ==================
figure                              release 1.2
==================================  ==================
power at the virus (``power_mw``)   104.94 mW
setup slack, every mode, slow       +0.313 ns
hold slack, every mode and corner   +0.099 ns
clock skew, worst clock             0.246 ns
``clk_pix`` / ``clk_link`` latency  2.57 / 1.98 ns
static drop, worst rail             0.39% (4.66 mV)
synthesized cells                   35,981
cell area                           841,713 um2
==================================  ==================

The project's checks on the final layout::

    scan_shift: traced 8 chains through 7559 of 7559 scan flops
    scan_shift: PASS
    PASS  VDD: worst clock cell clk_pix_register_root_0 drops 4.06 mV (0.338%), limit 14.4 mV (1.2%)
    PASS  VSS: worst clock cell clkbuf_leaf_90_clk_pix_register_root_0_net drops 4.48 mV (0.373%), limit 14.4 mV (1.2%)
    reset_xcheck: PASS   (RTL and synthesized netlist, 353 control registers)
    power_cases: PASS  virus: 104.94 mW, target at most 108.0 mW
    power_cases: PASS  workload: 71.56 mW, target at most 78.96 mW
    power_cases: PASS  idle: 6.47 mW, target at most 12.33 mW
    power_cases: PASS  virus: 104.94 mW against sign-off's 104.94 mW (-0.00%, within 1%)
    clock branches: clk_pix: 6246 registers from 2.493 to 2.739 ns at slow, a spread of 0.246 ns
    clock branches: clk_link: 1313 registers from 1.904 to 2.077 ns at slow, a spread of 0.173 ns

The extra DRC rules::

    PASS  drc          3 of 3 items passed, 1577 s    (862 KLayout rules, 0 markers)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Functional ECO stage
--------------------

The ECO stage of *Floorplan*, section Functional ECO, now takes its change
folder and start database from make's command line. It was run once on
release 1.2's final database with a trial change in a scratch checkout
(``eco/trial/rtl.patch``, the reset budget 24 to 25, not committed)::

    make eco-layout ECO=trial ECO_START=.../build/pnr_back/final ECO_START_SYNTH=.../build/synth/rawc.v

    eco: 0 new registers, 2 changed, 12 cone cells
    eco: 0 frozen cells moved
    eco: 33 nets routed again, 0 antenna violations
    eco: 14 cells added, 4 removed, 0 resized, 0 moved, in 62 s

The trial's layout was not signed off, because it serves no release.
