Trial placement
===============

This run took the ``GROUP_SIZE`` 2 netlist, the RTL's default, through the
floorplan, the scan flop swap, the first power grid, global placement, scan
stitching, repair and detailed placement, with ``make ci-flow``. Timing is at
the slow corner from estimated parasitics, with ideal clocks, 5% derates and
the specification's uncertainties, so hold into the macros is not yet
meaningful.

Floorplan
---------

The die is 2,289.60 x 1,440.18 um and the core 2,269.44 x 1,417.50 um
(1.601:1), set in ``flow/settings.tcl`` from the 52% rule on the trial
netlist. The macros and their 10 um halos take 1,783,976 um2 of the
3,216,931 um2 core, which leaves 1,432,956 um2 free.

=======  ==============  =============================================================
band     height (um)     contents
=======  ==============  =============================================================
south    696.5           three tiers of four row buffers, an 80.8 um channel between
                         tiers 1 and 2, 150.7 um gaps between the columns
middle   158.2           no macros
north    562.7           the 2 x 2 rate buffers, 40.3 um apart, a 41.1 um channel at
                         the north edge and a 60 um channel above the middle band
=======  ==============  =============================================================

The power grid gives each rail a 5.2 um Metal5 strap every 22.68 um across
the whole width (23.1% of the layer for VDD, 22.7% for VSS), 8 um TopMetal1
straps every 80 um, a 20 um TopMetal1 collector of each rail on the west and
east edges, and six TopMetal1 taps per rail at 1/6, 1/2 and 5/6 of the
height.

Cells and utilization
---------------------

================================  ==========  ============
netlist                           cells       area (um2)
================================  ==========  ============
synthesized, without macros       36,841      637,507
placed, without macros            43,944      795,743
  of which scan flops             7,470       474,863
  of which buffers and inverters  12,424      81,581
  of which tie cells              1,437       10,429
================================  ==========  ============

The placed cells fill 55.5% of the free area. The trial netlist with scan
flops filled 52.1%. The rest comes from the repair buffers, the scan enable
tree (1,068 buffers), the tie cells that repair gives each group of reset
pins, and the upsizing of the timing repair.

Density per region
------------------

Every region stays under its budget of 65% of its free area (design review,
R1), so no region or soft blockage is needed beyond the placer's target
density of 0.62. The table comes from ``scripts/check_floorplan --table``,
with slice *s* as the *s*-th quarter of the core's width.

======  =====  ==============  ==============  =======
band    slice  free area um2   cell area um2   density
======  =====  ==============  ==============  =======
south   0             118,339          62,673   53.0%
south   1             118,339          68,978   58.3%
south   2             118,339          62,516   52.8%
south   3             118,339          65,532   55.4%
middle  0              89,779          47,955   53.4%
middle  1              89,779          52,439   58.4%
middle  2              89,779          49,353   55.0%
middle  3              89,779          52,459   58.4%
north   0             248,419         138,047   55.6%
north   1              51,822          30,632   59.1%
north   2              52,307          29,837   57.0%
north   3             247,935         135,323   54.6%
======  =====  ==============  ==============  =======

The south band fills 54.9%, the middle band 56.3% and the north band 55.6%
of their free areas.

Scan
----

The 7,470 flops split into 6,181 on clk_pix and 1,289 on clk_link. Six
chains of 1,030 or 1,031 flops take clk_pix and two of 644 or 645 take
clk_link, which gives the shortest longest chain of any split. No chain mixes
clocks or ends on a synchronizer's first stage. scan_en drives a tree of four
levels (934, 117, 15 and 2 buffers).

Timing after detailed placement
-------------------------------

===== ========== ========= ========= ========= =========
mode  group      setup WNS setup TNS hold WNS  hold TNS
===== ========== ========= ========= ========= =========
func  clk_pix     +0.434    0.000    -0.609    -119.5
func  clk_link    +0.164    0.000    -0.414     -13.1
func  crossings   +5.666    0.000
shift clk_pix    +15.848    0.000    -0.609    -119.5
shift clk_link   +11.525    0.000    -0.414     -13.1
shift crossings   +5.666    0.000
bist  clk_pix     +0.434    0.000    -0.609    -119.5
bist  clk_link    +0.164    0.000    -0.414     -13.1
bist  crossings   +5.666    0.000
===== ========== ========= ========= ========= =========

