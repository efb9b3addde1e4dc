Spares by drive reach (release 1.4)
===================================

Release 1.3 placed 560 spares and 140 ties in 14 groups on a reach of 500 um
for every kind. An x1 spare gate drives far less than that within the
metal-only ECO stage's margin, and the status unit had too few XOR cells
within reach for release 1.3.1's change (design review S10). Release 1.4
places every kind by its own reach by drive (*Floorplan*, section Spare
cells). This record compares the build of 1a12452, the last commit before
the change, with the build of 5f9216e. Both synthesize the same netlist of
36,119 cells, and both ran ``make ci-flow`` and ``make check-floorplan``
from an empty build folder.

Derivation
----------

The reach of each kind is taken at an input transition of 0.5 ns with the
metal-only ECO stage's own function, and runs from 266 um for the o21ai to
1,605 um for the buf_4. The 14 main groups of release 1.3 already bring
every cell within reach of a mux2, an inv_2, a buf_4 and a spare flop
(484, 477, 480 and 473 um against 695, 1,220, 1,605 and 696 um). They leave
the short-reach kinds as far as 485 um, and the nand2 too.

The status unit and the drivers of its registers' data inputs span 500 um
in x, so one XOR-rich group at their centre would be about 340 um from the
cells at each end, beyond the XOR reach of 318 um. Two status groups, each
centred on one half and holding the whole minimum, bring every one of them
within about 220 um. Their flops give the header and settings gates 8 spare
flops each.

The rest is covered by reach groups of two each of nand2, nor2, a21oi,
o21ai, xor2, xnor2 and buf_4, placed one at a time where they cover most of the cells left
beyond the o21ai reach less a margin. A first run with a margin of 40 um
took 33 reach groups, left the farthest cell 230 um from an o21ai, and read
clk_link at +0.134 ns against +0.173 ns. A margin of 20 um takes 31 groups,
leaves 17 um of the o21ai reach spare on the placed design, and reads
clk_link at +0.176 ns. In all three builds the worst clk_link paths are the
port B captures of the BIST collars (``b_capture``) beside the rate buffers,
so the 40 ps of the first run are taken as the spread of placement rather
than a path that the spares block. The same captures lead on clk_pix
(``a_capture``, ``row_capture``).

Counts
------

=========================  ======  ======  =====  ==========
set                        groups  spares  ties   area (um2)
=========================  ======  ======  =====  ==========
main                       14      560     140    12,650
status                     2       92      24     1,996
reach                      31      434     124    5,623
total                      47      1,086   288    20,270
=========================  ======  ======  =====  ==========

The spares and ties are 3.8% of the 36,119 synthesized cells and 2.5% of the
placed cell area without them, against 1.9% and 1.6% for release 1.3's set
on the same netlist. From ``global_place.log``::

    spares: 4 status flops in each group behind u_status.u_header_gate.u_cell
    spares: 4 status flops in each group behind u_config.u_settings_gate.u_cell
    spares: status_west, 46 spares (8 flops) and 12 ties at 1000, 803 um
    spares: status_east, 46 spares (8 flops) and 12 ties at 1248, 792 um
    spares: sg13g2_o21ai_1 reaches 265.9 um at 0.5 ns, so a group covers 245.9 um
    spares: 1448 of 3743 bins of 20 um lie beyond 245.9 um of every group
    spares: 1086 spares and 288 ties in 47 groups, 31 of them reach groups, 20270 um2

Reach on the placed design
--------------------------

From ``make check-floorplan``::

    PASS  every cell within 266 um (x plus y) of a spare o21ai, its reach by drive: farthest 249 um
    PASS  every cell within 318 um (x plus y) of a spare a21oi, its reach by drive: farthest 250 um
    PASS  every cell within 461 um (x plus y) of a spare nand2, its reach by drive: farthest 240 um
    PASS  status unit u_status: 216 cells and 215 drivers of its registers' data inputs
    PASS  status unit and drivers: at least 12 spare xor2 or xnor2 within reach of each, fewest 20 (_35103_)
    PASS  status unit and drivers: at least 3 spare o21ai within reach of each, fewest 6 (_33073_)
    PASS  branch u_status.u_header_gate.u_cell (u_status): 192 registers, 8 spare flops of at least 8, each register within 696 um of one, farthest 192 um
    PASS  branch u_config.u_settings_gate.u_cell (u_config): 148 registers, 8 spare flops of at least 8, each register within 696 um of one, farthest 448 um
    PASS  branch clk_pix root (u_status registers): 23 registers, 16 spare flops of at least 1, each register within 696 um of one, farthest 194 um

