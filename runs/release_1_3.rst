Release 1.3
===========

Release 1.3 builds release 1.2's RTL again with 560 spare cells and 140
ties in the layout, adds the metal-only ECO stage and the shift-mode timing
models, the bench's long-idle run, a transition limit of 1.0 ns on every
net and the scan ports timed by their chain's clock. The function, the
locked bench, its case folders and the outline, pins, taps, macro places and
grid are release 1.2's.

The release run took a clean checkout of commit eb79bf8 into an empty
build folder, in a folder beside the locked limits so that the lock check
compared them, and ran ``make finish`` and ``make signoff
SIGNOFF_FLAGS=--release``. That target builds the views, runs the whole
sign-off with ``--release``, the kit's extra DRC rules on the same GDS beside
it, the project's own checks on the final layout, the three power cases
against their bounds and the clock arrival by gate branch. Every step passed, and the target ended with status 0 after 31 min 13 s.
The final DEF equals the working build's byte for byte, and the views that
the run built equal the committed ones (item ``rebuilt``). The figures were
recorded by a run with ``--record`` on the same layout (682f71d), because
``--release`` refuses ``--record``.

A first release run took 682f71d, the same layout and views before the fix
of design review S8 in the ECO cone search, which the rehearsal below found.
It passed in the same way: ``SIGNOFF PASS rawc: 32 passed; not applicable:
frozen, levels``, the project's checks, the power cases and the kit's extra
rules. The commits after it change the ECO stages' cone search, its unit
test and documents, and no input of the layout.

==============================================  ==============
step                                            time
==============================================  ==============
``make finish`` (synthesis to GDS)              5 min 16 s
views (inside ``make signoff``)                 about 6 min
whole sign-off with ``--release``               14 min 48 s
kit's extra DRC rules, beside the sign-off      24 min 51 s
project's checks, power cases, clock branches   beside the extra rules
all of ``make signoff``                         31 min 13 s
==============================================  ==============

Sign-off
--------

The release run's sign-off::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  crossings    10 of 10 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  macros       11 of 11 items passed, 156 s
    PASS  electrical   28 of 28 items passed, 156 s
    PASS  corners      15 of 15 items passed, 157 s
    PASS  slack        45 of 45 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  constrained  26 of 26 items passed, 252 s
    PASS  clocks       24 of 24 items passed, 253 s
    PASS  exceptions   3 of 3 items passed, 253 s
    PASS  sdc          33 of 33 items passed, 254 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  routing      6 of 6 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  ir           2 of 2 items passed, 542 s
    PASS  rtl          7 of 7 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  lvs          11 of 11 items passed, 725 s
    PASS  drc          3 of 3 items passed, 757 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 125 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels

The mutant check at a release counts the design's own bench alone: 28 of
30 (93.3%) and 17 of 20 in control logic (85%), as in release 1.2. RTL
coverage is 98.02% of lines and 97.10% of branches. The bench's twelve runs
pass on the RTL and on both netlists (``bench`` and ``gatesim``).

The project's checks on the final layout::

    scan_shift: traced 8 chains through 7671 of 7671 scan flops
    scan_shift: 112 spare flops, 112 of them in chains
    scan_shift: PASS
    PASS  VDD: worst clock cell clk_pix_register_root_0 drops 4.28 mV (0.357%), limit 14.4 mV (1.2%)
    PASS  VSS: worst clock cell clkbuf_leaf_10_clk_pix_register_root_0_net drops 5.34 mV (0.445%), limit 14.4 mV (1.2%)
    INFO  both rails: worst clock cell clkbuf_leaf_10_clk_pix_register_root_0_net loses 8.85 mV (0.737%) in all
    reset_xcheck: PASS   (RTL and synthesized netlist, 353 control registers)
    power_cases: PASS  virus: 106.09 mW, target at most 108.0 mW
    power_cases: PASS  workload: 72.53 mW, target at most 78.96 mW
    power_cases: PASS  idle: 7.03 mW, target at most 12.33 mW
    power_cases: PASS  virus: 106.09 mW against sign-off's 106.09 mW (-0.00%, within 1%)
    clock branches: clk_pix: 6326 registers from 2.627 to 2.856 ns at slow, a spread of 0.229 ns
    clock branches: clk_link: 1345 registers from 1.895 to 2.053 ns at slow, a spread of 0.158 ns

The kit's extra DRC rules on the release GDS::

    PASS  drc          3 of 3 items passed, 1491 s    (862 KLayout rules, 0 markers)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Against release 1.2
-------------------

