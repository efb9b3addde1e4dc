Trial synthesis and group size
==============================

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with
``tools/synth.tcl``: Liberty of the cells and both macros, the technology LEF
for wire estimates, every register kept under its RTL name, same polarity, no
inferred clock gates, and the functional constraints. Cell counts below are
standard cells without the 16 macros, and areas are standard-cell areas
without the 1,559,239 um2 of the macros. Scan flops are swapped in only
during layout, so the areas hold plain flops.

First synthesis
---------------

The first synthesis of the real RTL, at the planned ``GROUP_SIZE`` of 4, gave
38,157 standard cells, 7,698 of them flops, in 656,215 um2. That is 27% over
the plan's 30,000 cells and, with every flop at its scan twin's area
(14.5 um2 more each), 768,000 um2 placed, against the plan's 520,000 to
600,000 um2. The design review (R14) expected the overrun in area.

Group size
----------

``make synth-trials`` runs the same script with ``GROUP_SIZE`` overridden to
2, 4 and 8 on one RTL, the RTL after the first round of fixes. Its
``GROUP_SIZE`` 2 netlist, unchanged since, is the one in the placement record.

==========  ===============  =====  =================  ===============  ================
GROUP_SIZE  standard cells   flops  cell area (um2)    clk_pix slack    clk_link slack
==========  ===============  =====  =================  ===============  ================
2           36,841           7,470  637,507            -1.47 ns         -0.19 ns
4           38,096           7,710  657,250            -1.55 ns         +0.06 ns
8           39,553           8,190  690,835            -1.16 ns         -0.29 ns
==========  ===============  =====  =================  ===============  ================

The slacks are synthesis's own report with ideal clocks and unrepaired wires,
before the layout's repair. Its estimate of the layout (FLOW-040) met the clock
at every size.

The throughput does not depend on the group size: every slice takes two
pixels in every cycle at each size, and the packer takes at most 32 bits a
cycle. The cell count grows with the group because the entropy coder and the
packer hold a whole group of residuals and their sizes in flight, which shows
in the flop count (240 more flops from 2 to 4, 480 more from 4 to 8).

The size nearest 30,000 cells is therefore 2, at 36,841 cells. It saves
1,255 cells (3.3%) and 19,743 um2 against 4, with the throughput unchanged,
so it is the choice by count, although no group size brings the block near
the plan's estimate and all three stay far below the 60,000-cell ceiling.
The price is coding efficiency: the group-size prefix is paid once for every
two residuals rather than four, which weighs most at the 4 bpp budget. The
RTL's default has since been set to 2, and the floorplan is sized from that
netlist.

Worst paths at synthesis
------------------------

The main synthesis at the RTL's default (``GROUP_SIZE`` 2) gave these worst
paths, by synthesis's own timer with ideal clocks and unrepaired wires:

========  ======  ==============================================================
clock     slack   path
========  ======  ==============================================================
clk_pix   -1.47   ``u_predict.rounded[27]`` to ``u_entropy.group_prefix[0]``,
                  through the size and prefix computation of the coder
clk_link  -0.19   ``link_hold`` to the output register ``u_rate_buffer.link_data``
========  ======  ==============================================================

Both close after the layout's repair (see the placement record). The clk_pix
path is the entropy coder's deepest cone and the first candidate for another
pipeline stage if the clock tree costs more than expected. The clk_link path
is the port budget of 2.56 ns from ``link_hold``, which the RTL now takes
straight to the output stage.
