Release 1.6
===========

Release 1.6 mends three faults of release 1.5 in its RTL and flow and is a
new layout of the mended RTL, signed off at both grades. This record gives
each fault with the test that shows it, the fixes that a reading of the
mends added, the layout runs that led to the released layout, and the
sign-off and release runs. Timing figures are at the slow corner in func,
at the 144 MHz grade's pair unless a line says otherwise.

Faults and their tests
----------------------

**A 1,000-cycle hold overflowed the rate buffer.** Rate control let the
committed bits run up to the row's reserve when the table kept a fine step,
so with the zero table on noise at 8 bpp a slice wrote about 498 words in
the 960 ``clk_pix`` cycles of the hold and the next row's burst filled the
buffer. An index above 15 now takes the zero step (2837a44), which holds the
lead over the budget line under 19 words. The hold run now holds the link
for 961 ``clk_pix`` cycles from a frame start (1,001 ``clk_link`` cycles at
both pairs) on five rows of noise with the zero table (4c94070). Release
1.5's rate control fails it at both pairs, first on the coding of the new
rule::

    BENCH FAIL lane 3 frame 2 word 47: expected ce87f1a6, received ce87f1a7 (at 46646.9 ns)

With case files made by the old rule, so that only the overflow can fail,
every rate buffer fills to 512 words and the lane frame ends early::

    lane 0 frame 2 word 640: expected a7df723f, received 52415743

The model's hold tests give these peaks, held from a frame start on an
empty buffer, with a limit of 504 words:

=====  ==================  =========  =========  =========
*Q*    rows                G = 2      G = 4      G = 8
=====  ==================  =========  =========  =========
16     noise               244.5      250.4      257.0
24     noise               373.0      377.4      378.4
32     noise               495.6      496.3      495.4
32     alternating         495.7      495.4      495.3
32     noise, old rule     548.0      554.6      557.3
=====  ==================  =========  =========  =========

A second model test holds the link from every 11th cycle of eight rows
after the lane has run dry (1f28aaa), with peaks of 489.8 to 490.8 words on
noise and 542 words with the old rule. In the RTL the rate buffers peak at
491 or 492 words in the hold run.

**Status notes were lost with a header that did not leave whole.** The
status unit cleared H4's notes when it loaded H4, also when a link reset,
a full rate buffer or a start 4 or 5 cycles later cut the header. A note is
now cleared only once the rate buffer has sent the H5 that carried it
(0eb3918, 0ffb943, 4f74673). The hold run ends with the cuts, each after
both resets (3d025e6). Release 1.5's status logic fails the run at the
first of them, at both pairs::

    BENCH FAIL lane 0 frame 6 word 4: expected 0001f700, received 0001f200 (at 111342.9 ns)

Played apart, every cut fails on release 1.5 but the starts 2 and 3 cycles
apart, whose first header never held the notes. The rate buffer's unit bench
follows every note and fails with a note let go a word early or late, and
with the notes in flight not handed back at a reset.

**The scan stitch carried a synchronizer first stage to the start of its
chain.** The swap loop followed the stage that it had moved. The stage now
trades places once with the nearest other flop inward, at either end, and
the stitch stops when a chain has too few other flops for that (77f74e4,
189b86d, cfbd2d8). The unit test of the reorder fails 8 of its 13 cases
with the old loop. The floorplan check now fails a chain that begins or
ends on a first stage, and its new fault ``first_stage_at_chain_start``
moves one to the start of chain 1 (0b61696)::

    FAIL  chain 1: begins on g_slice[1].u_slice.u_rate_buffer.u_sent_sync.stage1[1]$_SDFF_PP0_ and ends on ...

Release 1.5's chains had no first stage at either end: its stitched,
placed and final DEFs hold the same chain order, and the new check passes
them. No chain of the release 1.6 layout needed a swap.

Fixes from the reading of the mends
-----------------------------------