The 1.2 figures are from the release 1.2 run (``runs/release_1_2.rst``),
the 1.3 figures from this release run. Utilization is the standard-cell area
over the core's free area of 1,534,891 um2 (the core less the macros and
their halos), which the floorplan check holds to the plan's 52% on the
placed cells of the frozen netlist: 52.0% at the outline's freeze, 52.1%
without and 53.0% with the spares after this release's placement.

=========================================  ==================  ==================
figure                                     release 1.2         release 1.3
=========================================  ==================  ==================
synthesized cells                          35,981              35,981
placed cells, macros and fill aside        47,161              49,698
of which spares and their ties             0                   700
cell area                                  841,713 um2         878,650 um2
utilization, final, with spares            54.8%               57.2%
utilization, final, without spares         54.8%               56.4%
setup slack, every mode, slow              +0.313 ns           +0.393 ns
hold slack, every mode and corner          +0.099 ns           +0.074 ns
clock skew, worst clock                    0.246 ns            0.229 ns
``clk_pix`` / ``clk_link`` latency, slow   2.57 / 1.98 ns      2.70 / 1.96 ns
worst data transition                      2.41 ns at slow     1.0 ns or less
virus power (``power_mw``)                 104.94 mW           106.09 mW
of which the clock network (sign-off)      14.56 mW            14.25 mW
workload power                             71.56 mW            72.53 mW
idle power                                 6.47 mW             7.03 mW
static drop, worst rail                    0.39% (4.66 mV)     0.45% (5.34 mV)
clock-cell drop, VDD / VSS                 4.06 / 4.48 mV      4.28 / 5.34 mV
timing models against the block, ports     0.25% / 0.44%       0.23% / 0.47%
shift-mode models against the block        none                0.23% / 0.47%
kit's extra DRC rules                      clean, 862 rules    clean, 862 rules
=========================================  ==================  ==================

The model figures are the worst port difference at slow / fast, as a share
of the delays that the arc combines (``make handoff``); the clock insertion
differs by 0.39% / 0.71% of the latest insertion at most.

Where the cells and the power went, at the virus, by kind of cell (the
power script's per-instance report of each release's virus case):

=============================  ================  ================  ===========
kind                           release 1.2       release 1.3       power
=============================  ================  ================  ===========
repair and port buffers        9,334, 67,323     10,546, 79,369    4.05 to
                               um2               um2               5.96 mW
tie cells                      1,437, 10,429     1,693, 12,287     none
                               um2               um2
other logic                    27,327, 253,893   27,546, 266,111   6.42 to
                               um2               um2               6.12 mW
clock cells                    1,508, 29,450     1,658, 27,450     14.58 to
                               um2               um2               14.27 mW
registers                      7,555, 480,618    7,555, 480,783    36.47 to
                               um2               um2               35.75 mW
spares and their ties          none              700, 12,650 um2   0.58 mW
=============================  ================  ================  ===========

The transition limit of 1.0 ns (design review P11) costs most of the growth:
1,212 more repair buffers, 219 more logic cells from resizing and 256 more
tie cells, 26,100 um2 in all, and 1.9 mW more in the repair buffers at the
virus. The spares cost 12,650 um2, and at the virus 0.58 mW, nearly all of
it the clock pins of the 112 spare flops, which stay on their region's leaf
so that a metal-only fix can use them without touching the clock tree
(*Floorplan*, section Spare cells). Their leakage is 0.14 uW at the typical
corner. The spare flops take 0.55 mW of the workload case and 0.25 mW of
idle, since most of them hang behind the slice gates.

What failed on the way
----------------------

* The first routed build with the 1.0 ns limit missed setup by 0.72 ns on
  the ``link_hold`` net as the routed repair had rebuilt it. That build was
  not traced further; the builds after the tie and test-control fixes below
  (af2616b) met setup.
* The electrical check failed on the tie nets, which repair had buffered
  across the die from one tie cell of 8,867 pins, and on the ``test_mode``
  tree, whose constant nets repair had sized down past the limit. Ties of
  eight pins each and kept trees cured both (*Floorplan*, section Data
  transitions).
* The clock skew read 0.337 ns once the spares and the transition repair
  were in, against the plan's 0.25 ns. Balance buffers on the early leaves,
  timed with the sign-off's extraction of the routed design, brought it to
  0.233 ns, but 878 buffers of sg13g2_buf_8 took the virus to 114.5 mW, and
  600 smaller ones (e9a8cf6) still to 108.88 mW, over the goal of 108.0 mW.
  The early leaves were nearly all of the four slices' pipelines, which hang
  on one delay chain per slice, 0.07 to 0.16 ns early. Five more buffers on
  those chains (*Floorplan*, section Clock structure) replace the 600: skew
  0.229 ns, clock network 14.25 mW, virus 106.09 mW.
