Release 1.0
===========

The release run took a clean checkout of commit aa2e8c4 into an empty build
folder and ran, in order, ``make finish``, ``make handoff``, a partial
sign-off that recorded the figures that the clock structure had moved
(``--only placement,routing,power,slack,exceptions,constrained --record``),
the whole sign-off with ``--release``, and ``make final-checks``. The
final DEF of the clean build equals, byte for byte, the one that the working
build made from the same commit. The recorded figures are committed in
``runs/signoff.csv`` by the commit tagged ``v1.0``, which changes no flow,
RTL or sign-off configuration against aa2e8c4.

=============================================  ===========
step                                           time
=============================================  ===========
``make finish`` (synthesis to GDS)             5 min 15 s
``make handoff`` (views, models, check)        9 min 51 s
partial sign-off with ``--record``             19 min 11 s
whole sign-off with ``--release`` (8 cores)    25 min 32 s
``make final-checks``                          1 min 7 s
=============================================  ===========

Verdict lines of the release run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        13 of 13 items passed, 27 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  crossings    10 of 10 items passed, 203 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  electrical   28 of 28 items passed, 293 s
    PASS  corners      15 of 15 items passed, 301 s
    PASS  slack        45 of 45 items passed, 307 s
    PASS  exceptions   3 of 3 items passed, 469 s
    PASS  constrained  26 of 26 items passed, 469 s
    PASS  clocks       24 of 24 items passed, 470 s
    PASS  sdc          30 of 30 items passed, 472 s
    PASS  gatesim      18 of 18 items passed, 656 s
    PASS  power        4 of 4 items passed, 687 s
    PASS  routing      6 of 6 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  rtl          7 of 7 items passed, 1073 s
    PASS  lvs          11 of 11 items passed, 1367 s
    PASS  drc          3 of 3 items passed, 1422 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 103 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc: 31 passed; not applicable: lock, frozen, levels

The lock check read no ``../shared/lock`` beside the clean checkout and
had nothing to compare. ``signoff lock`` in the project's own checkout and
CI's lock step pass. A release of over 10,000 cells leaves the kit's extra
DRC rules out, so they ran apart on the same GDS (``runs/drc_extra.rst``).

The project's own checks on the same database::

    scan_shift: PASS
    PASS  VDD: worst clock cell clk_link_register_delay_4 drops 4.59 mV (0.383%), limit 14.4 mV (1.2%)
    PASS  VSS: worst clock cell clkbuf_0_clk_link_register_delay_5_net drops 4.92 mV (0.410%), limit 14.4 mV (1.2%)
    INFO  both rails: worst clock cell g_slice_1_u_slice_u_rate_buffer_u_memory_u_macro_B_clock_root loses 9.36 mV (0.780%) in all
    reset_xcheck: PASS
    check_views: passed

Figures against the last closure run
------------------------------------

The closure run is the whole sign-off of commit 6f0fb0f (``runs/backend.rst``).

==========================  ===============  ===============
figure                      6f0fb0f          release
==========================  ===============  ===============
setup slack                 +0.237 ns        +0.231 ns
hold slack                  +0.094 ns        +0.107 ns
power at the virus          121.25 mW        114.81 mW
cell area                   861,649 um2      835,160 um2
wire length                 3.200 m          3.172 m
clock latency, slow         3.96 ns          2.17 ns
clock skew                  0.353 ns         0.234 ns
static drop VDD / VSS       0.49% / 0.42%    0.50% / 0.41%
clock-cell drop, both       9.62 mV          9.36 mV
excepted endpoints          8,058            8,042
exceptions                  23               25
mutants, all / control      96.7% / 90%      96.7% / 90%
coverage, lines / branches  98.0% / 97.3%    97.97% / 97.31%
checks passed               30               31
==========================  ===============  ===============

The extra check is ``rebuilt``, which holds the committed LEF and timing
models to the ones that ``make handoff`` built. Not run in the release: the
density rules. The faulty-memory run is an extra bench, which runs on the RTL
only and does not count towards the release's mutant figures.