A reading of the three mends against the requirements found four faults,
rows H4 to H7 of the design review: the hold's condition of at most 8 words
could not be seen at the ports, so the hold now follows a lane that has run
dry; a note compared the synchronized sent count for equality with its
pointer, which a skipped value would stall, so it now goes once the count
has reached or passed it; the H4 table still counted the notes against any
header; and the stitch did not stop on a first stage left at a chain's
start.

Layout runs
-----------

Each run below is ``make finish`` from the synthesis of the RTL named, with
the flow's own timing of the finished layout at the 144 MHz pair. The
routed ECO balances the clock leaves against each clock's latest register
in sign-off's extraction (*Floorplan*, section Clock structure).

==========  ============================================  ========  ========  ======  ========  ===============
layout      change                                        clk_pix   clk_link  hold    balance   cell area
                                                                                      buffers
==========  ============================================  ========  ========  ======  ========  ===============
3d025e6     first build of the mends                      +0.224    +0.105    +0.110  177       941,233 um2
45d8dbe     notes let go at a distance under 512          +0.112    -0.041    +0.104  937       955,804 um2
+           spare flops set no latest                     +0.106    -0.010    +0.098  745       952,304 um2
+           constraints read again after the buffers      +0.066    -0.009    +0.088  745       952,172 um2
e2d4b19     north edge's port leaves near the mean        +0.187    +0.110    +0.089  761       957,644 um2
4f74673+    notes' pointers on their own gate             +0.279    +0.219    +0.096  1,181     961,516 um2
a19de64     long tree wires buffered, outliers left out   +0.176    +0.060    +0.108  27        937,597 um2
d062380     test control wires kept from repair           +0.313    +0.185    +0.107  397       945,223 um2
==========  ============================================  ========  ========  ======  ========  ===============

A ``+`` marks a run of the row above with the change not yet committed.

The layout of 45d8dbe missed by 0.041 ns on ``link_hold`` into slice 2's
lane output registers. A leaf of eight spare flops of lane 2 came 0.12 ns
after every other ``clk_link`` register, and balancing to it raised 534
leaves. The north edge's budgets hang on the mean clock arrival of
``clk_link``'s registers, which the buffers raised more than they raised
the lane registers, and the ECO, timed against the mean before its buffers,
read the edge 0.06 ns better than the finished layout. The spare flops, which
carry no function, no longer set the latest; the ECO reads the constraints
again after its buffers; and the leaves of the north edge's port registers
are brought to within 0.10 ns of the latest, which put them at the mean.

The sign-off of e2d4b19's layout then passed every check at the 120 MHz
grade but two: its views were not yet committed, and the virus took 110.61
mW against the target of 108. The power against release 1.5's, by kind of
cell:

==================  ==============  ==============
cells               release 1.5     e2d4b19
==================  ==============  ==============
logic               36.14 mW        36.41 mW
flip-flops          36.54 mW        36.30 mW
delay chains        9.09 mW         8.39 mW
clock tree          4.59 mW         3.97 mW
balance buffers     0.06 mW (13)    4.02 mW (761)
notes               none            1.43 mW
==================  ==============  ==============

The notes' 240 pointer flops ran on the write side's clock, which is open
in nearly every cycle of a frame, and took 1.08 mW; they now have a clock
gate per slice that opens only at a write of H5. The balance buffers came
from single registers far behind the rest. In e2d4b19's layout one
sg13g2_buf_4 of slice 0's tree drove 226 fF with a 0.37 ns edge, and with
the new gates a long wire of slice 1's BIST collar tree, 544 fF on one
sg13g2_buf_16, put 32 registers 0.4 ns after the rest of ``clk_pix`` and
took 1,181 buffers. The clock-tree stage now buffers the long wires of the
trees, the ECO strengthens a tree buffer whose edge at slow exceeds 0.25 ns,
and registers more than 0.10 ns after their clock's 99.5th percentile set no
latest. In the layout of a19de64 the 32 collar registers stay up to 0.16 ns
after the rest and the flow's worst skew is 0.261 ns on ``clk_pix`` and
0.267 ns on ``clk_link``, over the plan's 0.25 ns; sign-off times those
registers as they are. The virus took 106.28 mW at 120 MHz in a power-only
sign-off run of that layout.

