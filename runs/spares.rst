Spare cells
===========

This record compares a build with the spares against release 1.2 before
the rest of release 1.3 was in. The release build's utilization with and
without the spares, and the spares' power in the three cases, are in
``runs/release_1_3.rst``. The picture below is of the release build's
placement.

Release 1.3 adds 560 spare cells and 140 ties in 14 groups to the layout
(*Floorplan*, section Spare cells), with the outline, pins, taps, macro
places and power grid of release 1.2. This record compares the build of
release 1.2's sources and scripts (c722e01, built again here, which gives
release 1.2's figures exactly) with the build that has the spares. The
synthesized netlist is the same in both, 35,981 cells.

The set and the groups
----------------------

Every group holds the same set. The figures are from
``build/pnr/reports/spares.txt`` and the floorplan check.

=========  ================  =========  ======
kind       cell              per group  in all
=========  ================  =========  ======
inv        sg13g2_inv_2      6          84
buf        sg13g2_buf_4      4          56
nand2      sg13g2_nand2_1    5          70
nor2       sg13g2_nor2_1     5          70
a21oi      sg13g2_a21oi_1    3          42
o21ai      sg13g2_o21ai_1    3          42
mux2       sg13g2_mux2_1     2          28
xor2       sg13g2_xor2_1     2          28
xnor2      sg13g2_xnor2_1    2          28
sdfrbpq    sg13g2_sdfrbpq_1  8          112
tie_lo     sg13g2_tielo      9          126
tie_hi     sg13g2_tiehi      1          14
=========  ================  =========  ======

=============  ===============  =============  ===============
group          centre (um)      flops' clock   block (um)
=============  ===============  =============  ===============
s0_pipe        45, 360          slice 0 gate   56 x 19
s1_pipe        587, 360         slice 1 gate   56 x 19
s2_pipe        1,739, 360       slice 2 gate   56 x 19
s3_pipe        2,280, 360       slice 3 gate   56 x 19
shared_south   1,163, 360       ``clk_pix``    56 x 19
s0_rate        299, 823         slice 0 gate   56 x 19
s1_rate        875, 823         slice 1 gate   56 x 19
s2_rate        1,451, 823       slice 2 gate   56 x 19
s3_rate        2,027, 823       slice 3 gate   56 x 19
shared_middle  1,162, 823       ``clk_pix``    56 x 19
link_0         229, 1,175       ``clk_link``   56 x 19
link_1         800, 1,436       ``clk_link``   56 x 19
link_2         1,525, 1,436     ``clk_link``   56 x 19
link_3         2,096, 1,175     ``clk_link``   56 x 19
=============  ===============  =============  ===============

.. image:: ../doc/images/rawc_spares.png

The picture (``make spare-picture``) is the placed design, with the macros
in blue, the cells in grey and each group framed and named.

Placement
---------

``make place`` and ``make check-floorplan`` on the build with spares::

    spares: 560 spares and 140 ties in 14 groups, 12650 um2
    PASS  placed cells without spares 790,630 um2 fill 51.5% of the free area, allowed 50% to 60% ...
    PASS  placed cells with spares 803,280 um2 fill 52.3% of the free area, the spares 12,650 um2 (0.82%), at most 60%
    PASS  spare group s0_pipe: 40 spares, 10 ties, packed in 56 x 19 um (at most 60 um each way)
    PASS  every cell within 500 um (x plus y) of a spare xor2: farthest 486 um
    PASS  every cell within 500 um (x plus y) of a spare sdfrbpq: farthest 474 um
    PASS  spare flops on the scan chains (112 of 112)
    PASS  south band: cells fill 51.2% of 497,762 um2 (65% allowed)
    PASS  middle band: cells fill 56.3% of 416,927 um2 (65% allowed)
    PASS  north band: cells fill 50.6% of 620,202 um2 (65% allowed)

=================================  ===============  ===============
placed design                      release 1.2      with spares
=================================  ===============  ===============
placed cells, macros aside         42,480           43,384
of which spares and ties           0                700
cell area without spares (um2)     789,132 (51.4%)  790,630 (51.5%)
cell area with spares (um2)        789,132 (51.4%)  803,280 (52.3%)
scan chains on clk_pix             1,041            1,054 or 1,055
scan chains on clk_link            656 or 657       672 or 673
setup, worst of three modes        +0.079 ns        +0.084 ns
hold before the clock tree         -0.612 ns        -0.613 ns
=================================  ===============  ===============