* In the rehearsal below, the first run of the metal-only stage on this
  database failed its equivalence check (design review S8).

Metal-only ECO rehearsal
------------------------

The stage (*Floorplan*, section Metal-only ECO) was rehearsed on release
1.3's final database, a copy of the release build's ``final`` views and its
synthesized netlist, in a scratch checkout of 682f71d with the trial change
``eco/trial/rtl.patch`` (not committed, as it serves no release). The
trial adds a register ``u_status.refused_late``, which holds
``frame_refused`` for one cycle, and one more condition on slice 0's
overflow flag::

    overflow_flag <= (overflow_flag && !carried) || overflow[s] || (s == 0 && refused_late);

The runs took 4 layout threads and 4 equivalence threads::

    make eco-metal ECO=trial ECO_START=.../start/final ECO_START_SYNTH=.../start/synth/rawc.v
    make eco-metal-equivalence ECO=trial ...
    make eco-metal-fault ECO=trial ...

The first run passed its layout, its chain checks and the base-layer check,
and failed the equivalence check with the patched RTL at slice 0's rate
buffer data input, behind the overflow flag. The cone search had reused the
net ``_09888_`` for the pixel reset because its values matched in all 3,072
random patterns, but ``_09888_`` is the reset or'ed with a rarely true AND
of other registers. The search now reuses a net only when it is proven
equal (design review S8), and the run was repeated with the fixed search,
which refused two such nets. The search as committed in 67d4e67, run again
on the same netlists, writes the same cones byte for byte, and as committed
in 697a5c2 the same cones with each new register's sibling added::

    eco cones: 3 nets reused, each proven equal to a net of the layout; 2 layout nets of equal values refused, on other inputs or unproven
    eco metal: 4 cone cells, 1 changed and 1 new registers
    eco metal: 560 free spares, 0 in use: a21oi 42 buf 56 inv 84 mux2 28 nand2 70 nor2 70 o21ai 42 sdfrbpq 112 xnor2 28 xor2 28
    eco metal: mapping 1: sg13g2_a21oi_1 1 sg13g2_inv_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1
    eco metal: 6 spares taken, 20 nets touched
    eco metal: 20 nets routed again, 0 route violations, 0 antenna violations
    eco metal: 0 route violations in the whole block
    eco metal: cell list unchanged, 116470 cells with their names, masters, locations and orientations, in 24 s
    scan chains: 27 checks passed on the ECO's layout
    PASS  Activ 1/0: XOR empty, in 22 s
    PASS  GatPoly 5/0: XOR empty, in 13 s
    PASS  Cont 6/0: XOR empty, in 19 s
    PASS  pSD 14/0: XOR empty, in 7 s
    PASS  NWell 31/0: XOR empty, in 5 s
    base layers: PASS, 5 of 5 layers equal
    equivalence: the metal-only ECO trial passed in 15 s

The base-layer check compares the 33 pinned front-end layers, of which the
kit's cells draw five. The spares taken, with each spare's distance (x plus
y) from its cell's estimated place:

=============================  ================  ================================  ============  ========
spare                          master            role                              place (um)    distance
=============================  ================  ================================  ============  ========
spare_shared_middle_a21oi_0    sg13g2_a21oi_1    the flag's new ``D``              1135, 818     10.6 um
spare_shared_middle_nand2_4    sg13g2_nand2_1    the flag held                     1176, 815     29.1 um
spare_s1_rate_nor2_4           sg13g2_nor2_1     overflow or late refusal          899, 815      58.3 um
spare_s2_rate_nand2_0          sg13g2_nand2_1    ``refused_late``'s ``D``          1454, 815     125.3 um
spare_shared_middle_sdfrbpq_0  sg13g2_sdfrbpq_1  ``refused_late``                  1143, 822     127.3 um
spare_s2_rate_inv_0            sg13g2_inv_2      ``refused_late``'s ``D``          1425, 815     130.6 um
=============================  ================  ================================  ============  ========

The spare flop stayed on its ``clk_pix`` root leaf
(``clknet_leaf_61_clk_pix_register_root_0_net``) and its place in the scan
chain. The 20 nets routed again:

==============================  =====  ==================================================
nets                            count  why
==============================  =====  ==================================================
new nets of the mapped cells    5      ``eco_trial_net_0``, ``_3``, ``_9``, ``_10``,
                                       ``_11``
the spare flop's ``Q``          1      its scan net, which now also feeds the nor2
reused and boundary nets        6      ``_00992_`` (reset, inverted), ``_28417_``,
                                       ``net5505`` (reset), ``frame_refused``,
                                       slice 0's ``overflow`` and the flag
