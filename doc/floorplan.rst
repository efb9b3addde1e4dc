Floorplan
=========

The core is a rectangle of 1.6:1 with its long edges north and south. The
twelve row buffers fill a band along the south edge, under the stripes that
they serve, and the four rate buffers stand as a 2 x 2 array at the middle of
the north edge, next to the lanes that they feed. Pixels enter from the
south and lanes leave to the north, so each slice's data flows straight up
through its own stripe. The macros take more than half of the core, so the
logic lives in the gaps and channels of the two macro bands as well as in the
middle band between them.

Figures that rest on the typical corner alone, on the SRAM macros' abstract
Liberty models or on a model of the grid are marked as estimates. Every Liberty file named here is in the PDK under
``libs.ref/sg13g2_sram/lib`` or ``libs.ref/sg13g2_stdcell/lib``.

Outline
-------

The placed standard cells fill 52% of the core area left by the macros and
their 10 um halos. The macro sizes are the SIZE lines of the macros' LEF files,
and their areas equal the ``area`` attribute of their Liberty files.

===============================  ================  =========  =====  ============  ============
macro                            size (um)         area       count  total area    with halos
                                                   (um2)             (um2)         (um2)
===============================  ================  =========  =====  ============  ============
RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34   79,720     12     956,639       1,107,354
RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77   150,650    4      602,601       676,621
total                                                         16     1,559,240     1,783,980
===============================  ================  =========  =====  ============  ============

With the placed cell area *C* from the trial synthesis (scan flops
included), the outline is::

    A_core = 1,783,980 um2 + C / 0.52
    W      = sqrt(1.6 * A_core)
    H      = sqrt(A_core / 1.6)

*W* is then rounded up to the 0.48 um site and *H* to the 3.78 um row. *C* is
not known before the trial synthesis, so you recompute the outline from the
trial netlist. It is fixed at RTL freeze, when it joins the sign-off limits.

=============  ============  ==================
C (um2)        A_core (um2)  W x H (um)
=============  ============  ==================
520,000        2,783,980     2,110.5 x 1,319.1
600,000        2,937,826     2,168.1 x 1,355.0
650,000        3,033,980     2,203.3 x 1,377.0
=============  ============  ==================

Regions
-------

The macro bands have fixed heights. The south band holds three tiers of row
buffers, one column per slice under its stripe. Tier 1 lies at the south edge,
flipped so that its pins face north. Tier 2 is upright with its pins south,
facing tier 1 across an 80 um channel. Tier 3 is flipped, back to back with
tier 2, and its pins face the middle band. The band is 3 x 191.34 + 80 + 20 +
10 = 684.0 um high, the last two terms being the halos between tiers 2 and 3
and above tier 3.

The north band holds the rate buffers. Slices 1 and 2 take the northern pair,
flipped, with their pins facing a 40 um channel at the north edge that holds
the output stages of lanes 1 and 2. Slices 0 and 3 take the southern pair,
upright, back to back with the northern pair, with their pins facing the
middle band. The array is 2 x 685.49 + 40 = 1,411 um wide and the band is
40 + 2 x 219.77 + 20 + 10 = 509.5 um high. No macro is rotated by 90 degrees,
because the signal pins of every macro lie on one long edge, on Metal2.

The middle band is what remains, *H* - 1,193.6 um. It has no macros.

===========  ==========================================================================
region       logic placed there
===========  ==========================================================================
south band   pixel input registers, row-buffer control and capture registers, the BIST
             collars and the predictor lanes, in the gaps between the columns, in the
             80 um channel and along the top of tier 3
middle band  entropy coders and rate control of each slice under its stripe, and the
             configuration, status and BIST controller at the centre
north band   packers, rate-buffer write and read sides and output stages. Lanes 0 and 3
             and the packers of slices 0 and 3 use the corners west and east of the
             array, those of slices 1 and 2 the north channel and the inner corners
===========  ==========================================================================

The free area of a region is its area less the macros and their halos. Every
region gets a cell-area budget of at most 65% of its free area (design review
R1), and the trial placement reports each stripe's density against it before
the outline freezes.

The free areas follow from the band heights::

    south   W x 684.02 - 4 x 436.64 x 624.02     (the 80 um channel leaves 60 um free)
    middle  W x (H - 1,193.56)
    north   W x 509.54 - 2 x 705.49 x 479.54

=========  ==========  =========  =========  =========  =========  =========  =========  =========
C (um2)    middle      free       free       free       budget     budget     budget     budget
           band (um)   south      middle     north      south      middle     north      sum
=========  ==========  =========  =========  =========  =========  =========  =========  =========
520,000    125.5       353,760    264,920    398,780    229,940    172,200    259,210    661,350
600,000    161.5       393,110    350,100    428,100    255,520    227,570    278,260    761,350
650,000    183.5       417,190    404,250    446,030    271,170    262,760    289,920    823,850
=========  ==========  =========  =========  =========  =========  =========  =========  =========

Areas are in um2 and budgets are 65% of the free area. The free areas add up
to 17,470 um2 more than the 52% rule counts, because the halos of tier 1 fall
outside the core.

The budgets add up to 1.27 times *C*, the ratio of 65% to 52%. The middle band
shrinks fastest when *C* falls, to 125 um at 520,000 um2, so the coders' stripe
density is the first figure to check in a trial placement.

At 600,000 um2 each stripe is 542 um wide. The row-buffer columns, 436.64 um
with their halos, leave gaps of 105 um between columns and 53 um at the west
and east edges. The rate-buffer array leaves corners of 379 um west and east.

Pins and clock roots
--------------------

The ``pix_*`` pins are spread along the south edge, each slice's 24 bits under
its stripe. The ``link_*`` pins are spread along the north edge over their
lanes, and the test, scan and reset ports stand on the west edge. The east
edge carries only the supply taps. ``clk_pix`` enters at the centre of the
south edge and ``clk_link`` at the centre of the north edge. Signals route on
Metal1 to Metal5.

Over a macro only Metal5 is free, and it runs east-west. Every north-south
bus therefore passes through a gap between macros, on Metal2 and Metal4.

Port budgets
------------

The budgets are shares of each grade's periods, so they shrink with the
144 MHz grade. The column on the right is what is left inside the block at
the slow corner after the setup uncertainty.

==============================  =======  =====================  =============================  ======================
port                            mode     outside the block      left inside, 120 MHz grade     left inside, 144 MHz
                                                                                               grade
==============================  =======  =====================  =============================  ======================
``pix_*``                       func,    input 45%, 3.75 ns     8.333 - 3.75 - 0.25 =          6.944 - 3.125 - 0.25 =
                                bist     (144 MHz: 3.125 ns)    4.33 ns to the first register  3.57 ns
``link_hold``                   func,    input 65%, 5.2 ns      8.0 - 5.2 - 0.24 = 2.56 ns     6.667 - 4.334 - 0.24 =
                                bist     (144 MHz: 4.334 ns)    to the register at the north   2.09 ns
                                                                edge
``link_data``, ``link_valid``   func,    output 65%, 5.2 ns     8.0 - 5.2 - 0.24 = 2.56 ns     6.667 - 4.334 - 0.24 =
                                bist     (144 MHz: 4.334 ns)    from the output register       2.09 ns
west ports                      shift    16 ns of 40 ns         40 - 16 - 0.25 = 23.75 ns      the same
==============================  =======  =====================  =============================  ======================

The north budget is the tight one. The output registers and the ``link_hold``
register sit at the north pins. ``link_hold`` reaches only those registers
within the cycle, and the rate-buffer read enables depend on registers only,
so no path runs from a north pin to a macro in one cycle. The budgets are
timed from the clock as it reaches the block's registers, because the chip
balances the block's insertion delay against its neighbours. ``clk_link``
still enters at the north edge, so that its branches to the output registers
are short and their skew small.

The minimum input delay is 0, so an input register sees the clock's insertion
delay as a hold requirement. The hold buffers that this needs on ``pix_*`` and
``link_hold`` are counted with the others after the first clock tree.

Clock structure
---------------

Each clock has one tree for its registers and short branches of its own for
the macro clock pins. The branches leave above the point where the register
tree starts, and the registers' side carries a chain of buffers, so the macros
are clocked ahead of the registers by the structure itself. The lead that this
must give is derived in Early macro clock below.

=====================  ===========================================================================
part                   structure
=====================  ===========================================================================
``clk_pix`` root       The pin at the centre of the south edge drives one sg13g2_buf_16 at the
                       pin, which is the root of the register tree, and the roots of the four
                       rate-buffer branches, five loads in all.
``clk_link`` root      The pin at the centre of the north edge drives a chain of six
                       sg13g2_buf_8 at the pin, which feeds the register tree, and the roots
                       of the four rate-buffer branches, five loads in all.
slice clock gates      Each slice gate is placed in the south channel of its column, 40 um
                       from the clock pins of its first two row buffers. The gate drives a chain
                       of six sg13g2_buf_8, which feeds the slice's registers, and the branch
                       to the third row buffer.
unit clock gates       The 47 gates of the idle units (*Architecture*, section Clock gating)
                       stay where placement puts them, beside their registers. The tree builder
                       gives each a tree of its own below it, and balances it against the
                       register tree of its clock.
row-buffer branches    The first two tiers of a column hang on one sg13g2_buf_16 after the first
                       buffer of the slice's chain. The third tier, whose pins face the middle
                       band, hangs on an sg13g2_buf_16 at the gate output, because its wire runs
                       round the macros through a gap.