Timing after placement is from estimated wires and ideal clocks. The hold
misses are into the macros, which the clock-tree stage meets, as before.
Legalization moved the design's cells out of the 14 blocks with an average
displacement of 2.9 um (2.8 um before) and at most 246 um (233 um before).

The scan check names every spare flop, for example::

    scan_shift: spare spare_link_1_sdfrbpq_0 in chain 6, flop 575 of 672
    scan_shift: spare spare_s0_pipe_sdfrbpq_0 in chain 0, flop 52 of 1054
    scan_shift: spare spare_shared_south_sdfrbpq_7 in chain 3, flop 31 of 1054
    scan_shift: 112 spare flops, 112 of them in chains

Routed layout and sign-off
--------------------------

The final layout of 24719d0 (the spares and the routed repair below) went
through ``make signoff``: the hand-off views, the whole sign-off, the kit's
extra DRC rules beside it, the project's checks, the power cases and the
clock branches::

    PASS  equiv        6 of 6 items passed, 114 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  slack        45 of 45 items passed, 230 s
    PASS  lvs          11 of 11 items passed, 604 s
    PASS  faults       7 of 7 items passed, 101 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 8.6037e+05, recorded as 8.4171e+05 (within 1.68e+04)
            fail excepted_endpoints: 8243, recorded as 8131 (within 0.02)
    SIGNOFF FAIL rawc (not signed off): 29 passed; failed: rebuilt, record; not applicable: lock, frozen, levels
    scan_shift: 112 spare flops, 112 of them in chains
    scan_shift: PASS
    reset_xcheck: PASS   (RTL and synthesized netlist, 353 control registers)
    PASS  drc          3 of 3 items passed, 1229 s    (the kit's extra rules)

======================================  ===============  ===============
final layout                            release 1.2      with spares
======================================  ===============  ===============
cells, fill aside                       47,161           48,991
cell area (um2)                         841,713          860,374
setup, flow's extraction, clk_pix       +0.584 ns        +0.531 ns
setup, flow's extraction, clk_link      +0.387 ns        +0.381 ns
hold, flow's extraction                 +0.113 ns        +0.104 ns
setup at sign-off, every mode           +0.313 ns        +0.264 ns
hold at sign-off, every mode and        +0.099 ns        +0.064 ns
corner
``clk_pix`` latency at slow, mean       2.456 ns         2.500 ns
``clk_pix`` skew at sign-off            0.246 ns         0.316 ns
(clock branches)
``clk_link`` skew at sign-off           0.173 ns         0.198 ns
hold cells of the clock-tree stage      667              796
cells of the routed repair              445              844
route violations, antenna violations    0, 0             0, 0
worst clock-cell drop (VSS)             4.48 mV          4.42 mV
======================================  ===============  ===============

Every spare is where the flow put it in the final layout, with its
original cell and ties. The floorplan check's spare lines pass on the final
DEF as on the placed one (its utilization lines count the fill there, and
fail, as they always have on a final DEF).

The equivalence check of the placed netlist passes with no setting for the
spares. It leaves registers free and compares the outputs and macro pins,
which the spares do not reach while ``scan_en`` is 0. Its report counts
7,722 stores against 7,610 without spares, the 112 spare flops, and compares
the same 3,341 points. The sign-off command's own equiv, rtl and structure
checks pass on the final netlist with the spares in it.

The four-state reset check runs on the RTL and on the synthesized netlist,
and neither holds the spares, so it passes as before (353 control
registers). Run once on the final netlist, it reports ``scan_out`` unknown
on the chains that end on data registers without a reset (chains 0, 4, 5
and 6), which is why the check uses the synthesized netlist. Chain 7 ends on
a spare flop, whose ``D`` is tied low, and its ``scan_out`` bit is known
from the first clock edge.

Power
-----

``make power-cases`` after the sign-off, against release 1.2's figures by
the same script. The spare cells' own power is taken from the cases'
per-instance reports.

======================================  ===============  ===============  ===========
case (typical corner)                   release 1.2      with spares      bound
======================================  ===============  ===============  ===========
virus                                   104.94 mW        105.50 mW        108.0 mW
workload                                71.56 mW         72.12 mW         78.96 mW
idle                                    6.47 mW          6.88 mW          12.33 mW
spare cells' own, virus                 \-               0.580 mW
spare cells' own, workload              \-               0.558 mW
spare cells' own, idle                  \-               0.254 mW
======================================  ===============  ===============  ===========

Each case rose by 0.4 to 0.6 mW, the spare flops' clock pins and the leaves
that the tree builder added for them, and each stays within its bound.

The spare cells' power is the clock pin power of the 112 flops, 5.0 uW each
on ``clk_pix`` and 5.4 uW on ``clk_link`` at the typical corner. In idle the
64 flops behind the slice gates stop and the 48 on the roots go on. The
leakage of all 700 cells is 0.14 uW. Their outputs never switch.

Failures on the way
-------------------

The first runs stopped twice before placement finished. The spare flops'
clock pins have the signal type CLOCK, which the first script skipped, so
stitching stopped on ``7671 scan flops, but only 7559 of them are clocked by
clk_pix or clk_link``. A tie net that is dont_touch takes no new load, so
the script now marks the tie nets after their last load is joined.

The first whole sign-off (5fb0560 and the documents, routed repair as in
release 1.2) failed only on ``rebuilt`` and ``record``::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 8243, recorded as 8131 (within 0.02)
            fail setup_slack_ns: 0.039676, recorded as 0.31251 (within 0.167)

The worst setup path was the BIST compare of slice 1's link-side collar,
``b_expected_d2`` to ``link_fail``, which runs 500 um along the north channel
through single-drive gates::

     6  185.4917    0.5938    0.5006    3.0691 ^ fanout9212/X (sg13g2_buf_2)
     5  176.1601    0.9483    1.1632    4.2323 v _57297_/Y (sg13g2_inv_1)
     6  130.4184    0.9282    1.1533    5.3856 ^ _57298_/Y (sg13g2_inv_1)
     1   65.4304    1.2366    1.4350    6.8206 v _57312_/Y (sg13g2_nand4_1)
                                        0.0397   slack (MET)

Its cells lie where they lay in release 1.2, but the group ``link_1`` in the
same channel raised its wires' capacitance by 10 to 20%, and the path fell
from +1.28 to +0.57 ns at the flow's nominal extraction. With edges of
about 1 ns its delay grows fast with capacitance, so sign-off's maximum RC
took another 0.53 ns, more than the routed repair's setup margin of 0.5 ns
covers. The runs below looked for the cause and a fix.

==========================================  ================  ================  ==============
run                                         path at nominal   sign-off setup    cells added
==========================================  ================  ================  ==============
release 1.2                                 +1.28 ns          +0.313 ns         \-
spares                                      +0.57 ns          +0.040 ns         700
spares, no groups in the north channel      +1.52 ns          not run           600
spares, link groups moved off the lanes'    +0.39 ns          -0.204 ns         700
pins
spares, routed setup margin 0.6 ns          +3.36 ns          +0.154 ns         1,430
spares, routed slew held to about 1 ns      +1.83 ns          +0.264 ns         1,068
==========================================  ================  ================  ==============

Leaving the north channel empty would put cells about 770 um from a spare. Moving
the groups along the channel only moved the loss, and a similar move left
a hold miss of 0.051 ns after global routing once, which stops the
routing stage. The fix kept is in the routed repair (24719d0): its slew
margin of 60% holds every net to about 1 ns, which buffers or sizes the
few hundred slow nets whose delay the maximum RC moves most. It costs 368
cells over the spares' own 700 and restores most of the setup margin. The
worst setup path is then ``link_hold`` to a lane register, a port path that
the spares in the channel also slowed, from +0.49 to +0.38 ns at nominal.
The excepted endpoints rise by the 112 spare flops' scan inputs, which the
functional case analysis excepts like every other flop's.

Open
----

* ``rebuilt`` fails until the hand-off views of the new layout are
  committed, and ``record`` until a run with ``--record`` writes the new
  figures. Both belong to the release run.
* The clock skew of ``clk_pix`` at sign-off's parasitics (``make
  clock-branches``) is 0.316 ns against release 1.2's 0.246 ns, over the
  0.25 ns that *Floorplan*, section Clock structure, expects. The earliest
  registers are behind the slice 3 gate (2.543 ns) and the latest behind the
  rate-buffer write gates of slices 1 and 2 (2.859 ns). Sign-off's clock
  checks and every slack pass, but the skew was not brought back. The tree
  builder now uses inverter pairs as well as buffers, so the levels counted
  from the pin rise from 17 to 24 on ``clk_pix`` and from 13 to 17 on
  ``clk_link``. A tree of buffers alone gave the same skew at the flow's
  extraction (0.221 ns) and was not kept.
* Hold at sign-off fell from +0.099 to +0.064 ns (a scan path into a BIST
  collar at the fast corner). It is positive, and no target sets a margin.