=======  ===========  =============  =============
kind     reach (um)   farthest cell  farthest cell
                      release 1.3    release 1.4
                      set (um)       set (um)
=======  ===========  =============  =============
o21ai    266          484            249
a21oi    318          479            250
xnor2    318          485            243
xor2     321          485            238
nor2     325          479            244
nand2    461          485            240
mux2     695          484            484
sdfrbpq  696          473            473
inv      1,220        477            477
buf      1,605        480            235
=======  ===========  =============  =============

Failing check
-------------

The fault ``spare_group_out_of_reach`` moves the 58 cells of
``status_east`` 400 um east in a copy of the placed DEF. Its command, run by
hand on that copy, fails with exit status 1::

    move_spare_group: moved the 58 cells of group status_east in build/pnr/6_detail_place.def by 400, 0 um
    FAIL  status unit and drivers: at least 12 spare xor2 or xnor2 within reach of each, fewest 8 (u_status.g_slice[3].word_q[11]$_DFF_P_)
    check_floorplan: FAILED, 1 checks

The fault ``missing_spare_group`` still fails as before, now also on the
reach of seven kinds.

Placement
---------

=================================  ===============  ===============
placed design                      1a12452          5f9216e
=================================  ===============  ===============
placed cells, macros aside         43,175           43,880
of which spares and ties           700              1,374
cell area without spares (um2)     805,269 (52.5%)  806,058 (52.5%)
cell area with spares (um2)        817,919 (53.3%)  826,329 (53.8%)
scan chains on clk_pix             1,054 or 1,055   1,057 or 1,058
scan chains on clk_link            672 or 673       672 or 673
func setup, clk_pix                +0.444 ns        +0.482 ns
func setup, clk_link               +0.173 ns        +0.176 ns
shift setup, clk_pix               +19.901 ns       +19.794 ns
shift setup, clk_link              +11.422 ns       +11.592 ns
setup TNS, every mode              0.000            0.000
hold before the clock tree         -0.549 ns        -0.551 ns
=================================  ===============  ===============

The bist mode reads as func in both. Placement timing did not get worse. The
hold figures are those of ideal clocks, which the clock-tree stage repairs.
The band densities rose by 0.4 to 0.6 points, to 53.3%, 56.0% and 52.8%.

The stages took the same time in both builds, with 4 threads at most: 4 s
for synthesis, 1 s each for the floorplan and the power grid, 5 s (4 s before) for
global placement with the spares, 3 s for detailed placement, 2 s for the
three timing modes, 8 s for equivalence, 56 s for the early sign-off and
11 s for the floorplan check. ``make ci-flow`` took 93 s against 85 s.

Not run
-------

The clock trees, routing and sign-off were not run on the new set, so the
power of the 16 new clocked flops and the routed slack are not measured.
No metal-only ECO was rehearsed on it. The reach groups follow global
placement, so their number and places move with the netlist, and the check
holds each build to the reaches.

Status set by cone and pin strips
---------------------------------

Two faults remained in the set above. The flow and the check found the
status unit by the name prefix ``u_status``, but synthesis flattens the
design, so the CRC and header logic has generated names. The check saw the
215 flops and the header clock gate, and a CRC XNOR moved to 268, 758 um
still passed. The reach check also ran only on the placed DEF, while a
metal-only ECO starts from the final layout. On release 1.4's final layout
91 buffers added after placement (67 hold buffers and 24 port buffers by the
pixel-bus pins of slice 3) lay beyond the o21ai reach::

    FAIL  every cell within 266 um (x plus y) of a spare o21ai, its reach by drive: farthest 384 um, hold14255
    FAIL  every cell within 318 um (x plus y) of a spare xnor2, its reach by drive: farthest 384 um, port_buffer9165