Times are in ns. The crossings are the 8.0 ns bounds on the Gray pointers and
the BIST handshakes. The bist mode times the same paths as func here, because
the macros' Liberty does not make its arcs depend on the BIST enables.

The worst setup paths are the macros' read paths, as budgeted: rate-buffer
read data into the BIST collar's ``b_capture`` (+0.16 ns) and row-buffer read
data into ``a_capture`` (+0.43 ns). Between flops the worst are
``u_predict.ahead_gradient_wrap`` and ``u_mbist_collar.a_fail`` (+0.72 ns)
on clk_pix, and on clk_link the north ports, ``link_data`` and ``link_valid``
(+1.22 ns against the 2.56 ns budget). Every hold miss is into a macro input
(``A_DIN``, ``A_BIST_DIN``, ``B_BIST_DIN``, ``B_ADDR``), which needs 0.89 to
1.03 ns of hold at this corner and is met by the early macro clock of the
clock tree stage (design review, R4), not here. The worst paths of each mode
are in ``build/pnr/reports/timing_MODE.txt``.

Cause and fix
-------------

The first grid put the Metal5 straps over the macros alone. pdngen could not
take the Metal1 rails and the Metal5 straps in one grid (both run
east-west), and in a second pass it dropped every strap that lay on its own
stacks from the rails to TopMetal1 as floating. The straps are now centred on
rails of their own net, so they clear the other net's stacks, and the flow
draws again the straps that pdngen drops. Metal5 coverage per rail went from
10 to 18% (over macros only) to about 23% across the whole width, and
``check_power_grid`` passes on both rails.

With one repair before legalization, detailed placement moved cells up to
272 um out of the crowded channel at the north edge, and the write path of
slice 1's rate buffer (``u_sent_sync.stage2`` through the Gray decode and
``wr_full`` to the 41 enables of ``write_data_q`` and ``write_address_q``)
fell to -0.72 ns. A second repair after legalization closed it. These runs
were on the ``GROUP_SIZE`` 4 netlist.

=====================================  =============  ==============
step                                   clk_pix WNS    clk_link WNS
=====================================  =============  ==============
one repair, then legalization          -0.722         +0.125
repair, legalization, repair again     +0.511         +0.122
=====================================  =============  ==============

The scan enable net had first been left to the repair, which in functional
mode sees scan_en as a constant and chained 1,474 buffers up to 50 deep. The
flow now builds the tree itself, four levels deep.

When the outline shrank for the ``GROUP_SIZE`` 2 netlist, the floorplan
check failed on four ``pix_data`` pins of slice 3, which had run past the
east edge of its stripe. The pins of each slice are now centred in the part
of the stripe east of its column.

The RTL's ``wr_full`` decode is still the longest logic behind a
synchronizer, and it fans out to every write register of the rate buffer. A
registered full flag, or a registered binary copy of the synchronized sent
pointer, would take it off the critical list.

Run time
--------

Each step's time in the last whole run, with other work on the machine. A
run on an idle machine took 2 min 10 s.

=============================  ======
step                           time
=============================  ======
synthesis                      11 s
floorplan and macros           1 s
scan flop swap                 1 s
power grid                     3 s
global placement, stitching    23 s
repair, detailed placement     21 s
timing, three modes            5 s
equivalence                    14 s
early sign-off                 72 s
floorplan check                7 s
whole ``make ci-flow``         2 min 35 s
=============================  ======

Checks
------

The equivalence checker proved the placed netlist equal to the RTL with
scan_en and test_mode held at 0, from both resets. The RTL's case statements
leave some arms open (x), so the proof lets the netlist choose those values.
The early sign-off passed lock, sdc, constrained and exceptions in all three
modes. The floorplan check passed, after it had failed once on the real
misplaced pins above. It was also run on two damaged copies of the placed
DEF: with ``pix_data[5]`` moved to the west edge it failed on the pin's edge
and on its slice's stripe, and with one flop's scan input cut it failed on
that chain, on the flops left off the chains and on the clk_pix balance
(exit status 1 both times).

Not checked in this run: routing, the clock tree and its macro clock lead,
hold, static IR drop, DRC and LVS.