The sign-off of a19de64's layout failed the transition limit at one test
enable::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_slice[1].u_slice.u_rate_buffer.u_read_gate.u_cell/SCE 1.432 ns (at most 1), max_length7188/X 1.161 ns (at most 1)

With four more gates, one group of the ``test_mode`` tree joined slice 1's
read-side gate at the north edge to three gates in the middle of the die,
and placement's repair split the group's long wire with an sg13g2_buf_2.
The tree's nets are now kept from repair with its buffers (d062380), so the
group's sg13g2_buf_16 drives the whole wire. That layout placed the same
scan chains; its trees came out without outliers but with a wider spread,
and the ECO added 8 chain buffers and 397 leaf buffers. The virus took
107.44 mW at 120 MHz in a power-only run, under the target of 108.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on the working build of
d062380. Each grade's run printed::

    SIGNOFF FAIL rawc (not signed off): 29 passed; failed: rebuilt, faults; not applicable: frozen, levels, record
            fail spare_group_out_of_reach: the command exited with 0 and did not print 'FAIL  status set: at least 12 spare xor2 or xnor2 within reach of each'
    figures: ... synth_cells=38563 ... power_mw=107.44 period_ns=8.333 setup_slack_ns=0.54253 hold_slack_ns=0.072935 ...
    SIGNOFF FAIL rawc-144 (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
    figures: ... synth_cells=38563 ... power_mw=128.93 period_ns=6.944 setup_slack_ns=0.05822 hold_slack_ns=0.072935 ...

The views of the new layout were not yet committed, which the rebuilt
check reports, and they were committed from this build. The spare-reach
fault moved the west and east status groups, but the layout has five
status groups and the other three still cover the status set. It now moves
all five (b51b114); the 144 MHz grade's run, which started after that
change, caught it. The grade checks passed at both grades, with the power
cases::

    power_cases: PASS  virus: 107.44 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 108.0 mW
    power_cases: PASS  workload: 73.86 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 78.96 mW
    power_cases: PASS  idle: 7.91 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 12.33 mW
    power_cases: PASS  virus: 128.92 mW at clk_pix 6.944 ns, clk_link 6.667 ns, target at most 129.6 mW
    power_cases: PASS  workload: 88.62 mW at clk_pix 6.944 ns, clk_link 6.667 ns, target at most 94.75 mW
    power_cases: PASS  idle: 9.49 mW at clk_pix 6.944 ns, clk_link 6.667 ns, target at most 14.8 mW

The kit's extra DRC rules passed. The project's floorplan check of the
final layout failed three checks, so ``make signoff`` stopped before scan
shift::

    FAIL  placed cells without spares 921,233 um2 fill 60.0% of the free area, allowed 50% to 60% for the buffers and sizing that placement adds
    FAIL  placed cells with spares 945,223 um2 fill 61.6% of the free area, the spares 23,990 um2 (1.56%), at most 60%
    FAIL  middle band: cells fill 65.7% of 416,927 um2 (65% allowed)

The placed design passes the same check at 56.9%. Between placement and the
final layout the clock trees added 2,856 cells and the routed ECO 2,068,
where release 1.5's ECO added 535: its repairs work to a setup margin at
the 144 MHz grade's periods, and the notes' 336 flops add area at every
stage. The miss stands in ``signoff/pending`` as ``floorplan_fill``. Scan
shift on the final netlist, run apart, passed through all 8 chains.

Against release 1.5
-------------------

=====================================================  ====================  ====================  ====================  ====================
target                                                 1.5, 120 MHz          1.5, 144 MHz          1.6, 120 MHz          1.6, 144 MHz
=====================================================  ====================  ====================  ====================  ====================
synthesized cells                                      36,866                36,866                38,563                38,563
cell area, final layout                                891,607 um2           the same              945,223 um2           the same
setup slack, every mode, slow corner                   +0.507 ns             +0.041 ns             +0.543 ns             +0.058 ns
hold slack, every mode, every corner                   +0.094 ns             +0.094 ns             +0.073 ns             +0.073 ns
static IR drop at the virus power, worst rail          0.39% (4.72 mV)       0.47% (5.66 mV)       0.43% (5.16 mV)       0.52% (6.19 mV)
drop at clock buffers and gates, VDD / VSS             4.12 / 4.52 mV        4.95 / 5.43 mV        5.16 / 4.52 mV        6.19 / 5.42 mV
virus power, sign-off ``power_mw``                     106.36 mW             127.63 mW             107.44 mW             128.93 mW
workload power, power script                           72.99 mW              87.58 mW              73.86 mW              88.62 mW
idle power, power script                               6.96 mW               8.35 mW               7.91 mW               9.49 mW
frame average                                          67.20 / 25.79 mW      80.51 / 27.17 mW      68.08 / 26.71 mW      81.56 / 28.29 mW
                                                       at 96 / 30 fps        at 115 / 30 fps       at 96 / 30 fps        at 115 / 30 fps
clock skew, sign-off                                   0.226 ns              the same layout       0.277 ns              the same layout
clock latency at slow, register means                  2.50 / 2.06 ns        the same layout       2.49 / 2.04 ns        the same layout
timing models at the ports, slow / fast                0.22% / 0.47%         the same              0.20% / 0.43%         the same
mutants caught, all and control                        93.3% and 85%         the same              93.3% and 95.0%       the same
RTL coverage, lines and branches                       98.1% and 97.2%       the same              98.1% and 97.2%       the same
=====================================================  ====================  ====================  ====================  ====================

The idle power rises by 0.95 mW at 120 MHz, which was not broken down by
unit. The virus stays 0.56 mW under its target at 120 MHz and 0.67 mW at
144 MHz.

Not checked
-----------

* No simulation skews the sent pointer's bits, so the fix of a note that a
  skipped sent count would stall (design review H5) rests on reading the
  RTL.
* The path classes at 144 MHz in *Floorplan*, section Speed grade timing,
  come from the flow's timer with sign-off's extraction of the final
  layout, apart from sign-off's own worst items.
* The model's hold tests take a group's bits as committed in the cycle of
  its last pair; the RTL's rate buffers, measured in the hold run with a
  probe that was not kept, peaked at 491 or 492 words.

Release run
-----------

The release run took a clean checkout of b2f8a17 beside the lock, into an
empty build folder, and ran ``make finish`` (361 s) and ``make signoff
SIGNOFF_FLAGS=--release`` (3,940 s). Its final DEF and netlist equal the
working build's byte for byte, and the views, pictures and recorded figures
came out equal to the committed ones::

    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels
    grade checks: PASS, all 6 steps
    SIGNOFF PASS rawc-144: 32 passed; not applicable: frozen, levels
    grade checks: PASS, all 6 steps
    PASS  drc          3 of 3 items passed, 1896 s      (the kit's extra rules)
    FAIL  placed cells with spares 945,223 um2 fill 61.6% of the free area, the spares 23,990 um2 (1.56%), at most 60%
    FAIL  middle band: cells fill 65.7% of 416,927 um2 (65% allowed)
    check_floorplan: FAILED, 3 checks
    signoff rc=2 3940 s

Both grades' lock checks passed. The floorplan check stopped the target
before scan shift, which then ran on the same checkout's final netlist and
passed. The release is therefore not signed off in full: the cell fill and
the clock skew stand in ``signoff/pending``.