The status set is now the unit's registers and clock gate, the drivers of
their data inputs, and the cells of their fan-in cone that drive nothing
outside the set, in the flow and in the check alike (*Floorplan*, section
Spare cells). The whole cone holds 1,775 cells from 247 to 2,025 um in x,
because each slice's pixel counter decode also feeds the unit. Those shared
cells are left to the ordinary reach rules. The set holds 1,739 cells at
global placement and 1,778 on the placed design, from 914 to 1,351 um in x
and 437 to 890 um in y. On the placed design of b9be04c the new check fails
on it::

    PASS  status set of u_status: 1781 cells, 216 registers and gates, 1565 cells of their own cone, 215 drivers of their data inputs, spanning 914 to 1351 um in x and 429 to 890 um in y
    FAIL  status set: at least 12 spare xor2 or xnor2 within reach of each, fewest 8 (rebuffer601)

The two status groups now stand at the median of each half of the set, and
the flow adds a status group wherever a cell of the set is still short of
the minimum. Two cone cells by the slice 1 pixel counter were short, and
``status_0`` was placed at 1,149, 429 um. Each signal pin now counts as a
40 um strip in the binning of the reach groups, which took two more groups
at the south edge. From ``global_place.log``::

    spares: status set of 1739 cells, 216 registers and gates and 1523 of their cone, 914 to 1352 um in x, 429 to 891 um in y
    spares: 2 of 1739 status cells lack the minimum from the groups above
    spares: status_0, 46 spares (8 flops) and 12 ties at 1149, 429 um
    spares: 190 pin strips of 40.0 um added to the bins
    spares: 1118 spares and 296 ties in 47 groups, 30 of them reach groups, 21087 um2

The fault ``status_cell_out_of_reach`` moves ``_35640_``, an XNOR of the CRC
registers' cone, to 268, 758 um. On the placed DEF of b9be04c the check of
that commit passes it. On the new placement the check fails with exit
status 1::

    move_status_cell: moved _35640_ (sg13g2_xnor2_1) from 1063.68, 839.16 um to 268, 758 um, one of 149 generated XNOR cells of the CRC
    FAIL  status set: at least 12 spare xor2 or xnor2 within reach of each, fewest 4 (_35640_)
    check_floorplan: FAILED, 1 checks

The fault ``spare_group_out_of_reach`` still fails on the status set, now
also on the o21ai count.

=================================  ===============  ===============
placed design                      b9be04c          new set
=================================  ===============  ===============
spares and ties                    1,044 and 276    1,118 and 296
status and reach groups            2 and 28         3 and 30
cell area without spares (um2)     804,830 (52.4%)  804,158 (52.4%)
cell area with spares (um2)        824,556 (53.7%)  825,245 (53.8%)
status set, fewest XOR-type        8                20
spares within reach
farthest cell from an o21ai        244 um           244 um
func setup, clk_pix                +0.490 ns        +0.407 ns
func setup, clk_link               +0.195 ns        +0.098 ns
shift setup, clk_pix               +16.236 ns       +19.633 ns
shift setup, clk_link              +11.637 ns       +11.512 ns
setup TNS, every mode              0.000            0.000
hold before the clock tree         -0.615 ns        -0.617 ns
=================================  ===============  ===============

The bist mode reads as func in both. The worst clk_link path is still the
port B capture of a BIST collar (``b_capture[0]`` of slice 2, from the rate
buffer's ``B_DOUT[0]``), whose cells moved by less than 10 um. Repair
buffered its macro output differently. A build of the new set without the
pin strips gave the same +0.407 and +0.098 ns, so the loss follows the
changed status groups through legalization and repair, not the strips.
Setup still has 98 ps of margin on clk_link before the clock tree.

The final layout was not rebuilt here, so ``make check-floorplan-final``
has not run on a layout of the new set. Measured against the cells of
release 1.4's final layout, the new set leaves the farthest of them 253 um
from a spare o21ai, against 384 um. The routed slack, the clock-tree hold
repair and the power of the eight added flops were not measured.

Release layout
--------------

The release layout (commit 2d7b55b) places the reach groups 40 um inside
each reach, because placement's repair now buffers every wire over
1,000 um and one such buffer stood 7 um beyond the xor2 reach at 20 um
(``runs/release_1_4.rst``). It took 39 reach groups, so the set holds 1,244
spares and 332 ties (22,719 um2, 2.8% of the placed cell area without
them), and the floorplan check passes on its placed and final layouts::

    make check-floorplan         check_floorplan: passed
    make check-floorplan-final   check_floorplan: passed

