Integration
===========

The block is handed over as one hard macro, ``rawc``, flat, in IHP SG13G2,
2,324.64 x 1,462.86 um. It sits between the column readout multiplexer on its
south side and the long wires to the lane merger on its north side, and it
takes its supply from the chip's TopMetal2 trunks at its west and east edges.
This chapter tells you what you receive and what the chip must provide.
Every figure names the run that made it.

The current release is 1.5, a new layout of release 1.4's RTL in two speed
grades. The 120 MHz grade runs ``clk_pix`` at 8.333 ns and ``clk_link`` at
8.0 ns as before, and the 144 MHz grade runs them at 6.944 and 6.667 ns,
which carries 4096 x 2160 at about 115 fps. Both grades sign off the same
final database, so one GDS, abstract, netlist and set of parasitics serve
both, and each grade has its own timing models, constraints and IR map
(section Views). The outline, pins, taps and abstract are release 1.0's,
which the views' check proves, so your floorplan of the block stays as it
was. Choose the grade by the clocks that your chip gives the block, and
time it with that grade's views. The figures of this chapter are release
1.7's, from the whole sign-off of 2e66de4's layout at both grades with the
project's checks and power cases, unless they name another release.

Release 1.4 has release 1.3.2's function with H4 bit 28, which reports a
frame start after a vertical blanking under 64 cycles (section Row rules and
vertical blanking), spare cells placed by their reach by drive, and six
buffers in each slice clock chain (``runs/release_1_4.rst``).

Release 1.3 has release 1.2's function with the rows of the last frame in
H4 bits 27:16 (*Interface*, section Rows of the last frame) and clock gates
in every unit that idles, built with 560 spare cells placed on a reach of
500 um (``runs/release_1_3.rst``). Releases 1.3.1 and 1.3.2 add H4 bit 11
to it. Release 1.3.1 was laid into release 1.3's final database by a
functional ECO of 46 cells, so its base layers differ from release 1.3's
(``runs/eco_row_rules.rst``). Release 1.3.2 was laid into the same
database in the metal and via layers alone, on 60 spare cells, so wafers of
release 1.3 held before the first metal can take it
(``runs/eco_row_rules_metal.rst``). Its CRC registers keep +0.141 ns of
setup slack, and it has used the XOR-type spares by the status unit. A new
start takes every mask and can take release 1.4, which has release 1.3.2's
function with bit 28 added and every spare free.

