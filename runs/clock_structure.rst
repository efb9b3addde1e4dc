Clock structure
===============

The earlier clock-tree stage asked the tree builder for the early macro clock
by a negative latency on each macro clock pin (1.15 ns on the row buffers and
1.17 ns on the rate buffers). The tree builder met the asks by making the
register trees late: 3.96 ns of latency at slow in sign-off, 0.35 ns of skew
and 34 levels from the pin to a ``clk_pix`` register. About 4 ns of unshared
clock then cost 5% OCV on every path between branches, and most of the hold
cells.

The clock-tree stage now builds the structure of *Floorplan*, section Clock
structure: each slice gate stands under its row buffers, the macros hang on
branches of their own that leave at the gates and the clock pins, and chains
of sg13g2_buf_8 on the registers' side give the lead. The tree builder builds
only the register trees, with no latency asks, and the macros are joined to
their branches once the trees stand.

Attempts
--------

Each attempt was judged at the clock-tree stage (``measure`` lines of the
scratch runs, estimated wires), from the frozen placed database.

=======  ================================================  =============================================
attempt  change                                            result and cause
=======  ================================================  =============================================
1        no latency asks, macro pins taken off and put     registers at 1.74 ns and 18 levels, skew
         back on their old nets after the tree             50 ps; the macros on the bare root and gate
                                                           nets slowed them (skew 1.27 ns)
2        buffer chains after the gates and ``clk_link``,   chains kept, registers balanced; joining
         macro branches added after the tree               branches to tree nets loaded them (skew
                                                           0.99 ns)
3        no buffer distance bound on the tree builder      levels 25 to 9 at the same latency; the bound
                                                           of 300 um served only the old detouring
                                                           macro branches
4        branches built before the tree, kept from         register skew stays at 50 to 60 ps after the
         change                                            macros join; the rate-buffer branches on the
                                                           ``clk_pix`` pin were taken into the tree as
                                                           sinks and came late (2.3 ns)
5        one buffer at the ``clk_pix`` pin ahead of the    rate-buffer leads 1.1 to 1.6 ns; the third
         tree                                              row-buffer tier, on a buffer after the first
                                                           tier's, had 0.20 ns of lead at fast
6        third tier on its own sg13g2_buf_16 at the gate   all leads at fast 0.37 ns or more; chain of
         output, seven-buffer chains                       seven chosen
=======  ================================================  =============================================

Before and after
----------------

The before column is the signed-off layout of commit 6f0fb0f. The after
column is the layout of commit 699abf3 (the same stage scripts as a986747),
read by ``signoff run signoff/rawc.toml --only
slack,clocks,electrical,constrained,exceptions,crossings,ir,power`` and by the
stage's own ``clock_report`` on the final database. Latency, skew and levels
are at the slow corner unless a corner is named.

==================================  ====================  ====================
figure                              before                after
==================================  ====================  ====================
``clk_pix`` latency, sign-off       3.96 ns               2.17 ns
``clk_link`` latency, sign-off      2.42 ns               1.72 ns
``clk_pix`` latency, fast           1.71 ns               0.96 ns
``clk_link`` latency, fast          1.03 ns               0.77 ns
skew, sign-off (worst clock)        0.353 ns              0.234 ns
port register skew, sign-off        0.225 ns              0.144 ns
levels, ``clk_pix`` / ``clk_link``  34 / 22               19 / 12
lead, row buffers, slow             1.16 to 1.24 ns       1.02 to 1.19 ns
lead, row buffers, fast             0.47 to 0.53 ns       0.47 to 0.51 ns
lead, rate buffers, slow            1.11 to 1.23 ns       1.23 to 1.64 ns
lead, rate buffers, fast            0.47 to 0.53 ns       0.54 to 0.70 ns
hold cells, clock-tree stage        1,135                 821
hold cells, routing stage           2,191                 0
hold cells, routed repair           808                   317
clock cells                         1,802                 1,367
clock cell power at the virus       21.3 mW               15.7 mW
power at the virus                  121.25 mW             114.81 mW
clock-cell drop VDD / VSS           4.72 / 5.05 mV        4.59 / 4.92 mV
clock-cell drop, both rails         9.62 mV               9.36 mV
setup slack, sign-off               +0.237 ns             +0.231 ns
hold slack, sign-off                +0.094 ns             +0.107 ns
==================================  ====================  ====================

Both lead columns come from the same report (``clock_report``) on each final
database: a macro's clock's mean register latency less the latency at its
clock pin, with extracted parasitics. Hold cells are the ``Inserted N hold buffers`` lines of each
stage log. Clock cells are the buffers, inverters and gates that the
clock-cell drop script finds on the trees, and their power is the sum of
their rows in sign-off's per-instance power at the virus. The macro power
that sign-off adds for the rate-buffer accesses (19.2 mW) is in both totals.

Per-macro leads come from ``build/pnr_back/reports/clock_tree_final.txt``,
which the finish stage writes::

    clock     scene      levels     min    mean     max   skew macros
    clk_pix   func_slow      19   1.969   2.041   2.123  0.154     16
    clk_pix   func_fast      19   0.870   0.899   0.944  0.075     16

The row buffers' lead at fast reaches the derived need (0.47 ns) only just, at
0.465 ns on slice 2, and the hold slack into every row-buffer pin at fast is
+0.21 ns or more in the flow's final report, with no hold cell at a macro
input. The ``clk_pix`` skew rises from 0.05 ns at the clock-tree stage to
0.15 ns once routed, because the routed clock wires differ from the estimate
and the stage keeps the tree's cells. Not checked here: the tree at the typical
corner beyond sign-off's latency figure.
