Clock trees, routing and first sign-off
=======================================

These runs took the placed database of the ``GROUP_SIZE`` 2 netlist
(``build/pnr/6_detail_place.odb``) through ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``, then merged the
GDS with ``flow/gds_merge.py`` and ran the whole sign-off. The layout tool ran
on 4 or 8 threads. Timing in the flow is OpenSTA on estimated wires up to
global routing and on the nominal extraction after it, in every mode at the
slow and fast corners. Sign-off extracts again with 12% more capacitance at
the slow corner and 12% less at the fast one, so its figures are the ones
that count. Every figure that rests on the SRAMs' abstract Liberty models is
an estimate.

Results per stage
-----------------

Setup is at the slow corner, hold is the worse of the two corners, both the
worst over clk_pix and clk_link and over the three modes. Times are in ns and
areas are standard-cell areas without the macros.

===================  =======  =====  ========  =====  ==========  ====  ==========  ======  =========
stage                WNS      TNS    hold WNS  hold   overflow    DRC   area (um2)  cells   run time
                                               TNS    (gcell
                                                      edges)
===================  =======  =====  ========  =====  ==========  ====  ==========  ======  =========
detailed placement   +0.164   0      -0.609    -132   n/a         n/a   795,743     43,944  n/a
clock trees          +0.247   0      +0.057    0      n/a         n/a   839,289     46,916  70 s
global route         +0.224   0      +0.040    0      7           n/a   859,969     49,766  2 min
detailed route       +0.059   0      +0.009    0      n/a         0     859,969     49,766  1 min
routed repairs       +0.317   0      +0.114    0      n/a         0     866,481     50,636  113 s
===================  =======  =====  ========  =====  ==========  ====  ==========  ======  =========

The hold repair in every mode ahead of global routing added 2,850 cells,
most of them for the 0.15 ns of extra hold margin at the input registers and
for the scan paths of shift mode. The routed repairs buffered the 16 scan
ports and repaired on the nominal extraction with a setup margin of 0.3 ns,
which added 870 cells.