=========  ==========================  ===========================================
release    views                       built by
=========  ==========================  ===========================================
1.5        ``views/`` (120 MHz grade)  ``make views``
           ``views/grade-144/``        ``make views GRADE=144``
           (144 MHz grade's models)
1.4        ``views/`` at its tag       ``make views`` at its tag
1.3.2      ``views/release-1.3.2/``    ``make eco-views ECO=row_rules
                                       ECO_LAYOUT=metal`` at its tag
1.3.1      ``views/release-1.3.1/``    ``make eco-views ECO=row_rules`` at its
                                       tag
1.3        ``views/release-1.3/``      ``make views`` at its tag
1.0        ``views/release-1.0/``      the abstract that every release keeps
=========  ==========================  ===========================================

Views
-----

You build every view of the 120 MHz grade with ``make handoff``, which
reads the final database and writes the views to ``build/handoff/``, and
those of the 144 MHz grade with ``make handoff GRADE=144``, which writes
them to ``build/handoff-144/``. It takes about nine minutes,
most of them in the sign-off extraction, power and IR analysis that it runs
on the final DEF. ``make views`` copies the abstract and timing models to
``views/``, and ``make views GRADE=144`` copies the 144 MHz grade's models to
``views/grade-144/``. They are committed, and each grade's sign-off fails
when its committed copies differ from the built ones. ``scripts/check_views`` holds the views
to one another and to the database, and the abstract to release 1.0's
(``views/release-1.0/rawc.lef``), which it must equal in size, pins and
obstructions. You can therefore keep the 1.0 abstract in your floorplan and
take only the new GDS, netlist, SPEF and timing models. The views of an
earlier release are built from its release commit (README, Releases).

===================  ==========================  ====================================================
view                 file                        made from
===================  ==========================  ====================================================
GDS                  ``rawc.gds``                the signed-off ``final.gds``, copied
LEF abstract         ``rawc.lef``                the final database, class BLOCK, with Metal1 to
                                                 Metal5 and TopMetal1 blocked over the die
Liberty              ``rawc_slow.lib``,          the routed database with sign-off's parasitics,
                     ``rawc_fast.lib``,          one session a mode and corner (section Timing
                     ``rawc_shift_slow.lib``,    models by mode)
                     ``rawc_shift_fast.lib``
netlist              ``rawc.v``,                 the final database, without and with fill, decap
                     ``rawc_physical.v``         and antenna cells (the second with supply pins)
SPEF                 ``rawc_slow.spef``,         sign-off's extraction of the final layout
                     ``rawc_fast.spef``
SDC                  ``rawc_func.sdc``,          each mode's clocks, port budgets and case analysis
                     ``rawc_shift.sdc``,         at the block's ports
                     ``rawc_bist.sdc``
IR map               ``rawc_ir_map.csv``         sign-off's static IR analysis at the virus power
===================  ==========================  ====================================================

The two grades' views come from one layout. The GDS, abstract, netlists and
parasitics are the same file for both. The timing models of the two grades
differ only in their ``virus_power_mw`` attribute and in rounding, and the
constraints and the IR map are each grade's own:

=============================  ==================================  ==================================
view                           120 MHz grade                       144 MHz grade
=============================  ==================================  ==================================
clocks, ``clk_pix`` /          8.333 / 8.0 ns                      6.944 / 6.667 ns
``clk_link``
port budgets (func, bist)      ``pix_*`` 3.75 ns in, ``link_*``    ``pix_*`` 3.125 ns in, ``link_*``
                               5.2 ns in and out                   4.334 ns in and out
Liberty                        ``views/rawc_*.lib``                ``views/grade-144/rawc_*.lib``
SDC                            ``build/handoff/rawc_*.sdc``        ``build/handoff-144/rawc_*.sdc``
IR map                         ``build/handoff/rawc_ir_map.csv``   ``build/handoff-144/rawc_ir_map.csv``
                               at 107.44 mW                        at 128.93 mW
frame averages                 68.08 mW at 96 fps, 26.71 mW at     81.56 mW at 115 fps, 28.29 mW at
                               30 fps                              30 fps
=============================  ==================================  ==================================

A model's name stays ``rawc_slow.lib`` or ``rawc_fast.lib`` in both grades,
where the corner is in the name and the grade in the folder, so that you do
not take a grade for a corner.

The setup and hold checks of the timing models already contain the block's
5% derates. Their clock-to-output and clock-tree arcs do not, so derate the
rawc instance as you derate any other cell. With that, every model agrees
with timing of the full block in its mode within 1% of the path delays at
both corners, and the build fails otherwise.

Timing models by mode
---------------------

Time each mode with its own SDC and the models in this table, one corner
per analysis. All models have the cell name ``rawc`` and the same pins, so
you swap the library and keep the netlist.

=====  ===================================  =========================  ==================
mode   case values                          models                     SDC
=====  ===================================  =========================  ==================
func   ``test_mode`` 0, ``scan_en`` 0       ``rawc_slow.lib``,         ``rawc_func.sdc``
                                            ``rawc_fast.lib``
shift  ``test_mode`` 1, ``scan_en`` free    ``rawc_shift_slow.lib``,   ``rawc_shift.sdc``
                                            ``rawc_shift_fast.lib``
bist   ``test_mode`` 0, ``scan_en`` 0,      ``rawc_slow.lib``,         ``rawc_bist.sdc``
       BIST ports selected inside           ``rawc_fast.lib``
=====  ===================================  =========================  ==================

In the shift models ``scan_en`` is left free, as the shift SDC leaves it,
so that one model times both the shift and the capture between shifts.
``scan_en`` then carries setup and hold arcs against both clocks, which you
need to time the chip's scan enable into the block. Its setup arcs are the
longest of any input, because ``scan_en`` fans out to every scan flop
through its own buffer tree. On release 1.2's database, the last on which
they were measured, they lay 8.22 ns before ``clk_link`` and 7.63 ns before
``clk_pix`` at the pin at slow (3.06 and 2.85 ns at fast). For the shift
alone, set ``scan_en`` to 1 in your SDC. The other arcs do not depend on
it. Timed with ``scan_en`` held at 1, release 1.2's block gave every other
port check within 0.1 ps of the free case, and ``scan_en`` lost its arcs
(``runs/shift_models.rst``).

The shift models also give the resets hold arcs, because the shift SDC
times the resets as ordinary inputs against both clocks, where the
functional SDC bounds them as asynchronous inputs and checks setup only.
All other arcs equal the functional models' within 0.3 ps in release 1.4's
hand-off build, the insertion delays included. ``test_mode`` carries no arc
in any model, because every mode holds it constant, and ``scan_en`` carries
none in the functional models.

Memory BIST runs at the functional clocks with ``test_mode`` and
``scan_en`` at 0, so it has no models of its own. The BIST enables that
select the memories' BIST ports act inside the block, on no path that
reaches a port. The build times the block's ports in BIST mode with those
ports selected and holds the functional models to that timing, as it holds
every model to its own mode. The block's port timing in BIST mode equals its
functional port timing on all 372 checks at both corners, so the functional
models cover BIST with the same figures as the functional mode.

The comparisons on release 1.7's final database give these figures (the
hand-off builds of 2e66de4's layout, the same at both grades). A port figure
is the difference between the model's arc and the block's, as a share of
the delays that the arc combines. An insertion figure is a share of the
clock's latest insertion delay.

=====  ========================  ==================  ========================================  =================
mode   model                     checks              worst port difference                     worst insertion
=====  ========================  ==================  ========================================  =================
func   ``rawc_slow.lib``         372 on 186 ports    0.17% (``scan_out[0]``, +6.6 ps)          0.30%
func   ``rawc_fast.lib``         372 on 186 ports    0.38% (``pix_data[7]``, +4.9 ps)          0.54%
shift  ``rawc_shift_slow.lib``   380 on 187 ports    0.17% (``scan_out[0]``, +6.6 ps)          0.30%
shift  ``rawc_shift_fast.lib``   380 on 187 ports    0.38% (``pix_data[7]``, +4.9 ps)          0.54%
bist   ``rawc_slow.lib``         372 on 186 ports    0.17% (``scan_out[0]``, +6.6 ps)          0.30%
bist   ``rawc_fast.lib``         372 on 186 ports    0.38% (``pix_data[7]``, +4.9 ps)          0.54%
=====  ========================  ==================  ========================================  =================

Release 1.6's models differed from its block by 0.20% at most at its ports
at slow and 0.43% at fast, and by 0.33% and 0.53% in insertion delay.
Release 1.5's models differed from its block by 0.22% at most at its ports
at slow and 0.47% at fast, and by 0.34% and 0.63% in insertion delay.
Release 1.4's models differed from its block by 0.15% at most at its ports
at slow and 0.33% at fast, and by 0.27% and 0.49% in insertion delay.
Release 1.3's differed by 0.23% and 0.47% at its ports, and by 0.39% and
0.71% in insertion delay.

Every model gives the die as its area, the block's leakage at its corner
and the virus power of section Power and drop, so the shift models carry
the same figures as the functional ones. The power of the block while it
shifts has not been measured.

Pins
----

Signal pins are 0.2 x 0.72 um on Metal2 on the south and north edges and
0.72 x 0.2 um on Metal3 on the west edge, centred on the positions below
(from the final DEF). The LEF gives every pin's exact shape.

=====  =======  ==============================  ==========  =================================
edge   layer    pins                            count       position (um)
=====  =======  ==============================  ==========  =================================
south  Metal2   ``pix_data[23:0]`` (slice 0)    24          x 518.88 to 574.08
south  Metal2   ``pix_data[47:24]`` (slice 1)   24          x 1,094.88 to 1,150.08
south  Metal2   ``pix_valid``, ``clk_pix``,     3 and 1     x 1,150.56, 1,162.56, 1,174.56,
                ``pix_line``, ``pix_frame``                 1,186.56
south  Metal2   ``pix_data[71:48]`` (slice 2)   24          x 1,670.88 to 1,726.08
south  Metal2   ``pix_data[95:72]`` (slice 3)   24          x 2,246.88 to 2,302.08
north  Metal2   ``link_data[15:0]``,            16 and 1    x 214.56 to 252.96
                ``link_valid[0]``
north  Metal2   ``link_data[31:16]``,           16 and 1    x 780.48 to 818.88
                ``link_valid[1]``
north  Metal2   ``clk_link``, ``link_hold``     2           x 1,162.56 and 1,174.56
north  Metal2   ``link_data[47:32]``,           16 and 1    x 1,506.24 to 1,544.64
                ``link_valid[2]``
north  Metal2   ``link_data[63:48]``,           16 and 1    x 2,072.16 to 2,110.56
                ``link_valid[3]``
west   Metal3   ``rst_pix_n``, ``rst_link_n``,  4           y 758.52, 762.30, 766.50, 770.28
                ``test_mode``, ``scan_en``
west   Metal3   ``scan_in[7:0]``,               16          y 774.48 to 818.16, in and out
                ``scan_out[7:0]``                           alternating
=====  =======  ==============================  ==========  =================================

Keep-outs, fill and density
---------------------------

The block uses Metal1 to Metal5 and TopMetal1 over its whole area, and the
LEF blocks all six. TopMetal2 is free, so your trunks and any other
TopMetal2 route may cross the block. Keep other cells and wires out of the
die outline on Metal1 to TopMetal1. The block carries no metal fill, and the
density rules were not run on it. Your chip's fill and its density check
cover the block, as for any other area of the die. The kit's main and extra
DRC rules (862 extra rules, no marker) pass on release 1.5's GDS without
fill.

Port budgets and neighbours
---------------------------

=====  ==============================  ==================================  ================================
edge   next door                       ports                               budget
=====  ==============================  ==================================  ================================
south  column readout multiplexer      ``clk_pix``, ``pix_data``,          input delay 45%, 3.75 ns at 120
                                       ``pix_valid``, ``pix_line``,        MHz and 3.125 ns at 144 MHz,
                                       ``pix_frame``                       driven by sg13g2_buf_2, the
                                                                           clock by sg13g2_buf_8
north  wires across the die to the     ``clk_link``, ``link_data``,        input and output delay 65%,
       lane merger by the PHYs         ``link_valid``, ``link_hold``       5.2 ns at 120 MHz and 4.334 ns
                                                                           at 144 MHz, 50 fF on each
                                                                           output
west   chip test control               ``rst_pix_n``, ``rst_link_n``,      16 ns of the 40 ns shift period,
                                       ``test_mode``, ``scan_en``,         10 fF on each output
                                       ``scan_in``, ``scan_out``
east   none                            supply taps only
=====  ==============================  ==================================  ================================

In the 144 MHz grade your neighbours get 0.625 ns less on the south edge
and 0.866 ns less on the north edge than in the 120 MHz grade. The north
budget covers the wires across the die, which do not get shorter with the
clock, so check that your lane merger's paths fit in it.

The budgets are timed from the clock as it reaches the block's registers, so
your clock tree must deliver each clock to the block's pin early by the
block's insertion delay (section Clocks), as it does for any hard macro. The
minimum input delay is 0 ns against that clock. A neighbour that drives a
port harder or loads it more than the table says must be timed again against
the Liberty view.

Clocks
------

==========  ==================  =============  =============  ==========  ================
clock       pin                 func, bist,    func, bist,    shift       driver assumed
                                120 MHz        144 MHz
==========  ==================  =============  =============  ==========  ================
clk_pix     south edge, centre  8.333 ns       6.944 ns       40 ns       sg13g2_buf_8
clk_link    north edge, centre  8.0 ns         6.667 ns       40 ns       sg13g2_buf_8
==========  ==================  =============  =============  ==========  ================

Keep the pair of your grade. The 144 MHz grade's link must run at 150 MHz,
since at 125 MHz a lane would need 115% of what the link gives and the rate
buffers would overflow in every row.

The insertion delay from each clock pin to the block's sinks, from the timing
models of the hand-off build (rising edge, without the chip's derates), is
the same in both grades:

==========  ======================  ======================
clock       slow, earliest/latest   fast, earliest/latest
==========  ======================  ======================
clk_pix     0.45 / 2.46 ns          0.22 / 1.09 ns
clk_link    0.32 / 2.17 ns          0.14 / 1.02 ns
==========  ======================  ======================

The latest ``clk_pix`` sink is 0.20 ns earlier at slow than in release 1.6
(2.66 ns), and the latest ``clk_link`` sink 0.07 ns earlier (2.24 ns).
Balance your tree to the new figures. Sign-off gives the mean register
latency as 2.31 ns on ``clk_pix`` and 2.04 ns on ``clk_link`` at
slow, and its clock skew as 0.222 ns.

The earliest sinks are the SRAM clock pins, on their own short branches, and
the latest are the registers (*Floorplan*, section Clock structure). Balance
your tree to the registers' latency, which the models give as
``max_clock_tree_path``. Each clock pin drives five buffer inputs of the
block.

The two clocks are asynchronous, and the block holds its only crossings
inside. Both clocks must run during a reset, because every flop uses a
synchronous reset, and during BIST, which tests the read ports on
``clk_link``.

Supply
------

Each rail, VDD and VSS, has six taps, three on the west edge and three on the
east edge at 1/6, 1/2 and 5/6 of the core height. The taps are 20 x 20 um
TopMetal1 pins on the block's edge collectors, centred at these points (um):

====  ==================================================================
rail  tap centres (x, y)
====  ==================================================================
VDD   (10.08, 251.37), (10.08, 731.43), (10.08, 1,211.49),
      (2,270.56, 251.37), (2,270.56, 731.43), (2,270.56, 1,211.49)
VSS   (34.08, 251.37), (34.08, 731.43), (34.08, 1,211.49),
      (2,294.56, 251.37), (2,294.56, 731.43), (2,294.56, 1,211.49)
====  ==================================================================

Your TopMetal2 trunks must pass over all twelve taps and connect to them. The
block's drop is measured from the taps, so the drop in your trunks adds to
it, and the chip's own share of its IR budget must cover that.

Power and drop
--------------

Budget the block's supply from this table, for the grade that you run. All
figures are at the typical corner, on the final netlist with its extracted
parasitics, and rest on the SRAMs' typical Liberty alone, so they are
estimates. Each grade's cases run at its own pair of clocks.

=====================================  ===========  ============  ============  ========================================
case                                   1.6          1.7, 120 MHz  1.7, 144 MHz  what it rests on
=====================================  ===========  ============  ============  ========================================
power virus (sizes the supply and the  107.44 mW    105.83 mW      127.00 mW      sign-off's ``power_mw`` on the bench
IR budget)                                                                      run ``test=virus``, with 19.2 mW (144
                                                                                MHz: 23.0 mW) of rate-buffer accesses
                                                                                added
workload                               73.86 mW     72.55 mW      87.06 mW      ``make power-cases``, the bench run
                                                                                ``test=workload``: a natural image at
                                                                                6 bpp with row blanking
idle                                   7.91 mW      7.21 mW       8.65 mW       ``make power-cases``: both clocks
                                                                                running, resets released, no frame,
                                                                                ``link_hold`` low, every gate closed
4096 x 2160 frame average, highest     68.08 mW     66.83 mW      80.06 mW      workload for 2,160 rows of 528 cycles
rate (96 fps, 115 fps at 144 MHz)                                               (9.504 ms, 7.919 ms at 144 MHz), idle
                                                                                for the rest
4096 x 2160 at 30 fps, frame average   26.71 mW     25.84 mW      27.28 mW      the same, over 33.3 ms
=====================================  ===========  ============  ============  ========================================

The 1.7 figures come from the sign-off and power cases of 2e66de4's layout
at each grade, and the 1.6 figures, at 120 MHz, from those of d062380's
layout. Release 1.6's were 128.93, 88.62 and 9.49 mW at
144 MHz, release 1.5's 106.36, 72.99 and 6.96 mW at 120 MHz, release 1.4's
106.68, 73.23 and 7.22 mW, release 1.3's 106.1,
72.5 and 7.0 mW, release 1.2's 104.9, 71.6 and 6.5 mW, and release 1.1's
115.3, 83.1 and 24.7 mW (``runs/power.rst``). ``make power-cases`` computes
the frame averages from the workload and idle totals when both ran at one
pair of clock periods, and it states the periods in every report. The
workload's rows carry 66 cycles of blanking, so the frame averages slightly
understate a frame at the least blanking.

Of release 1.7's virus power, 14.15 mW is in the clock network at 120 MHz
and 16.97 mW at 144 MHz (sign-off's ``clock_power_mw``), against release
1.6's 15.13 and 18.16 mW.

==================================  ===================  ===================  ========================================
drop                                1.7, 120 MHz         1.7, 144 MHz         run and basis
==================================  ===================  ===================  ========================================
worst static drop, worst rail       0.38% (4.59 mV)      0.46% (5.51 mV)      sign-off of 2e66de4 at each grade's
                                                                              virus power, six taps a rail
worst clock-cell drop, VDD / VSS    4.34 / 4.59 mV       5.21 / 5.51 mV       clock-cell drop script on the same
                                                                              runs' IR results
==================================  ===================  ===================  ========================================

The IR map of each grade (``build/handoff/rawc_ir_map.csv`` and
``build/handoff-144/rawc_ir_map.csv``) gives every instance with its
placement and its drop on VDD and on VSS, in mV, under that grade's virus,
and its header gives the virus power. The picture shows the worst drop per
20 um tile on each rail at the 144 MHz grade's virus, the higher of the two,
from the sign-off of 2e66de4's layout.

.. image:: images/rawc_ir_drop_144.png

Scan
----

Eight chains shift on the functional clocks at the 40 ns shift period with
``test_mode`` and ``scan_en`` high. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. Ignore ``scan_out`` while ``test_mode`` is low
(*Interface*, section Ports). Time the chains with the shift models and
``rawc_shift.sdc`` (section Timing models by mode).

=====  ==========  ======  ===================================================
chain  clock       flops   first flop to last flop
=====  ==========  ======  ===================================================
0      clk_pix     1,120   slice 0 BIST collar to slice 0 rate control
1      clk_pix     1,120   slice 0 row buffer to a note pointer of slice 0's
                           rate buffer
2      clk_pix     1,120   slice 1 BIST collar to a spare flop of the south
                           group (``spare_shared_south_sdfrbpq_1``)
3      clk_pix     1,120   a spare flop of the south group
                           (``spare_shared_south_sdfrbpq_2``) to slice 2
                           packer
4      clk_pix     1,120   slice 2 packer to slice 2 rate control
5      clk_pix     1,120   slice 2 rate control to slice 3 packer
6      clk_link    672     slice 1 rate buffer's read side to slice 0 rate
                           buffer's read side
7      clk_link    673     slice 3 BIST collar's link side to a spare flop of
                           lane 3 (``spare_link_3_sdfrbpq_2``)
=====  ==========  ======  ===================================================

Every register is in a chain, those of the row count (release 1.1), of the
clock gates' enables (release 1.2), of H4 bits 11 and 28 and of the
status notes in flight (release 1.6) included, and so are the 136 spare
flops of release 1.4 (*Floorplan*, section Spare cells). A spare flop's
``D`` is tied low, so it shifts like any other flop and captures 0. The
chains serpentine across the die, so a chain between two named units passes
through the shared units and the slices between them.

The chains are stitched by location after placement, so their order follows
the layout. ``build/pnr/reports/scan_chains.txt`` lists each chain's flops in
order. The project's scan shift simulation shifts a pattern through every
chain of the final netlist (``make final-checks``).

Memory BIST
-----------

Writing 1 to the BIST register (*Interface*, section Registers) starts March
C- on all 16 memories at the functional clocks, the row buffers and the rate
buffers' write ports from ``clk_pix`` and the read ports from ``clk_link``.
The test takes 10,240 to 20,000 ``clk_pix`` cycles, and a frame start during
the test is refused (H4 bit 6). The result stands in H4 of every later
header of each lane until the next test: bits 2:0 for the slice's three row
buffers, bit 3 for the rate buffer's write port, bit 4 for its read port and
bit 5 once a test has completed. The faulty-memory run of the testbench
(``test=memfault``) shows that a fault in any one macro sets exactly that
macro's bit.

Link hold
---------

``link_hold`` may change in any cycle, and the block loses no word however it
toggles (*Interface*, section Lanes). Once a lane has run dry, showing
``link_valid`` low in a cycle in which ``link_hold`` is low, and
``link_hold`` has stayed low since, ``link_hold`` may stay high for 1,000
``clk_link`` cycles at any budget, with any legal table and image, which is
8 us in the 120 MHz grade and 6.67 us in the 144 MHz grade. Count your lane
merger's longest hold in cycles, since 8 us at 150 MHz would overflow the
buffer.

The figure is derived at 8 bpp, the largest budget. When the lane runs dry,
its rate buffer holds at most the 3 words of the last ``clk_pix`` cycles
that the read side does not see yet. While ``link_hold`` stays low after
that, the link drains 0.52 words a ``clk_pix`` cycle, faster than the budget
line rises, so the buffer holds at most those words and the lead of the
committed bits over the budget line. That lead is under 19 words, and near
a row end the committed bits can lag the line by up to 3 words (*Codec and
bitstream*, section Rate control). A hold of 1,000 ``clk_link`` cycles lasts
960 ``clk_pix`` cycles, of which at least 16 are row blanking, so the budget
line advances by at most 472 words in it, and a frame start adds 6 header
words. The buffer therefore holds at most about 503 of its 512 words when
the hold ends. After it the link again drains faster than the line rises
and the lead cannot grow past the same 19 words, so the level stays under
that figure and falls by about 19 words per row at 8 bpp with the least row
blanking, because the
link gives 275 words in a row time and the slice writes 256. After a full
hold the lane therefore runs dry again after about 26 rows (114 us at 120
MHz, 95 us at 144 MHz).

A longer hold overflows the rate buffer. The slice then writes nothing more
until the next accepted frame start, the lane carries the words written before
the overflow, and the next header reports it in H4 bit 7.

Row rules and vertical blanking
-------------------------------

The sensor must keep the timing rules of the pixel bus (*Interface*,
section Pixel bus). A row is 512 cycles with ``pix_valid`` and ``pix_frame``
high, rows are at least 16 cycles apart, and ``pix_frame`` must stay low for
at least 64 ``clk_pix`` cycles (533 ns) between frames. Two bits of H4
report breaks of these rules. Both were reserved and 0 before their
release, and the CRC in H5 covers them like the rest of H4, so a receiver of
releases 1.0 to 1.3.2 that checks the CRC and ignores reserved bits reads a
1.4 stream unchanged.

Bit 11 (from release 1.3.1) is set when the accepted frame before the
header broke the row rules, with a cycle of a running row that has
``pix_valid`` or ``pix_frame`` low, or a second line mark inside a running
row. The row is still coded as if its missing cycles were valid. The bit is
the same on every lane that sends a header and 0 in the first header after
a pixel reset. A short row blanking or vertical blanking does not set it,
and after a link reset the rest of the frame is not checked. When the
header that should carry it is not sent, because every slice is disabled in
its frame or a link reset cuts it, the bit is lost (*Interface*, section
Row rules).

Bit 28 (from release 1.4) reports a short vertical blanking. A frame start
ends the frame before it in every slice, and after a blanking under 64
cycles the last row of that frame may not yet have reached its rate buffer.
The block therefore needs 64 cycles of vertical blanking to leave every lane
frame whole. A start after a shorter blanking is still accepted, each slice
notes it, and the slice's next header carries bit 28. The note is cleared
once a header that carries it has left whole, as bits 6 to 10 are, so a
slice that is disabled in the frame of that start reports it in its first
header after it. On a lane whose header carries bit 28, the lane frame
before that header may end early, and its words are then a prefix of that
frame. The bit tells you that the blanking broke the rule, not that words
were lost. A pixel reset sets the blanking count to 64 and clears the notes,
and *Interface* gives the cycles around the reset in which ``pix_frame``
still counts.

If your sensor can break the vertical blanking rule, note that the header
after a cut lane frame comes earlier than counting places it. Your receiver
must then also find that header by its sync word and CRC, as after a reset
(section Finding a header).

Finding a header
----------------

In normal operation a receiver frames each lane by counting. Every frame is
the six header words followed by ``8Q`` words per row (*Codec and bitstream*).
The header does not carry the number of rows, so the receiver takes it from
the sensor's mode (2,160 rows).

After a reset or an overflow the receiver searches for a header. It joins
each pair of consecutive 16-bit link words into a 32-bit candidate, high half
first, at every 16-bit position, because a reset can cut a word in half. A
candidate equal to the sync word ``0x52415743`` opens a header if the CRC-32
of it and the next four words equals the sixth word (polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, no final
inversion). The CRC rejects a sync word that appears by chance in row data.
The receiver then reads the budget *Q* from H1 and counts again.

Resets
------

==============  ==========================================  ==========================
reset           clears                                      least length
==============  ==========================================  ==========================
``rst_pix_n``   slices, configuration, BIST, status         8 ``clk_pix`` cycles
``rst_link_n``  link side, both pointers of each rate       8 ``clk_pix`` cycles
                buffer
==============  ==========================================  ==========================

* Hold either reset low for at least 8 ``clk_pix`` cycles (67 ns), with both
  clocks running. *Architecture*, section Resets, derives that length.
* Either reset may come at any time, alone or with the other.
* While a reset is active, ``link_valid`` is low and the pixel bus is ignored,
  apart from the first cycles after a reset port falls, in which words of the
  frame that the reset cuts can still move and a packet or frame start can
  still be taken (*Interface*, section Resets).
* A pixel reset returns the configuration registers to their reset values, so
  the sensor must send its configuration packets again before the next frame.
  A link reset keeps the configuration.
* A packet or frame start in the ``clk_pix`` cycle in which ``rst_pix_n``
  rises or in the two cycles after it is ignored, and one from the fifth cycle
  after the rise on is accepted.
  The same holds after ``rst_link_n``, because the pixel side also ignores
  the bus while its copy of the link reset is active and for two cycles
  after.
* After any reset each lane restarts with a header, and the words received
  before it are a prefix of the frame that was cut.

Models behind the figures
-------------------------

Every timing figure rests on the kit's SRAM Liberty models, which are
abstract. The kit's fast SRAM models are at -55 C while the fast corner of the
cells is at -40 C, and the SRAM abstracts carry no antenna figures beyond
their LEF. The power figures rest on the typical corner alone, and the
rate-buffer access power that the virus asks for but the design cannot make
at 8 bpp (4.79 mW per rate buffer) comes from the typical macro model. The
drop figures rest on the block's own grid with ideal taps.