rate-buffer branches   Each port (``A_CLK`` and ``A_BIST_CLK`` on ``clk_pix``, ``B_CLK`` and
                       ``B_BIST_CLK`` on ``clk_link``) gets an sg13g2_buf_16 at the clock pin
                       and an sg13g2_buf_8 beside the macro's pin edge. A port's functional
                       and BIST clock pins always share one branch, as do the two pins of a
                       row buffer.
register trees         The tree builder builds the trunk and the leaves below each chain and
                       below the ``clk_pix`` root. Leaf clusters hold at most eight sinks,
                       Liberty's fanout limit. Skew is bounded at 0.15 ns, and the trees
                       balance the gated branches against the ungated ones. The long wires
                       of the trees are then buffered.
balance buffers        After routing, the trees are timed with sign-off's extraction at the
                       slow corner. First, a tree buffer or inverter whose edge at slow
                       exceeds 0.25 ns at a pin of its net, or 0.18 ns at a register's clock
                       pin (sign-off's 150 ps at typical), takes the next stronger cell, and
                       the loads that a net of the strongest cell still reaches with such an
                       edge move to a copy of its driver, fed from the same net and placed
                       halfway to them. The target is then that every register lies within
                       0.21 ns of its clock's latest. A slice's delay chain, under which hang
                       all of its registers and its row buffers' capture gates, first gets
                       sg13g2_buf_8 stages between its last two buffers: as many as cover
                       its earliest register's shortfall, while its latest register stays
                       0.02 ns before its clock's latest (each stage 0.10 ns, read off the
                       chain). The stage then walks each tree from the clock pin down: a net
                       whose registers below can all take it gets buffers for its earliest
                       register's shortfall, and what is still short goes to the nets below.
                       A net high in the tree gets sg13g2_buf_8 stages (sg13g2_buf_16 after
                       a 16-drive cell) beside its driver, 0.10 ns each; a net of registers
                       alone gets one sg13g2_buf_2 (sg13g2_buf_4 where its registers span
                       more than 40 um) at their centre for each 0.12 ns. No register is
                       raised past the clock's latest, nor by more than its launched paths'
                       worst setup slack at the 144 MHz pair less 0.05 ns, and nets with a
                       macro clock pin keep their timing. The tree builder balances the
                       gated branches coarsely and reads the routed trees from its own
                       estimates; balancing leaf by leaf took 768 buffers on one trial
                       routed design, and 12 to 19 nets took 14 to 33 buffers by subtrees.
                       The spare flops set no latest, because they carry no function, and
                       neither do registers more than 0.10 ns after their clock's 99.5th
                       percentile, which sign-off times as they are. The leaves of the north
                       edge's port registers (those that take ``link_hold`` or drive the
                       lanes) are brought to within 0.10 ns of the latest, so that they stay
                       at the mean arrival of ``clk_link``'s registers, on which the edge's
                       budgets hang, and the stage reads the constraints again after the
                       buffers, before its timing repairs.
layers                 Clock nets route on Metal3 to Metal5 with the default rule.
=====================  ===========================================================================

The chains and branches are built before the register trees, with the macro
clock pins taken off, and are kept from change. The macro pins are joined to
their branches once the trees stand, within the clock-tree stage, so no other
stage sees them unclocked. Each scan chain stays within one clock (chains 0
to 5 on ``clk_pix``, 6 and 7 on ``clk_link``), so no shift path crosses the
roots. The tree builder therefore balances the
registers with the branch buffers' inputs already in place, and the macros add
nothing to the register side.

==========================  ===============  ===============  ======================================
figure                      slow             fast             basis
==========================  ===============  ===============  ======================================
``clk_pix`` register        about 2.5 ns     about 1.05 ns    root, gate, chain and the register
latency                                                       tree, set by the slice chains (below)
``clk_link`` register       about 2.1 ns     about 0.9 ns     chain and the register tree
latency
levels from pin to          24 or fewer      \-               buffers, inverters, gates and the root
register                                                      counted
skew within a clock         0.25 ns or less  0.25 ns or less  the tree's bound and routing
lead, row buffers           0.91 ns or more  0.47 ns or more  Early macro clock, table below
lead, rate buffers          1.07 ns or more  0.50 ns or more  Early macro clock, table below
(``clk_pix``)
lead, rate buffers          1.02 ns or more  0.48 ns or more  Early macro clock, table below
(``clk_link``)
==========================  ===============  ===============  ======================================

The lead of a macro is the mean latency of its clock's registers less the
latency at the macro's clock pin. The hold check itself sees the latency of
the register that launches into the pin, which lies within the clock's skew
of the mean, so a launching register *d* below the mean takes 0.95 *d* off the
pin's hold slack. The needs in the table carry 0.1 ns of margin for that and
for the models, and the clock-tree stage reports the hold slack of every
macro input pin at both corners, which is the check. Where a pin still falls
under 0.1 ns, the stage's hold repair buffers it. The plan's floor of 0.35 ns
at fast lies below every need derived here. The chains set the lead: each
sg13g2_buf_8 adds about 0.1 ns at slow and 0.045 ns at fast. The rate buffers
get more lead than they need, because a branch from the pin is the shortest
way. Their inputs keep over 5 ns of setup, and their read paths gain.

The slice chains also set the latency of all of ``clk_pix``. The branch from
the pin through a slice gate, its chain and the slice's register tree (1,121
registers) is the longest of the clock, and the tree builder pads every other
branch, those of the unit gates and of the root's own registers, to end level
with it. Each chain buffer therefore adds about 0.1 ns to the latency of
every register at slow. With eight of them (releases 1.2 to 1.3.2) the mean
latency was 2.70 ns at slow, against the plan's 2.0 ns, because the routed
clock nets come out about 1.5 times longer than the tree builder's estimate
(their route runs round the macros), and the routed stage then pads the
slices again to meet the skew. Release 1.4 builds six, which takes the mean
to about 2.45 ns at slow on ``clk_pix``. The row buffers then get less lead
than the need derived below at the fast corner (0.39 to 0.52 ns against
0.47 ns, under it on 9 of the 12), which spends up to 0.08 ns of the need's
0.1 ns margin. The lead is a means, and the hold check at every macro pin
is what counts: on the routed layout of release 1.4 the least hold slack
into a row buffer is 0.221 ns at fast, and the clock-tree stage's hold
repair takes any pin under 0.1 ns. A seventh buffer would add about
0.045 ns of lead at fast and 0.1 ns of latency at slow. The ``clk_link`` registers sit at 2.07 ns at slow, above the plan's
1.5 ns for the same reason of routed length.

Port budgets are timed from the clock at the registers (section Port
budgets), so the chains add nothing to the budget of a port. The insertion
delay that the chip must balance is given by the timing models
(*Integration*, section Clocks).

Early macro clock
-----------------

The macros need long input hold, and a register placed beside a macro gives
almost none, so the macro clock pins are fed ahead of the register tree by a
lead *L* (design review R4). The lead follows from the hold check at a macro
input, with the 5% derates (0.95 early, 1.05 late), the hold uncertainty of
0.05 ns and a margin of 0.1 ns::

    0.95 (D_reg + t_cq) >= 1.05 D_mac + t_hold + 0.05 + 0.1,   D_mac = D_reg - L

    L >= (t_hold + 0.15 - 0.95 t_cq + 0.10 D_reg) / 1.05

*D_reg* is the delay of the register branch below the point where the macro
branch leaves it, so its derate is not removed by path pessimism removal. For
the row buffers the branch leaves at the gate output, about 1.3 ns above the
registers at slow and 0.6 ns at fast. For the rate buffers it leaves at the
clock pin, so *D_reg* is the whole register latency, 2.0 ns and 0.9 ns on
``clk_pix`` and 1.5 ns and 0.7 ns on ``clk_link`` (figures from the clock-tree
run, rounded up). The clock slew at the macros is taken as 0.15 ns at slow and
0.10 ns at fast, and the data slew from a register next to the macro as
0.06 ns and 0.03 ns (estimates, for the clock-tree run to confirm). The slews are
20 to 80% figures as the cell library gives them. The macros' Liberty files
measure slew from 30 to 70% with a derate of 0.5, and the timer converts, so
the hold figures below, read at the converted slews, are up to 0.025 ns
lower than the timer's (0.958 ns at slow and 0.416 ns at fast for
``A_ADDR``). The clock-tree run's per-pin hold report is the figure that
counts.

=============================  =============  =============  ===============================================
quantity                       slow           fast           source
=============================  =============  =============  ===============================================
hold, ``A_ADDR`` (both         0.933 ns       0.397 ns       ``hold_rising``, ``rise_constraint``
macros)
hold, ``A_DIN`` (1P)           0.904 ns       0.356 ns       ``hold_rising``, ``rise_constraint``
hold, ``A_DIN``/``B_DIN``      1.032 ns       0.395 ns       ``hold_rising``, ``rise_constraint``
(2P)
hold, ``WEN``, ``REN``,        0.46 to        0.22 to        ``hold_rising``, both constraints
``MEN``                        0.50 ns        0.25 ns
read data, 1P ``A_DOUT``       6.27 to        2.30 to        ``cell_rise``, ``cell_fall``, whole table
                               6.69 ns        2.46 ns
read data, 2P ``B_DOUT``       6.45 to        2.35 to        ``cell_rise``, ``cell_fall``, whole table
                               6.86 ns        2.51 ns
t_cq, sg13g2_sdfrbpq_1         0.272 ns       0.118 ns       ``CLK`` to ``Q``, ``cell_rise``, table minimum
(minimum)
=============================  =============  =============  ===============================================