The global route left 7 gcell edges with more wires than tracks, beside the
west collector at (43.2, 676.8) um where the new port buffers of the test
pins stand, and 6,819 edges over the reduced capacity that the router plans
with (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The detailed route ended
with no violation and no antenna violation on Metal1 to Metal5, with fill
cells (no decap) placed before it.

Clock trees and the early macro clock
-------------------------------------

The tree builder takes a negative latency on a macro clock pin as skew to
build. With the floorplan's leads of 0.90 and 1.00 ns asked, it built only
0.69 to 0.76 ns at the row buffers and 0.79 to 0.87 ns at the rate buffers at
the slow corner (0.27 to 0.41 ns at the fast corner). The asks are now 1.15
and 1.17 ns. Set in a session with all three modes, the latencies were
ignored and the macros came 0.13 to 0.2 ns late, so the tree is built in a
session of the functional mode alone.

In the first full route the lead collapsed at three rate buffers once the
clock was routed globally. The clk_link root buffer sat in the gap inside the
rate-buffer array and drove the four macro leaves directly, and its net grew
from 0.34 pF estimated to 0.97 pF routed, because over a macro only Metal5
is free. A leaf then read 1.05 ns at the fast corner, hold fell to -0.61 ns
at ``B_BIST_DIN``, 220 macro inputs were under 0.1 ns, and hold repair spent
1,715 buffers without closing. Tree wires are now cut at 300 um. A limit of
160 um also held the lead but took the register tree to 4.0 ns at the slow
corner and needed 915 hold cells.

==================  ======  ===============  ==================  ========================
macros              corner  lead, mean       lead, least path    least hold slack, final
==================  ======  ===============  ==================  ========================
row buffers (12)    slow    0.86 to 0.94 ns  0.82 ns             0.59 ns
row buffers (12)    fast    0.36 to 0.39 ns  0.34 ns             0.23 ns
rate buffers (4)    slow    0.96 to 1.00 ns  0.83 ns             0.50 ns
rate buffers (4)    fast    0.41 to 0.42 ns  0.35 ns             0.22 ns
==================  ======  ===============  ==================  ========================

The lead of a path is its launch register's clock latency less that of the
macro clock pin, read off the path with derates. Every macro input met hold
by more than 0.1 ns after the first tree, so no hold buffer into a macro is
needed (design review, R4). ``build/pnr_back/reports/macro_hold_*.txt`` has
the slack into every macro pin at both corners. The port registers lie
within 0.04 ns of their clock's mean arrival at both corners, against a
window of 0.5 ns. The cost is the tree's depth: the registers of clk_pix see
3.0 ns at the slow corner and those of clk_link 2.1 ns, and the clk_pix tree
is 30 levels deep.

First sign-off
--------------

``signoff run signoff/rawc.toml --out build/pnr_back/signoff -j 8`` ran on
the first full layout (before the port buffers, with the hold margin of
0.05 ns everywhere). It passed lock, design, bench, size, coverage, mutants,
placement, grid, antenna, routing, corners, macros, clocks, sdc and lvs.
These failed:

Seven checks stopped at the netlist reader (rtl, structure, crossings, equiv,
gatesim, power and ir), and four more failed:

=============  ===============================================================  ==========================================
check          report                                                           cause
=============  ===============================================================  ==========================================
netlist        ``ERROR: Cannot add cell \scan_enable_0_0 because a signal with  The scan enable tree named each buffer and
               the same name was already created``                              its net alike, and 872 nets in all shared
                                                                                a name with an instance.
parasitics     ``867 of 46768 loaded nets have no or partial parasitics:        The same names.
               scan_enable_0_0 ...``
electrical     ``port_buffers: 112 ports meet logic with no buffer or pad``     No port had a buffer of its own.
electrical     ``slew: 3 pins over; worst _56543_/B1 2.641 ns (at most          Long nets in a BIST collar, under the
               2.507)``, ``capacitance: 8 pins over; worst rebuffer7198/Y       limits on the nominal extraction but not
               368.8 fF (at most 300)``                                         on sign-off's 12% more.
slack          ``setup/func/slow: -0.20824 ns, ...mbist_collar.expected_d2[0]   The same long nets, with slews of 1.2 and
               to ...mbist_collar.a_fail``                                      1.6 ns on the path.
slack          ``hold/func/slow: -0.1255 ns, pix_data[76] to ...port_pixels     The input is timed against a reference
               [4]; 24 of 16556 endpoints miss``, fast -0.031 ns                register far across a 3 ns tree, and the
                                                                                derates on the unshared part exceed the
                                                                                flow's 0.05 ns margin.
=============  ===============================================================  ==========================================

Changes after the first sign-off:

* The clock tree stage renames every net that shares its name with an
  instance. The scan stitching should name them apart in the first place.
* The clock tree stage puts a buffer on every signal port but the clocks
  and the scan ports (171 ports). The scan ports stay bare, because the
  constraints find a chain's clock from the flop on the port's net.
* The registers behind ``pix_*`` and ``link_hold`` get 0.15 ns of hold
  margin beyond the flow's 0.05 ns, and the macros 0.1 ns, through extra hold
  uncertainty in the flow's sessions only.
* The routed repairs stage repairs slew, load and timing on the extracted
  layout with margins of 15% and 0.15 ns, which cover sign-off's maximum RC.

Second sign-off
---------------

The rebuilt layout, with the scan ports still bare and a setup margin of
0.15 ns in the routed repairs, was checked with ``signoff run
signoff/rawc.toml --only logic,timing,layout,decks,gatesim,goals,record --out
build/pnr_back/signoff_only -j 4``, since the RTL, the bench and the mutants
had not changed. Size, placement, structure, grid, antenna, equiv,
crossings, parasitics, corners, macros, power, constrained, exceptions,
clocks, sdc, routing and rtl passed. These failed:

=============  ===============================================================  ==========================================
check          report                                                           cause
=============  ===============================================================  ==========================================
electrical     ``port_buffers: 16 ports meet logic with no buffer or pad        The scan ports were left bare for the
               between: scan_in[0], ...``                                       constraints of that time.
slack          ``setup/func/slow: -0.023118 ns, ...row_buffer.capture_select    A 273 fF net with a 1.34 ns slew, which
               [0] to ...predict.ahead_gradient_wrap[0]``, bist alike           the flow read 0.21 ns better on the
                                                                                nominal extraction.
slack          ``hold/func/fast: -0.028194 ns, scan_in[1] to ...packer.pack     A bare scan input, whose net was
               _padding[5]/SCD``, shift and bist alike                          dont_touch, so no hold cell could go in.
ir             ``power.sources: ['TopMetal1', 2280.56, 251.37] lies on no       The sources had been set for the new
               wire of VDD``                                                    outline while the database has the old.
=============  ===============================================================  ==========================================

The constraints now find a scan port's clock through its port buffer, so the
routed repairs stage buffers the 16 scan ports on the routed database, gives
the scan inputs' registers the same 0.15 ns of extra hold margin as the other
inputs, and repairs with a setup margin of 0.3 ns. The sources went back to
the taps of this database.

Third sign-off
--------------

The layout after these repairs was checked with the same groups into
``build/pnr_back/signoff_eco``. Every check of the logic, timing, layout and
decks groups passed, gatesim included (18 of 18, BIST on all 16 macros in the
final netlist). DRC ran the kit's main rules only, since the configuration
had meanwhile set ``[decks] extra_rules = false``. Goals and record failed
for reasons outside the layout: an ``--only`` run without the bench measures
no ``bench_pixels_per_cycle``, and ``runs/signoff.csv`` has no row until a
whole run with ``--record``.

===========================  ===============  ===============  ===============
figure                       first sign-off   second           third
===========================  ===============  ===============  ===============
setup slack, slow            -0.208 ns        -0.023 ns        +0.185 ns
hold slack, worst corner     -0.126 ns        -0.028 ns        +0.107 ns
ports without a buffer       112              16               0
slew and load misses         3 and 8          0                0
static drop, VDD and VSS     not run          not run          0.69% and 0.42%
power at the virus           not run          passed           121.3 mW
clock latency, skew          n/a              n/a              3.26 ns, 0.23 ns
cells, cell area             46,048, 845,182  50,558, 865,792  50,636, 866,481
===========================  ===============  ===============  ===============

Areas are in um2. The drop of 8.3 mV at VDD is under the clock cells' limit
of 14.4 mV as well, which the project's own script judges per cell.

Not checked
-----------

The kit's extra DRC rules were not run on the final layout. On the first
layout the main rules and three of the six extra-rule tiles had no marker,
and the other tiles were stopped after 45 minutes to free the machine for
the rebuilt layout. The first sign-off's whole run was therefore not seen to
its end, and no whole run has been made on the final layout. The layout
rests on the placed database of the outline before RTL freeze (core
2,269.44 x 1,417.50 um). The frozen outline (2,304.48 x 1,440.18 um) needs
the whole back end run again.

Clean rebuild at the frozen outline
-----------------------------------

After RTL freeze the outline was set from the frozen netlist's placed cell
area (core 2,304.48 x 1,440.18 um), the ports were buffered in the clock-tree
stage (the scan ports too, since the constraints now find a scan port's flop
through its buffer), and the whole flow ran again from an empty build folder:
synthesis, floorplan, placement, ``make cts route eco finish``, then
``signoff run signoff/rawc.toml --out build/pnr_back/signoff -j 8``. A first
attempt that buffered the ports at detailed placement instead gave clk_link a
6.9 ns tree at the slow corner and missed setup by 0.29 ns at global route,
so the port buffers stay in the clock-tree stage.

===================  =======  =====  ========  =====  ====  ==========
stage                WNS      TNS    hold WNS  hold   DRC   area (um2)
                                               TNS
===================  =======  =====  ========  =====  ====  ==========
detailed placement   +0.099   0      -0.644    -140   n/a   792,746
clock trees          +0.189   0      +0.061    0      n/a   n/a
global route         +0.122   0      -0.073    -0.13  n/a   n/a
global route, rep.   +0.364   0      +0.052    0      n/a   n/a
detailed route       +0.231   0      +0.080    0      0     n/a
routed repairs       +0.312   0      +0.122    0      0     861,649
===================  =======  =====  ========  =====  ====  ==========

These are the flow's own figures (func mode, worse clock, slow corner for
setup and the worse corner for hold). The global route left 1,277 of its
planning overflow to detailed routing, which ended with no violation and no
antenna violation, with one antenna diode. The whole sign-off of this layout
passed every check but ``record``, which needs ``runs/signoff.csv``:

=========================  ===================================
figure                     value
=========================  ===================================
setup slack, slow          +0.237 ns
hold slack, fast           +0.094 ns
clock latency, skew        3.96 ns, 0.35 ns
power at the virus         121.3 mW (43.4 mW of it in macros)
static drop, VDD / VSS     5.85 mV (0.49%) / 5.05 mV (0.42%)
DRC, LVS                   0 markers, clean
cells, placed              49,864
=========================  ===================================

The kit's extra DRC rules were not run (``[decks] extra_rules = false``),
and density was not checked. ``make final-checks`` on the same layout passed:
the scan shift through all eight chains of the final netlist, the drop at
the 1,802 clock buffers and gates (4.72 mV on VDD, 5.05 mV on VSS, 9.62 mV
for both rails at one cell, against 14.4 mV per rail), and the four-state
reset check on the RTL and the synthesized netlist. The routed repairs ran
an earlier ``flow/eco.tcl`` that buffered only the clk_pix chains' bare scan
ports and found none. The committed version takes the layout tool's own
options from ``tools/layout_hooks.tcl`` and counts any buffer on a scan
port's net; rebuilt from the same placed database, its final DEF is
identical to the one signed off.

Recorded sign-off
-----------------

``signoff run signoff/rawc.toml --record`` on the same layout passed every
check and wrote ``runs/signoff.csv``; its only failure was the pending row
``rawc:record`` itself, which then had nothing under it and was removed. The
run after that, with the figures committed and no pending row, is the one
that the README quotes.

The verdict lines of that run, ``signoff run signoff/rawc.toml --out
build/pnr_back/signoff_final -j 8``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        13 of 13 items passed, 28 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  crossings    10 of 10 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  electrical   28 of 28 items passed, 295 s
   PASS  corners      15 of 15 items passed, 298 s
   PASS  macros       11 of 11 items passed, 305 s
   PASS  slack        45 of 45 items passed, 305 s
   PASS  exceptions   3 of 3 items passed, 572 s
   PASS  constrained  26 of 26 items passed, 574 s
   PASS  clocks       24 of 24 items passed, 574 s
   PASS  sdc          30 of 30 items passed, 576 s
   PASS  gatesim      18 of 18 items passed, 614 s
   PASS  power        4 of 4 items passed, 703 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  rtl          7 of 7 items passed, 1195 s
   PASS  lvs          11 of 11 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rawc: 30 passed; not applicable: frozen, rebuilt, levels, faults