the flag's old ``D``            1      ``_28421_``, whose driver is left without a load
spare tie nets                  7      the ties of the taken spares' inputs
==============================  =====  ==================================================

Timing in the stage's own extraction did not move: ``clk_pix`` setup
+0.948 ns, ``clk_link`` +0.373 ns and hold +0.079 ns, before and after. The
cell list, with names, masters, places and orientations, equals the start's.

``make eco-metal-fault`` moved the first spare that the ECO took by one site
in a copy of the final DEF and ran the base-layer check on its GDS::

    move_cell: moved spare_shared_middle_a21oi_0 in build/eco_trial/metal/fault/moved.def from x = 1134240 to 1134720 (one site of 0.48 um)
    FAIL  Activ 1/0: 4 shapes differ, in 23 s
    FAIL  GatPoly 5/0: 8 shapes differ, in 15 s
    FAIL  Cont 6/0: 34 shapes differ, in 20 s
    FAIL  pSD 14/0: 1 shapes differ, in 6 s
    PASS  NWell 31/0: XOR empty, in 5 s
    base layers: FAIL, 1 of 5 layers equal
    base-layer fault: caught, the check failed on the moved cell

==============================================  =========
step                                            time
==============================================  =========
all of ``make eco-metal`` (4 threads)           2 min 20 s
equivalence                                     1 min 31 s
the moved-cell fault                            1 min 27 s
==============================================  =========

The trial's layout was not signed off, because it serves no release.

After the release: new registers on their own branch
----------------------------------------------------

Release 1.3's functional ECO stage clocks every new register from a leaf of
the ``clk_pix`` root (design review S7). After the release (697a5c2), it
clocks each on the branch of its sibling, a frozen register on the same
clock net of the patched netlist (*Floorplan*, section Functional ECO). A
trial change in a scratch checkout (not committed) adds a register
``low_late`` behind each slice's rate-buffer read gate, on ``clk_link``,
which holds ``low_half`` for a cycle and keeps ``high_shown_q`` low after
it. Laid into release 1.3's database with ``make eco-layout`` (4 threads)::

    eco cones: 4 registers added, 4 changed
    eco cones: 8 nets reused, each proven equal to a net of the layout; 0 layout nets of equal values refused, on other inputs or unproven
    eco: new leaf eco_gated_leaf_1 (sg13g2_buf_8) on clknet_3_3__f__00641_, beside clkbuf_leaf_13__00641_
    eco: new leaf eco_gated_leaf_2 (sg13g2_buf_8) on clknet_4_3__f__00642_, beside clkbuf_leaf_15__00642_
    eco: new leaf eco_gated_leaf_3 (sg13g2_buf_8) on clknet_4_0__f__00643_, beside clkbuf_leaf_3__00643_
    eco: new leaf eco_gated_leaf_4 (sg13g2_buf_8) on clknet_3_2__f__00644_, beside clkbuf_leaf_10__00644_
    eco: 0 frozen cells moved
    eco: 56 nets routed again, 0 antenna violations
    eco: 0 route violations, 0 antenna violations after repair
    eco: 39 cells added, 0 removed, 0 resized, 0 moved, in 83 s
    equivalence: the metal-only ECO gated passed in 19 s

Each ``low_late`` is clocked on its own slice's read gate
(``reports/eco_clock.txt``). Every leaf of those gates was full, except one
of slice 1 546 um away, so each got a new leaf driver. The equivalence line
is that of ``make eco-metal-equivalence`` pointed at the functional ECO's
netlist, since the functional stage proves equivalence only in its own
sign-off. In the stage's own extraction ``clk_link`` setup went from
+0.373 to +0.388 ns and hold from +0.079 to +0.081 ns. The metal-only stage
refused the same change, since no spare flop stands behind a read gate
(design review S4)::

    eco metal: no free spare flop on g_slice\[0\].u_slice.u_rate_buffer.u_read_gate.u_cell for g_slice[0].u_slice.u_rate_buffer.low_late$_SDFF_PP0_

The first version of the change refused the same trial, since every leaf
of the read gates had eight sinks; the second took slice 1's far leaf; the
one committed adds a leaf driver when the nearest leaf with room is more
than 100 um away.

Open
----

* The ``clk_pix`` latency is 2.70 ns at slow, over the plan's "about
  2.5 ns". The slice chains that hold the skew within 0.25 ns set it.
* Registers behind 47 of the 51 clock gates cannot take a spare flop
  (design review S4).
* Release 1.3 itself carries the functional ECO stage that clocks every new
  register from the ``clk_pix`` root (design review S7); the main line
  after it does not.
* The items open since release 1.2 stay open (README, Closed and open).