The macro figures come from ``RM_IHPSG13_1P_512x32_c2_bm_bist_*.lib`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist_*.lib`` at ``slow_1p08V_125C`` and
``fast_1p32V_m55C``, interpolated at the slews above. The flop figure comes
from ``sg13g2_stdcell_slow_1p08V_125C.lib`` and
``sg13g2_stdcell_fast_1p32V_m40C.lib``. Note that the kit's fast SRAM models
are at -55 C while the cells are at -40 C. These macro models are abstract, so
every figure derived from them is an estimate until the macros' timing is
confirmed.

The lead needed follows from the formula with the hold of the address pins.
The lead built is the range of the macros' mean leads in the routed stage's
report of release 1.4's layout (commit 2d7b55b), where a rate buffer's two
ports are reported together.

=========================  ======  ========  ========  ============  ================
macro                      corner  t_hold    D_reg     lead needed   lead built
=========================  ======  ========  ========  ============  ================
row buffers                slow    0.933 ns  1.3 ns    0.91 ns       0.92 to 1.22 ns
rate buffers, clk_pix      slow    0.933 ns  2.0 ns    0.98 ns       1.64 to 1.68 ns
rate buffers, clk_link     slow    0.933 ns  1.5 ns    0.93 ns       (both ports)
row buffers                fast    0.397 ns  0.6 ns    0.47 ns       0.39 to 0.52 ns
rate buffers, clk_pix      fast    0.397 ns  0.9 ns    0.50 ns       0.68 to 0.70 ns
rate buffers, clk_link     fast    0.397 ns  0.7 ns    0.48 ns       (both ports)
=========================  ======  ========  ========  ============  ================

The data pins of the two-port macros need 1.032 ns at slow, which raises the
slow figures for the rate buffers to 1.07 and 1.02 ns. A lead built from
clock buffers shrinks at the fast corner by the ratio of their delays, about
0.45 for sg13g2_buf_8 at the loads of the chains. The row buffers are the
tight case at the fast corner, so the clock-tree run reports the lead and
the hold slack into every macro pin at both corners. The enables need about
half the hold of the address and data pins and keep a large margin.

The lead costs the macro inputs little. Their setup slack stays at about
8.333 - 0.25 - (0.95 L + 0.10 D_reg) - 1.05 x 0.39 - 0.36 = 6.3 ns, with the
flop's clock-to-output at 10 fF and the macros' enable setup. The lead costs
the read paths nothing. They launch from the early macro clock and capture on
the register tree, so they gain 1.05 L - 0.10 D_reg, here at the least lead
built on each kind.

==========================  ============  =================  ==============  ================  ==========
read path (slow)            t_access      T - u - 1.05 t     less 0.34 ns    gain from the     left
                                                             flop setup      lead
==========================  ============  =================  ==============  ================  ==========
row buffer to capture       6.454 ns      8.333 - 0.25 -     0.97 ns         0.94 ns           1.91 ns
register                                  6.777 = 1.31 ns                    (L = 1.02,
                                                                             D_reg = 1.3)
rate buffer to capture      6.627 ns      8.0 - 0.24 -       0.46 ns         1.14 ns           1.60 ns
register                                  6.959 = 0.80 ns                    (L = 1.23,
                                                                             D_reg = 1.5)
==========================  ============  =================  ==============  ================  ==========

The access times are at 0.15 ns clock slew and 10 fF, from the same Liberty
files. At the worst table entries (6.69 and 6.86 ns) the middle column drops to
1.06 and 0.55 ns. The flop setup is the ``D`` pin's ``setup_rising`` of
sg13g2_sdfrbpq_1 at the slow corner.

Speed grade timing
------------------

The 144 MHz grade takes 1.389 ns from every ``clk_pix`` cycle and 1.333 ns
from every ``clk_link`` cycle. The uncertainties, the 5% derates, scan and
the clock gates all stay as they are. Release 1.4's routed layout (commit
2d7b55b), timed with sign-off's extraction at the slow corner in func, shows
where each path class lands at the new pair.

===================================================  =============  =============  ===================================================
path class (endpoints)                               120 MHz        144 MHz,       what sets it
                                                     grade          same layout
===================================================  =============  =============  ===================================================
``link_hold`` to the lane output registers           +0.41 ns       -0.06 ns       input delay taken at one slice's read clock, 0.22
(``link_data``)                                                                    ns after another slice's ``link_data`` clock, and
                                                                                   a buffer tree to the four lanes
reconstruct loop (``u_predict`` ``rounded``,         +0.56 ns       -0.83 ns       seven buffers, about 1.6 ns, on one net of high
``recon``, ``ahead_gradient_wrap``)                                                fan-out, as synthesis at 8.333 ns left it
slice clock gate enables                             +0.92 ns       -0.47 ns       busy flag and reset terms into the gate's latch
BIST compare in the collars (``row_fail``)           +0.96 ns       -0.43 ns       the compare of 96 read bits
rate buffer read to its capture registers            +1.04 ns       -0.30 ns       6.45 to 6.86 ns of access at slow
(``b_capture``, ``read_data_q``)
rate buffer write data (``write_data_q``)            +1.13 ns       -0.26 ns       packer word select
entropy coder (``group_prefix``)                     +1.17 ns       -0.22 ns       residual sizes of a group into its prefix
BIST controller state                                +1.25 ns       -0.14 ns       March element decode
row buffer read to its capture registers             +1.27 ns       -0.12 ns       6.27 to 6.69 ns of access at slow
(``row_capture``)
lane output registers to the ``link_*`` outputs         +1.13 ns       +0.67 ns       port buffers at the north pins
``pix_*`` to the first registers                     +1.85 ns       +1.08 ns       port buffers at the south pins
===================================================  =============  =============  ===================================================

113 endpoints miss at 144 MHz on that layout, by 17.3 ns in all, and hold
is unchanged (+0.100 ns at fast). Every class but the ports lies in logic
that synthesis mapped for 8.333 ns. Synthesis at the grade's period was
tried first, because it changes no RTL and no port behaviour, and with the
rest of the flow unchanged it closed every class. Release 1.7's layout has
these classes at the bottom at 144 MHz, each the worst endpoint of the class
in sign-off's timing at slow in func:

===============================================  ==============  ===========================================
path class                                       144 MHz,        what is left of the cause
                                                 grade's layout
===============================================  ==============  ===========================================
reconstruct loop (``rounded``)                   +0.039 ns       seven buffers on one net of high fan-out,
                                                                 mapped for 6.944 ns
``link_hold`` to the lane output registers       +0.067 ns       the derate on the whole ``clk_link`` path
                                                                 and 1.4 ns of buffer tree and enable logic
rate-buffer read-side clock gate enables         +0.095 ns       the link reset's synchronizer across the
                                                                 die into the gate's latch, at the gate's
                                                                 early clock pin
rate buffer read to its capture registers        +0.142 ns       access at slow less the lead
row buffer read to its capture registers         +0.353 ns       access at slow less the lead
``low_half`` of the lane output stage            +0.379 ns       the same ``link_hold`` tree
BIST controller state                            +0.607 ns       March element decode
``pix_*`` to the first registers                 +0.628 ns       port buffers at the south pins
lane output registers to the ``link_*`` outputs  +0.641 ns       port buffers at the north pins
slice clock gate enables                         +0.857 ns       busy flag and reset terms into the gate's
                                                                 latch
===============================================  ==============  ===========================================

Release 1.5's layout had the north edge thinnest, at +0.041 ns, and the
loop at +0.050 ns, and release 1.6's the slice clock gate enables at
+0.058 ns. In release 1.7's the ECO raises no register by more than its
paths' setup slack less 0.05 ns, and keeps the lane output registers at the
mean arrival of ``clk_link``'s registers (section Clock structure).

In release 1.5's layout, of the 0.255 ns between the clock at the budget's
reference register and at the capture register, 0.206 ns is the 5% derate on
the whole 2.1 ns clock path, late at the reference and early at the capture,
which sign-off does not credit back at a port because the two paths share no
clock pin. Only 0.049 ns is skew. Bringing the lane output registers to the
clock's mean would therefore win 0.05 ns at most, and a trial of it in the
routed repair stage found no register more than 0.05 ns before the mean. A
larger gain would need a shorter ``clk_link`` latency, which the macros'
lead rules out, or ``link_hold`` registered before it holds the lanes, which
changes what the ports do. Neither is taken. The grade's record, *The 144
MHz grade*, gives each class before and after and the trials.

The macros' read paths keep the lead of the early macro clock. With the
access figures of Early macro clock and the least lead built on the grade's
layout at slow (0.95 ns on the row buffers and 1.21 ns on the rate buffers,
in the routed stage's report), the read paths at the 144 MHz grade are left
with:

==========================  ============  ==================  ==============  ================  ==========
read path (slow)            t_access      T - u - 1.05 t      less 0.34 ns    gain from the     left
                                                              flop setup      lead
==========================  ============  ==================  ==============  ================  ==========
row buffer to capture       6.454 ns      6.944 - 0.25 -      -0.42 ns        0.86 ns           0.44 ns
register                                  6.777 = -0.08 ns                    (L = 0.95,
                                                                              D_reg = 1.3)
rate buffer to capture      6.627 ns      6.667 - 0.24 -      -0.87 ns        1.12 ns           0.25 ns
register                                  6.958 = -0.53 ns                    (L = 1.21,
                                                                              D_reg = 1.5)
==========================  ============  ==================  ==============  ================  ==========

These figures leave out the wire and logic between a macro's outputs and its
capture registers, so they bound the read paths from above. Sign-off
measures +0.380 and +0.396 ns on the grade's layout. Release 1.4's layout,
built for 8.0 ns, let that part grow until its rate-buffer reads missed by
0.30 ns at 144 MHz. The macro inputs keep about 6.944 - 0.25 - (0.95 L +
0.10 D_reg) - 1.05 x 0.39 - 0.36 = 4.9 ns of setup slack, and memory BIST
runs on the functional clocks, so its paths are those above with the BIST
multiplexers of the macros in front.

The kit's datasheets give both macros a one-cycle access, with a clock to
data out at 1.08 V and 125 C of 6.45 ns on the single-port macro and 6.62 ns
on the two-port macro, and a minimum clock pulse width of 0.4 ns. They give
no minimum cycle time, and the Liberty files carry none, so sign-off cannot
check one. The 144 MHz grade's periods are longer than those access times,
``clk_link`` by 0.05 ns, so that the two-port macro's read port can cycle at
6.667 ns at slow rests on the datasheet's one-cycle access alone.

The 92 synchronizer first stages keep a bound of the shorter functional
period, now 6.667 ns, in every mode. The bits of one Gray pointer then
arrive at their first stages within one period of either clock, so two bits
that change in successive source cycles cannot be sampled in the wrong order,
and the synchronized value is always one that the pointer held. The sent
pointer moves at most once in two ``clk_link`` cycles, but with its bits
skewed up to the bound its synchronized copy can skip a step, which the fill
level and the notes in flight allow for. The paths into the first stages are
1.1 ns at most, so the bound leaves over 5 ns. The two reset ports keep the
same bound into their synchronizers.

Hold does not depend on the period. The hold buffers come from the clock
skew and from the registers at the ports, and tighter setup leaves less room
to place them. Release 1.4's clock-tree repair added 794 hold cells, and the
estimate for a layout closed at the 144 MHz grade was 700 to 900. The
grade's layout took 766.

Data transitions
----------------

The cells' Liberty allows a transition of 2.507 ns at any pin, the last point
of its delay tables, and release 1.2 reached 2.41 ns at the slow corner
(design review P11). Every mode's constraints hold every net to 1.0 ns
instead, for three reasons:

* The period. A slow edge is time that the path cannot use. In the
  ``sg13g2_inv_1`` table at 108 fF, an input transition of 2.507 ns gives
  1.58 ns of delay against 0.68 ns at 0.33 ns, so each such stage costs up to
  0.9 ns, over a tenth of the 8.0 ns ``clk_link`` period.
* The range of the tables. The delay tables run through 0.64, 1.263 and
  2.507 ns of input transition, and the flops' setup and hold tables through
  0.516, 1.263 and 2.507 ns. Above 1.263 ns a delay is interpolated across
  one step of 1.24 ns, over which the tables bend by 5.7% for the median
  cell and by 7.2% at most (the middle point against the chord of the outer
  two, every cell's delay table at the slow corner).
* The models' accuracy. The timing models are held to 1% of the block's own
  timing, which is 80 ps of an 8 ns path. One cell interpolated across the
  last step with a delay of 1.5 ns can be off by more than that.

The limit is therefore the table point of 1.263 ns, less 20% for the
difference between the flow's estimates of a long wire and the sign-off's
extraction at maximum RC: 1.0 ns, which is 12% of the ``clk_link`` period.
Sign-off's electrical check holds it (``max_slew_ns`` of the sign-off
configuration), and every repair of the flow works to it with its own
margin. The clock nets stay far below it, since sign-off holds the clock
pins to 150 ps at the typical corner.

Two kinds of net needed more than repair to meet the limit. Synthesis drives
every tied pin, most of them the reset pins of flops without a reset, from
one tie cell per value, and repair had buffered the 8,867 pins of the high
value into chains of small buffers across the die, with transitions up to
1.7 ns in sign-off. Each tie now drives a run of at most eight pins along a
strip 40 um high, whose pins lie within 80 um from west to east, and the tie
nets are kept from repair. The test enables of the clock gates lie far
apart, so a group of the ``test_mode`` and ``scan_en`` trees whose loads span
more than 300 um gets an sg13g2_buf_16. A group of the lowest level whose
loads lie within 100 um gets an sg13g2_buf_1.

Power grid
----------

Supply enters at six taps per rail, three on each of the west and east edges
at 1/6, 1/2 and 5/6 of the core height (226, 678 and 1,129 um at
*H* = 1,355 um). The taps are TopMetal1 pins where the chip's TopMetal2 trunks
pass, and the block never draws TopMetal2. On each edge a 20 um TopMetal1
collector per rail joins the three taps. Current reaches the middle of the
core east-west on Metal5 straps, which take 22 to 24% of Metal5 per rail
across the full width. TopMetal1 straps run north-south over the whole core and
tie the Metal5 straps together. The Metal5 straps also cross the macros and
connect their Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).

The sheet resistances are 0.103 ohm per square for Metal5 and 0.021 for
TopMetal1, from ``sg13g2_tech.lef``. The drop at mid-die is estimated with
each rail as a sheet fed from both edges, with an east-west resistance of
(0.103 / f) x W / H end to end, where *f* is the rail's share of Metal5::

    uniform load I_u:                        V = I_u R / 8
    load I_c over the central 65% of W:      V = I_c R / 4 x (1 - 0.65 / 2)

The virus load below is taken at 1.2 V. The row buffers and the logic spread
over the core, and the rate buffers' 38.3 mW sit in the central array.

==============  ========  ===============  =====================  =====================
Metal5 share    R (ohm)   125 mW uniform   82.6 mW spread and     87.6 mW spread and
per rail                                   38.3 mW central        38.3 mW central
==============  ========  ===============  =====================  =====================
16%             1.030     13.4 mV          14.4 mV                15.0 mV
22%             0.749     9.8 mV           10.5 mV                10.9 mV
23%             0.717     9.3 mV           10.0 mV                10.4 mV
24%             0.687     8.9 mV           9.6 mV                 10.0 mV
==============  ========  ===============  =====================  =====================

The collector adds about 1.0 mV between taps. Each tap carries a sixth of the
rail's 105 mA, and half of that flows 226 um each way along 20 um of
TopMetal1. With 22 to 24% of Metal5 per rail the estimate at mid-die is 11 to
12 mV, which leaves 2.5 to 3.4 mV below the clock-cell limit for the vias,
the cell rails and local peaks. With 16% the clock-cell limit is reached by the
grid alone (design review R5). Most of the drop builds up near the taps, and
the middle fifth of the width adds only about 4% of it, so local straps at
mid-die would recover under 1 mV. The IR map of the virus run decides what
more is needed where. All figures in this section are estimates.

Two rails at 22 to 24% each leave about 54% of Metal5 for signals. Over a
row-buffer tier that is about 245 of 455 tracks at the 0.42 um pitch, and over
the rate-buffer array about 590 of 1,094. The shared buses that cross the
macros (configuration, BIST commands and status) use these tracks, and the
trial global route confirms that they fit.

Power virus
-----------

The power virus is the bench run ``test=virus``. It codes uncorrelated noise
at 8 bpp on every slice with the rate buffers held near full, so that the row
buffers and the rate-buffer ports run at their highest access rates. Its power
at the typical corner is estimated below.

============================  =================================================  ===========
load                          basis                                              power
============================  =================================================  ===========
row buffers                   4 x (36.01 + 42.32 pJ) x 120 MHz, one read and     37.6 mW
                              one write per slice and cycle
rate buffers                  4 x (42.32 pJ x 120 MHz + 36.01 pJ x 125 MHz),     38.3 mW
                              both ports every cycle
clock                         about 5,000 flops, their clock pins 15.6 mW,       about 25 mW
                              the tree and its wires about 10 mW
other logic                   estimate until the virus run on the netlist        20 to 25 mW
macro leakage                 0.20 and 0.32 uW per macro                         negligible
total                         121 to 126 mW, taken as 125 mW                     about 125 mW
============================  =================================================  ===========

The macro energies are the ``rise_power`` of the clock pin's
``internal_power`` in ``RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib``,
42.3165 pJ for a write (``A_MEN & A_WEN & !A_REN``) and 36.0099 pJ for a read
(``A_MEN & !A_WEN & A_REN``). The two-port typical file gives the same figures
on ``A_CLK`` and ``B_CLK``. The flops' clock energy is the ``CLK`` pin's
``internal_power`` of sg13g2_sdfrbpq_1 in
``sg13g2_stdcell_typ_1p20V_25C.lib`` (0.0108 pJ rising and 0.0110 pJ falling)
plus its pin capacitance of 2.94 fF at 1.2 V. All of these rest on the typical
corner alone, so the total is an estimate.

At 8 bpp the design writes a rate buffer in every other ``clk_pix`` cycle and
reads it in every other ``clk_link`` cycle, so the virus run makes only half
the rate-buffer accesses that the virus definition asks for. The IR analysis
adds the other half to each rate buffer as macro power::

    write  42.3165 pJ x 60.0 MHz = 2.539 mW
    read   36.0099 pJ x 62.5 MHz = 2.251 mW
    total                          4.79 mW per rate-buffer instance (19.2 mW for four)

The sign-off configuration therefore adds 4.79 mW to every instance of
RM_IHPSG13_2P_512x32_c2_bm_bist (estimate, typical corner). At the 144 MHz
grade the same accesses come 1.2 times as often, and its configuration adds
5.75 mW. The virus run's
own write rate is a little below one in two because of row blanking (512 of
528 cycles at the least blanking). That shortfall, 0.08 mW per instance, is
not added.

Power targets
-------------

Release 1.2 takes the block's power down with its function, timing margins
and sign-off unchanged. Three cases are measured, each by the same method for
release 1.1 and for release 1.2: activity from a simulation of the final
netlist, and a power report with extracted parasitics at the typical corner.

========  ===================================================================  ==================================
case      activity                                                             target
========  ===================================================================  ==================================
virus     the bench run ``test=virus``, with the rate-buffer accesses above    ``power_mw`` of sign-off at most
                                                                               108.0 mW
workload  the bench run ``test=workload``, the natural image at 6 bpp with     at least 5% below release 1.1's,
          row blanking                                                         by the project's power script
idle      both clocks running at their periods, resets released, no frame      at most half of release 1.1's,
          on the pixel bus and ``link_hold`` low, after the last frame's        by the project's power script
          words have left and every slice gate has closed, over at least
          10 us
========  ===================================================================  ==================================

The virus target stands as a goal in the sign-off configuration. The other
two stand in the power script's own check, as bounds derived from release
1.1's figures by the rules above.

The 144 MHz grade has its own targets, set from these by 144 / 120, which
keeps the energy per pixel: 129.6 mW at the virus (sign-off ``power_mw``),
94.75 mW in the workload and 14.80 mW at idle (power script). Each case runs
at the grade's own periods, and its static drop limit (1.6%) and clock-cell
limit (14.4 mV) apply at the grade's virus power. The rate-buffer accesses that the sign-off
configuration adds at the virus stay, since the virus definition asks for
them, and they are added to the virus case alone.

IR limits
---------

The drop scales with the current, so a limit at 1.25 times the virus power is
divided by 1.25 at the virus power itself. The supply is 1.2 V.

===========================  ===================  ===================  ==========================
cells                        limit at 1.25 times  limit at the virus   applies to
                             the virus power      power
===========================  ===================  ===================  ==========================
every instance               2% (24 mV)           1.6% (19.2 mV)       each rail, VDD and VSS
clock buffers and clock      1.5% (18 mV)         1.2% (14.4 mV)       each rail, and the sum of
gates                                                                  the two rails is reported
===========================  ===================  ===================  ==========================

The sign-off limits hold the first as ``ir_drop_pct`` = 1.6. The project's
clock-cell script reads the per-instance IR map of the virus run and checks
the second. These are the block's own limits. The chip's TopMetal2 trunks add
their drop on top, as *Integration* notes.

Spare cells
-----------

A fault found after tapeout is fixed in the metal layers alone, with cells
that are already placed. The block therefore carries spare cells in groups
spread over the core. Every spare input but a flop's clock and scan pins is
on a tie cell, so no spare switches. To use a spare, an ECO cuts the wire
from the tie and joins the spare's pins to the logic that it serves.

Each kind is placed by its reach by drive. This is the longest wire over
which the kind drives one load within the metal-only ECO stage's margin of
0.9 ns, at an input transition of 0.5 ns and the slow corner's wire
(section Choice of spares, whose function the flow and the floorplan check
both call). Every standard cell has a spare of each kind within that kind's
reach, counted as x plus y from the centre of the cell to the centre of the
spare. Three sets of groups give it:

* 14 main groups along the data flow, which hold most of the spares and
  all the mux2 cells;
* XOR-rich status groups by the status unit (``u_status``), which builds
  the headers and their CRC and so takes most XOR cells of a header change
  (design review S10), two on its halves and more where these leave a cell
  of its logic short;
* small reach groups of the short-reach kinds, which the flow adds wherever
  the groups above leave a cell beyond the o21ai reach.

The main set is sized for a fix of a few tens of gates and up to 16
registers in any one slice, in the shared units or on the link side. Each
slice has two main groups, one by its pipeline and one by its rate control,
which hold 64 gates and 16 flops between them. The shared units have two
main groups and the link side has four, one per lane, so each of them holds
at least as much. Each status group adds four flops on the header branch and four on the
settings branch, and the reach groups put two of each short-reach kind beside
every cell and every signal pin. The metal-only ECO stage maps logic onto the inverters and
buffers like any other kind, and also takes buf_4 cells and inv_2 pairs as
drivers of the change's long nets (section Choice of spares).

=======  ================  ========  =====  ======  =====  ======  ==========================================
kind     cell              reach     main   status  reach  in all  use
                           (um)      group  group   group
=======  ================  ========  =====  ======  =====  ======  ==========================================
inv      sg13g2_inv_2      1,220     6      4       \-     96      polarity, or a wire driver added by hand
buf      sg13g2_buf_4      1,605     4      4       2      146     a wire driver
nand2    sg13g2_nand2_1    461       5      6       2      166     gating a term, with the inverters any AND
                                                                   or OR
nor2     sg13g2_nor2_1     325       5      6       2      166     gating a term
a21oi    sg13g2_a21oi_1    318       3      3       2      129     a condition merged into an existing term
o21ai    sg13g2_o21ai_1    266       3      3       2      129     a condition merged into an existing term
mux2     sg13g2_mux2_1     695       2      \-      \-     28      a select or a bypass
xor2     sg13g2_xor2_1     321       2      6       2      124     a compare, a parity or CRC bit
xnor2    sg13g2_xnor2_1    318       2      6       2      124     a compare, a parity or CRC bit
sdfrbpq  sg13g2_sdfrbpq_1  696       8      8       \-     136     a register, scanned like the design's own
tie_lo   sg13g2_tielo      \-        9      11      4      315     every input but the flops' reset
tie_hi   sg13g2_tiehi      \-        1      1       \-     17      the flops' ``RESET_B``
total                                50     58      18     1,576
=======  ================  ========  =====  ======  =====  ======  ==========================================

The counts in all are those of release 1.4's placement (commit 2d7b55b),
which took three status groups and 39 reach groups. The 1,244 spares and 332
ties are 4.4% of the 35,988 synthesized cells, and their 22,719 um2 are 2.8%
of the placed cell area without them (807,249 um2). The spare set of release 1.3 had 560 spares and 140 ties in
the 14 main groups, placed on a reach of 500 um for every kind.

Groups
~~~~~~

The flow finds the macros by query after global placement and places each
main group from their edges. The points below are where it centres each
group, from the die's origin.

=============  ================================================  ===================  ==============
group          place                                             centre (um)          flops' clock
=============  ================================================  ===================  ==============
s0_pipe        gap west of the slice 0 column, at mid-height     45, 360              slice 0 gate
               of the south band
s1_pipe        gap between the slice 0 and slice 1 columns       587, 360             slice 1 gate
s2_pipe        gap between the slice 2 and slice 3 columns       1,739, 360           slice 2 gate
s3_pipe        gap east of the slice 3 column                    2,280, 360           slice 3 gate
shared_south   gap between the slice 1 and slice 2 columns,      1,163, 360           ``clk_pix``
               by the configuration parser and the clock pin
s0_rate to     middle band under the slice's column, halfway     299, 875, 1,451      slice gate
s3_rate        between the row buffers' and the rate buffers'    and 2,027; 824
               halos
shared_middle  middle band at the centre, by the status unit     1,162, 824           ``clk_pix``
               and the BIST controller
link_0         north band west of the rate-buffer array, at      228, 1,176           ``clk_link``
               the array's mid-height, by lane 0
link_1,        north channel over the rate buffers of slices 1   800 and 1,525;       ``clk_link``
link_2         and 2, by the output stages of lanes 1 and 2      1,436
link_3         north band east of the array, by lane 3           2,096, 1,176         ``clk_link``
status_west,   median of each half of the status set             1,048, 826 and       header and
status_east                                                      1,225, 818           settings gates
status_0 and   where the groups above leave a cell of the        1,149, 429           header and
on             status set short of the minimum                                        settings gates
reach_0 to     where most cells or pin strips lie beyond the     see below            none
reach_29       o21ai reach of the groups placed before
=============  ================================================  ===================  ==============

The pipeline groups stand in the gaps rather than under their columns,
because placement puts each slice's predictor lanes there, slices 0 and 3 at
the west and east edges and slices 1 and 2 between the outer and inner
columns.

The status groups are placed by query as well, on the status set. This is
every register and clock gate whose name begins with ``u_status``, the cell
that drives each of their data inputs, and every cell of their fan-in cone
that drives nothing outside the set. The cone is followed back from every
input but ``CLK``, ``SCD`` and ``SCE`` to the first register, macro, tie or
port. Synthesis flattens the design, so the CRC and header logic carries
generated names (``_35640_``) and a query by name finds the registers
alone.

The whole cone reaches into the slices, because each slice's pixel counter
decode also feeds the status unit, and on the current placement it spans
247 to 2,025 um in x. Those shared cells are bounded off. A change of the
status unit taps a shared net and adds its logic by the unit, since a
changed shared cell would change the slice too. The shared cells have the
ordinary reach of every kind from the slice and reach groups.

=============================  =====  ==================  ==================
status set on the current      cells  x (um)              y (um)
placement
=============================  =====  ==================  ==================
registers and clock gate       216    \-                  \-
whole fan-in cone              1,775  247 to 2,025        374 to 903
cone cells serving the set     1,562  \-                  \-
alone, drivers included
status set                     1,778  914 to 1,351        437 to 890
=============================  =====  ==================  ==================

The flow splits the set at its median x and places one group at the median
point of each half. The median keeps a few cone cells far from the unit
from pulling a group away from the rest. Each group holds the XOR-rich
minimum (12 XOR-type cells, 6 nand2, 6 nor2, 3 a21oi, 3 o21ai and 4 buf_4),
so it serves every cell within 226 um, the shortest reach of these kinds
(o21ai) less the margin below. The flow then counts, for every cell of the
set, the spares of each kind that the groups placed so far bring within the
kind's reach less the margin. Where a cell is short, it adds a status group
``status_<n>`` at the short cell that serves most short cells, until none is
left. On the current placement two cone cells by the slice 1 pixel counter
(about 1,150, 430 um) are short, and ``status_0`` stands there.

The reach groups are placed last, one at a time, where they cover most
cells. The flow bins the design's cells from global placement in squares of
20 um, moving a cell that global placement left over a macro or its halo to
the nearest row, since legalization will put it there. A bin is covered
when each of its cells lies within the o21ai reach, less a margin of 40 um,
of some group. The margin was 20 um until placement's repair began to buffer
every wire over 1,000 um, and one such buffer then stood 7 um beyond the
xor2 reach. Each signal pin also counts as a bin, a strip 40 um wide
that reaches 40 um into the die from the pin. The clock-tree stage buffers
every port at its pin and hold repair adds buffers beside the input pins,
all after the spares, and on release 1.4's final layout these lay within
30 um of their pins. The flow places a reach group at the centre of the bin
that covers most of the bins still open, moving it along the rows to the
nearest free spot where it must, and repeats until no bin is open. The
margin covers the spread of a group and the cells that repair and
legalization add or move after the spares. The current placement took 30
reach groups, whose places stand in ``build/pnr/reports/spares.txt``:

=============================================  ======
region                                         groups
=============================================  ======
south band, gaps and edges beside the          8
row-buffer columns
south band, channel between tiers 1 and 2      4
south edge, pin strips of the pixel bus        2
by slice 3 and the centre
middle band                                    4
north band, corners west and east of the       8
rate-buffer array
north band, channel south of the rate-buffer   4
array and the gap between its columns
total                                          30
=============================================  ======

On the current placement the farthest cell from a spare of each kind is:

=======  ===========  ================
kind     reach (um)   farthest cell
                      (um)
=======  ===========  ================
o21ai    266          244
a21oi    318          243
xnor2    318          242
xor2     321          246
nor2     325          241
nand2    461          244
mux2     695          484
sdfrbpq  696          473
inv      1,220        482
buf      1,605        243
=======  ===========  ================

A spare flop can only replace a register of its own clock branch (section
Ties, clocks and scan), so the reach that counts for a register is that to a
spare flop of its branch. Measured on the current placement, from the
centre of each register to the nearest spare flop of its branch:

===============================  =========  ===========  ======  ========
branch                           registers  spare flops  median  maximum
===============================  =========  ===========  ======  ========
slice 0 gate                     1,012      16           296 um  659 um
slice 1 gate                     1,012      16           264 um  823 um
slice 2 gate                     1,012      16           233 um  640 um
slice 3 gate                     1,012      16           294 um  789 um
header gate (``u_status``)       192        12           89 um   202 um
settings gate (``u_config``)     148        12           144 um  229 um
``clk_pix`` root                 504        16           543 um  1,319 um
``clk_link`` root                101        32           540 um  832 um
===============================  =========  ===========  ======  ========

The header and settings registers, and the 23 status flags of ``u_status``
on the ``clk_pix`` root (at most 190 um), are within a flop's reach of a
spare flop of their own branch. The slice gates and the two roots are not
held to it. A new register far from the groups of its branch, such as one on
the ``clk_pix`` root in the south corners, needs a spare buf_4 to reach its
loads, and one stands within 243 um of every cell.

Each group is packed into rows around its place, the widest row no longer
than the group's cell width divided by the rows plus its widest cell: six
rows for a main group (56 x 19 um), seven for a status group (55 x 19 um,
since its rows fill short) and four for a reach group (15 x 15 um). A group
keeps a site from every other group and stays off the halos' placement
blockages. The spares are placed by the flow on legal sites and held there
(FIRM), so legalization moves the design's cells around them and never a
spare.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every gate input and every flop's ``D`` is tied low, and every flop's
``RESET_B`` is tied high, so every spare output is constant and the flops are
out of reset. A tie drives at most eight inputs, the fanout limit of the cell
library, so a main group has nine low ties and one high tie, a status group
eleven and one, and a reach group four low ties, placed among the spares
that they feed. The gates, the ties and the tie nets are dont_touch, so that
repair and resizing leave them alone. The flops are not dont_touch, because
the clock tree builder stops at a dont_touch register when it joins its
clock pin.

The spare flops are clocked, each on a leaf of its branch's tree: the main
groups of a slice on the slice's gated clock, the shared groups on the
``clk_pix`` root and the link groups on the ``clk_link`` root. In each status
group, four flops hang behind the header gate and four behind the settings
gate, the gates that the flow finds as those of the ``u_status`` and
``u_config`` registers, so a new header or settings register needs no new
clock gate (design review S4). A metal-only fix cannot add a clock branch,
and a register hung on a built tree would miss its skew. A clocked spare has
its latency balanced by the tree builder, so it can take the place of a
register of its own branch and of no other. The branches with spare flops
are the four slice gates, the header and settings gates and the two roots.
The other 45 clock gates have none, so a new register behind one of them
needs a functional ECO. The cost of a clocked spare is the power of its
clock pin. The 64 flops behind the slice gates stop with their slices in
blanking, and the 24 status flops run only while a header or a packet is
taken.

The spare flops are on the scan chains. The flow makes them before the chains
are stitched, so they join the chains of their clock by location, 104 on
``clk_pix`` and 32 on ``clk_link``. Scan then tests them, so that no fix uses a
faulty spare, and a fix that uses one leaves its chain as it is, since only
``D``, ``RESET_B`` and the loads of ``Q`` change, while ``CLK``, ``SCD`` and
``SCE`` stay. The chains are 1,060 flops on ``clk_pix`` and 672 or
673 on ``clk_link``. The scan shift check names each spare flop with its
chain and place.

Names and checks
~~~~~~~~~~~~~~~~

Every spare is named ``spare_<group>_<kind>_<n>`` and every tie
``spare_<group>_tie_hi_<n>`` or ``spare_<group>_tie_lo_<n>``, where *n*
counts from 0 within the group. The added status groups are
``status_<n>`` and the reach groups ``reach_<n>``, each in the order
placed. The tie nets are ``spare_<group>_low_<n>`` and
``spare_<group>_high_<n>``. The sets stand in ``flow/settings.tcl``, under
its Spare cells heading: the main set as ``spare_kinds`` and
``spare_groups``, where the metal-only ECO stage reads it too, the status
set with its branches and its minimum, the reach set, the input transition
of the reach and the margin.

The 52% rule sizes the outline for the design's own cells, so the floorplan
check holds the placed cells without the spares to it, within 50% to 60%.
The spares come on top, the cells with them stay within 60%, and every band
stays within its budget of 65%. The check runs on the placed design and on
the final layout, whose tree, hold and ECO cells come on top. On release
1.7's layout (the build of 2e66de4):

===========================  ===========  ===============  ===========  ===============
cells                        placed       of the free      final        of the free
                             (um2)        area             (um2)        area
===========================  ===========  ===============  ===========  ===============
without spares               840,504      54.8%            880,706      57.4%
spares and their ties        24,171       1.6%             24,171       1.6%
with spares                  864,676      56.3%            904,878      59.0%
middle band, with spares                  60.5%                         62.7%
===========================  ===========  ===============  ===========  ===============

``make check-floorplan`` checks the spares on the placed design. It takes
the reach of each kind from the kit's slow Liberty with the metal-only ECO
stage's own function, and fails unless:

* each group holds every kind of its set in its count and cell, every input
  but ``CLK``, ``SCD`` and ``SCE`` is on a tie of its own group with at most
  eight loads, each group lies within 60 um each way, and the reach groups
  are numbered without a gap;
* every cell has a spare of each kind within that kind's reach;
* every cell of the status set, found as the flow finds it, has at least 12
  xor2 or xnor2, 6 nand2, 6 nor2, 3 a21oi, 3 o21ai and 4 buf_4 within their
  reach;
* every register of the header and settings gates, and every ``u_status``
  register on the ``clk_pix`` root, has a spare flop of its own branch
  within 696 um, and each of the two gates has four flops in every status
  group;
* the flops are clocked from ``clk_link`` in the link groups and from
  ``clk_pix`` elsewhere, and every spare flop is on a chain.

It also prints each branch's spare flops with the median and farthest
distance of its registers, the figures of the table above.

A metal-only ECO starts from the final layout, so ``make
check-floorplan-final`` runs the same check on ``build/pnr_back/final.def``
as one of the final checks, with the filler cells left out. Every cell of
the final layout is held to the reach rules, with no exemption. The
clock-tree stage, hold repair and routing add buffers after the spares. Most
stand by the cells that they serve, and the pin strips above cover the
ones at the pins. On release 1.4's final layout, before the pin strips,
91 buffers by the pixel-bus pins of slice 3 (67 hold buffers and 24 port
buffers) lay up to 384 um from a spare o21ai. The same cells lie within
253 um of one in the current set.

Functional ECO
--------------

A functional change to a released block is made on its frozen final
database, not by a new run of the flow, so that every cell outside the
change keeps its place, its wires and its timing. The sources, constraints
and scripts of the frozen release stay as they are and still rebuild that
database. The change is a folder ``eco/NAME/`` of patches to the sources,
with the sign-off configuration ``signoff/rawc-NAME.toml``, and
``make eco-layout ECO=NAME`` runs the steps below on the frozen database
``ECO_START`` (by default the checkout's own final layout, with
``ECO_START_SYNTH`` its synthesized netlist). Release 1.1 (the rows of the
last frame in H4, *Interface*) was the first such change, made on release
1.0. Release 1.2 took its sources into the main line and was built again
from the RTL. Release 1.3.1 (H4 bit 11, in ``eco/row_rules/`` at its release commit) is
the second, made on release 1.3 after the metal-only stage refused it
(``runs/eco_row_rules.rst``), and release 1.4 took it into the main line. The file ``eco/NAME/release`` names the release
that a change makes, whose views ``make eco-views ECO=NAME`` copies to
``views/release-RELEASE/``, and ``make eco-signoff ECO=NAME`` signs the
layout off with the kit's extra DRC rules, the project's own checks and the
power cases.

#. The patches are applied to a copy of the sources under
   ``build/eco_NAME/src``, whose bench cases are written by the patched
   model.
#. The copy is synthesized with the synthesis script of release 1.0.
#. The changed registers are found by function, because two syntheses
   restructure logic far from the change. Both netlists are simulated on the
   same random values of every register output, macro output and input port,
   in 3,072 patterns, some of which are mostly ones or mostly zeros so that
   wide compares are reached. A register whose data pins differ in any
   pattern has changed, and a register that only the patched netlist has is
   new.
#. The fan-in cone of each new and changed register is taken from the
   patched netlist, back to registers, ports, constants and nets whose values
   equal a net of the frozen layout's netlist in every pattern and are
   proven equal to it. A match of values is only a candidate: a nearly
   constant net (fewer than 64 ones or zeros) is never taken, and a
   candidate is reused only when it equals the new net on every value of the
   register outputs, macro outputs and ports that either of them depends on.
   Up to 18 of them are tried in full, and up to 256 on binary decision
   diagrams of both nets, which fail the proof when they pass 400,000
   nodes. Matched values alone once took the
   pixel reset for a net that also holds a rare AND of other registers
   (design review S8), and a CRC's next state needs the diagrams (S9). The
   equivalence check of the sign-off proves the result against the patched
   synthesis.
#. The new cells and registers are created, the changed registers' data pins
   move to the new cones, each constant gets a tie cell, and the logic that
   then drives nothing is swept. Registers, macros and clock cells are never
   swept.
#. Every frozen cell is locked and kept from resizing, and every net that the
   change does not touch is kept from buffering, so that placement and repair
   work on the new logic alone.
#. Each new cell is placed at the centre of its neighbours' pins, and is then
   legalized into the free sites nearby.
#. Each new register is clocked on its own branch. Its sibling is a frozen
   register on the same clock net of the patched netlist, and the stage
   stops when a new register has none. The register joins the nearest leaf
   net of the sibling's branch (the clock gate or clock port above the
   sibling's leaf) that has room under the fanout limit of 8. When every
   leaf of the branch is full, or the nearest with room is more than 100 um
   away, a new leaf driver of the nearest leaf's own cell hangs on that
   leaf's input net, beside the register, and is
   legalized with the frozen cells locked; the stage stops when that input
   net is full too. A register behind a clock gate thus stays behind its
   gate, and one on ``clk_link`` on the ``clk_link`` tree (design review S7).
#. The new logic is repaired from placement estimates, with a setup margin
   of 0.9 ns, because its routes came out that much slower than estimated in
   the crowded middle band. The touched nets are routed again, timing is
   repaired on the extracted routes, the antennas are checked, the rows are
   filled again, and the final database, DEF, netlist and GDS are written. A
   database is saved after each step (``11_eco_netlist`` to
   ``14_eco_repaired``).

The new registers are left out of the scan chains. In release 1.1, joining a chain would
reroute the chain's routed links and change the chain lengths on which the
release 1.0 test patterns rest. They are the 38 registers of the row count in
``u_config`` (``line_q``, ``frame_open``, ``row_count[11:0]``,
``last_rows[11:0]``) and of ``u_status.rows_q[11:0]``, 0.5% of the 7,527
registers. Their faults are covered by the functional bench alone, and the
scan shift check counts the chains of release 1.0.

The ECO's targets are set from the patched synthesis, before the layout run
of the change, and they stand in the ECO's sign-off configuration:

=============  =======  =====================================================
figure         bound    basis
=============  =======  =====================================================
cells added    1,548    twice the 774 cells of the patch (698 cone cells, 38
                        registers and 38 ties), for repairs in crowded rows
cells removed  988      the cells of the changed registers' old cones
cells moved    0        every frozen cell is locked
cells resized  0        every frozen cell is kept from resizing
nets rerouted  3,474    twice the 1,243 nets that the patch touches (774 new
                        cells, 351 boundary nets, 80 changed registers' old
                        inputs and 38 clock leaves), for repairs and for the
                        router's neighbours, and the outputs of the 988 cells
                        of the old cones, which go with them
=============  =======  =====================================================

Metal-only ECO
--------------

A change that comes after the base layers have gone to mask is made in the
metal and via layers alone, with the spare cells that the layout already
holds (section Spare cells). No cell is added, removed, moved, resized or
swapped, and the fill stays, so every layer below Metal1 stays as it was.
The change is the same folder ``eco/NAME/`` of patches as for a functional
ECO, and you run it with::

    make eco-metal ECO=NAME [ECO_START=BASE] [ECO_START_SYNTH=NETLIST]

``ECO_START`` is the frozen database without its extension, by default the
checkout's own final layout, and it must hold spares. ``ECO_START_SYNTH`` is
the synthesized netlist that it was built from. The results stand in
``build/eco_NAME/metal``.

Steps
~~~~~

#. The patched copy of the sources is made and synthesized, and the new and
   changed registers and their new cones are found, all as in steps 1 to 4
   of the functional ECO.
#. The free spares are found in the start's netlist by their names
   (``spare_<group>_<kind>_<n>``). A gate is free when every input is on a
   tie net and its output drives nothing, and a flop is free when its ``D``
   is on a tie net. A spare that an earlier ECO used is therefore never
   taken twice.
#. The new cones are written as one module of plain logic and synthesized
   with only the masters that have free spares. A master that the result
   needs more often than it is free is barred, and the cones are mapped
   again. Each new register takes a free spare flop.
#. Each new register gets the clock branch of a frozen register that shares
   its clock in the patched netlist. The branch is the clock gate or root
   port above that register's leaf, found through the tree's buffers and
   inverters.
#. The stage times the start from placement, and writes the site of the
   change (``site.json``): each free spare with its place and clock branch,
   each boundary net with its driver, the driver's input transition and the
   net's loads, and each changed register with its place and setup slack at
   slow.
#. ``flow/eco_spares.py`` chooses a spare for each mapped cell and register
   by place and drive (section Choice of spares), and writes its choice
   (``choice.tcl``) and its table (``reports/eco_metal_choice.txt``).
#. The spares' pins leave their tie nets and join the change's nets, the
   changed registers' ``D`` pins move to their new cones, and a constant is
   taken from the nearest spare tie net of its level. A spare's output that
   already has a net keeps it, because a spare flop's ``Q`` continues its
   scan chain.
#. Every touched net loses its wires and is routed again (incremental
   global route, then detailed route). The routes of the whole block and
   the antennas are then checked, and any route or antenna violation stops
   the stage, after it has written ``failed.def`` for you to inspect.
#. The stage compares the name, master, location and orientation of every
   cell, fill included, with the start database, and fails on any
   difference. It then writes the final database, DEF and netlist.
#. The scan chains of the final DEF are followed from every scan input, and
   the stage fails on a chain that mixes clocks, that breaks, or whose
   length differs from the others of its clock by more than 5%. This is the
   chain part of ``make check-floorplan`` (``scripts/check_floorplan
   --chains-only``). The GDS is then merged.
#. The base layers of the GDS are compared with the start's GDS (below).
#. A picture marks the spares that the change took
   (``doc/images/rawc_eco_NAME_metal.png``): logic in red, buffers in blue
   and flops in green.

The changed registers' old cones stay where they are and drive nothing,
because no cell may be removed. The stage cannot repair timing either, so
you judge its slack tables (``slack_eco_metal_start.txt`` and
``slack_eco_metal_final.txt``). A path that misses must be laid out again
from other spares or wait for a functional ECO. A spare flop keeps its clock and
stays on its scan chain, so the chains keep their lengths and their clocks,
and the new register is scanned from the first.

``make eco-metal-plan ECO=NAME`` runs the stage up to its choice of spares
and stops before routing. It writes the choice, times each touched net from
placement (``plan/reports/eco_metal_plan.txt``) and times the changed
registers at slow and fast in every mode
(``plan/reports/eco_metal_timing.txt``, with each changed register's setup
slack before and after the change). Derive a change from the plan before its
first layout run.

The plan's timed transition is the bar. Routing lengthens the nets, and on
release 1.3.2 a net timed at 0.958 ns from placement read 1.008 ns at
sign-off, so the stage holds every touched net to a routing margin of
0.9 ns from placement. A net timed over it goes back to the choice, which
puts a spare buffer on it, and the choice is laid in again, for at most
three rounds (``late_nets.txt`` lists them). The layout run stops before
routing on any net still over the margin. The stage refuses a change that
it cannot lay in, and says why:

* a master that is short of spares after every mapping, with the count
  needed and the count free (for example ``7 sg13g2_nand2_1 (nand2), 1
  free``);
* a new register whose branch has no free spare flop (``no free spare flop
  on`` and the gate or root, for example ``no free spare flop on
  g_slice[2].u_slice.u_clock_gate.u_cell``), which is so for every register
  behind one of the 45 gates without spare flops;
* an XOR-type cell with no form within reach (``no free XOR form within
  reach for``);
* a net that no spare buffer brings within the plan's margin (``net ...
  finds no spare buffer that meets 0.9 ns``);
* a seed entry that breaks a rule (section Choice of spares);
* a touched net over the routing margin after three rounds, negative setup
  or hold into the changed registers from placement, a touched net over
  0.92 ns as routed, too few free spare flops in all, a new register whose clock no frozen register shares, and a route or
  antenna violation.

Choice of spares
~~~~~~~~~~~~~~~~

The spare gates are x1 to x4 cells, and on release 1.3 the groups were
placed on a spare reach of 500 um, longer than most of them drive. The stage
therefore chooses each spare by where it stands and by what it drives. Each rule below has a unit test in
``tests/unit/test_eco_spares.py``, and ``tests/unit/eco_spares_without``
runs those tests once without each rule and fails unless a test fails.

Places
   Each mapped cell and new register gets an estimated place at the centre
   of what it joins: the drivers of its boundary nets, the registers that it
   feeds and the other cells of the change, at their spares once taken.

Drive model
   A net's transition is estimated as the driver's transition from the
   kit's slow Liberty, at the net's capacitance and at the estimated
   transition of the driver's inputs, combined with ln 4 times the Elmore
   delay of a rectilinear spanning tree over its pins (the kit's slews run
   from 20% to 80%). The wire is the layout's signal wire of the platform's
   RC settings (2.07 ohm and 0.173 fF a um), with its capacitance taken 12%
   higher, as sign-off's slow corner takes it. The loads are the pins of
   the change, the layout's own loads that stay on a reused net, and the
   scan chain that a spare flop's output already drives. The input
   transitions are iterated until they settle, and a fixed driver keeps the
   input transition that it has at the start. A choice must meet a margin
   of 0.9 ns on this estimate. On release 1.3.2's change the estimate read
   up to 0.2 ns under the timing from placement for x1 drivers, so the
   timed bar below decides.

Reach by drive
   In place of the fixed 500 um, a spare may stand as far from its loads as
   its own drive carries one load (5 fF) within the margin, and as far from
   its fixed drivers as their drive carries it beside the wire and pins
   that they keep. The reach of each spare kind from the kit's slow Liberty
   (``reports/eco_metal_reach.txt``):

   ==================  ================  ===============  ===============
   master              load at 1.0 ns    reach, input     reach, input
                                         0.2 ns           0.5 ns
   ==================  ================  ===============  ===============
   ``o21ai_1``         65 fF             274 um           266 um
   ``xor2_1``          76 fF             326 um           321 um
   ``xnor2_1``         76 fF             326 um           318 um
   ``a21oi_1``         76 fF             327 um           318 um
   ``nor2_1``          78 fF             334 um           325 um
   ``nand2_1``         109 fF            478 um           461 um
   ``mux2_1``          158 fF            696 um           695 um
   ``sdfrbpq_1``       158 fF            696 um           696 um
   ``inv_2``           319 fF            1,250 um         1,220 um
   ``buf_4``           631 fF            1,606 um         1,605 um
   ==================  ================  ===============  ===============

   These reaches are shorter than lumped estimates at the transition limit
   (an o21ai at about 350 um) because they are taken at the margin of
   0.9 ns and with the slow corner's wire capacitance. The spare set of
   release 1.4 is placed by them (section Spare cells). An XOR-type cell
   takes only a spare within every reach. Every other cell and each new
   register takes the nearest spare among those beyond the fewest reaches,
   so that the buffers below carry what no spare reaches.

Polarity
   An XOR cell may take an xnor2, and an XNOR cell an xor2, with one
   operand in the other polarity: ``XOR(a, b) = XNOR(!a, b)``. The operand
   is one whose other polarity the mapped logic already holds (an inverter
   of the change), or else the one with more users. A spare inverter gives
   the other polarity, one for each operand net and group, and it is taken
   in the group of the XOR cells that it serves, so that no inverted net
   crosses between groups. The release 1.3.1 change needs the CRC term's
   enable in both polarities.

Composite gates
   Where no XOR-type spare of either polarity is within reach, an XOR is
   built as ``a21oi(a, b, nor2(a, b))`` and an XNOR as
   ``o21ai(a, b, nand2(a, b))``, each form also with one operand in the
   other polarity. The two cells come from one group, and the choice table
   shows the pair as one mapped cell (``nor2+a21oi`` or ``nand2+o21ai``).

Order
   The XOR-type cells choose first, those that feed the changed registers
   of least setup slack at the start before the others. Each takes the
   nearest of its single forms within reach, by distance over both
   polarities, and a pair only where no single form is within reach. Of
   two forms equally near, the one that needs no new inverter wins. Every
   other cell then takes the nearest free spare of its kind, the shortest
   pairs first.

Buffers from spares
   Every changed net whose estimate misses the margin gets a spare buf_4,
   or else a pair of inv_2 of one group, or else two buf_4, between its
   driver and the change's loads; a reused net keeps the layout's own loads
   on its driver. Of the spares near the driver, near the loads and half
   way, the stage takes the chain that meets the margin with the fewest
   cells and the least wire. The buffers are spares like any other, never
   new cells.

Registers on spare flops
   A new register takes the nearest free spare flop whose clock comes from
   its own branch (step 4). A spare flop is already on its scan chain and
   keeps its ``CLK``, ``SCD`` and ``SCE``, so every new register is scanned.

Seed file
   ``eco/NAME/spares.seed``, when it exists, seeds the choice. Each line
   names a mapped cell or new register of the change and its spares (two
   for a pair), with ``#`` comments. The stage fails on an entry that names
   an object not in the change or one named before, a spare that is not
   free or is named twice, kinds that are no form of the cell, a pair of
   two groups, an inverted form where no spare inverter is left, a spare
   flop not on the register's branch, a spare beyond its own reach from the
   place estimated for the object or beyond the reach of the object's fixed
   drivers and registers, or any net that the seeded objects drive or load
   whose estimate misses the margin. Release 1.3.2 uses no seed.

Bars
   The layout run stops before routing on a touched net over the routing
   margin after three rounds, and on negative setup or hold slack into the
   changed registers in any mode from placement. After routing, it times
   the touched nets on its own nominal extraction and stops on any over
   0.92 ns, since sign-off's slow corner takes the wire capacitance 12%
   higher (``reports/eco_metal_routed.txt``).

Base-layer check
~~~~~~~~~~~~~~~~

``scripts/check_base_layers`` compares a fixed list of the PDK's front-end
layers, numbered by its layer map (``libs.tech/klayout/tech/sg13g2.lyp``):

* wells and buried layers: Substrate, NWell, PWell, isoNWell, nBuLay,
  nBuLayCut and RedBuLay
* active, poly and contacts: Activ, GatPoly, PolyRes and Cont
* implants: pSD, nSD, NLDB, PLDB, NLDD, PLDD, NExt, PExt, NExtHV, PExtHV
  and INLDPWL
* oxide and blocks: ThickGateOx and SalBlock
* bipolar devices: BiWind, BasPoly, EmWind, EmWind3, EmWiHV, EmWiHV3,
  EmPoly, ColWind and ColOpen

The list is kept in the script rather than read from the order of the
layer map, which lists nBuLayCut and isoNWell after the metals. The check
fails if the layer map does not define a listed name. Every data
type of these layers that either GDS draws is flattened in both and XORed,
in tiles of 200 um on 4 threads. The check fails on any difference, on a
layer that one file draws and the other does not, on a layer that the
kit's standard cells draw but a file lacks, and on a file that is missing
or cannot be read. The layouts of this block draw Activ, GatPoly, Cont, pSD
and NWell. An XOR of each layer takes about 5 to 20 s, and the check
about a minute in all.

``make eco-metal`` runs the check after the GDS merge, and you can run it
alone with ``make eco-metal-base``. ``make eco-metal-fault`` moves the
first spare that the ECO took by one site in a copy of its DEF and runs the
check on that copy's GDS. It passes only when the check fails there. A shift
inside a row leaves the merged NWell as it was, so that layer passes and
the others fail.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

``make eco-metal-equivalence ECO=NAME`` proves the ECO's netlist equal to
the patched RTL, in the same way as the flow's own equivalence check, with
the hints of the start's synthesis. The unused spares and the old cones
drive nothing that the proof compares.

====================================  ==================================================
file in ``build/eco_NAME/metal``      content
====================================  ==================================================
``spares.txt``                        needed and free spares of each master
``site.json``                         the free spares, boundary nets and changed
                                      registers with their places, for the choice
``choice.tcl``                        the choice of spares, from ``flow/eco_spares.py``
``reports/eco_metal_choice.txt``      the forms of the XOR-type cells, every spare
                                      taken, the buffered nets and each net's estimate
``reports/eco_metal_reach.txt``       each spare kind's reach by drive
``reports/eco_metal_plan.txt``        each touched net's transition from placement
``late_nets.txt``                     the nets timed over the routing margin, which
                                      the next round buffers
``reports/eco_metal_timing.txt``      setup and hold into the changed registers, and
                                      each one's setup slack before and after
``reports/eco_metal_routed.txt``      each touched net's transition as routed
``reports/eco_metal_spares.txt``      the spares taken, with their role and place
``reports/eco_metal_clock.txt``       the branch and leaf of each new register
``chains.log``                        the scan chain check of the final DEF
``failed.def``                        the layout as routed, written only when a route
                                      or antenna violation stops the stage
``reports/eco_metal_nets.txt``        the nets routed again
``reports/eco_metal_cells.txt``       the differences of the cell list, empty when it
                                      is unchanged
``base_layers.txt``                   the base-layer check, written when it passes
``final.odb``, ``.def``, ``.v``,      the ECO's layout
``.gds``
====================================  ==================================================
