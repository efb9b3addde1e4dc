Verification
============

The testbench ``tb/rawc_tb.sv`` drives the block from a cycle script and
compares every lane word with the words that the reference model predicts.
Both come from the case generator ``model/make_cases.py``, which writes one
folder per bench run under ``tests/cases/``. The bench knows nothing of the
coding: it plays the script, collects the lanes and checks them.

Case files
----------

``tests/cases/NAME/drive.txt`` holds one command per line. Fields are
separated by single spaces, and numbers are hexadecimal. Lines that start
with ``#`` are comments, in this file and in the lane files.

==========================  ===============================================================
command                     meaning
==========================  ===============================================================
``P c d``                   one ``clk_pix`` cycle; ``c`` bit 0 is ``pix_valid``, bit 1
                            ``pix_line``, bit 2 ``pix_frame``; ``d`` is ``pix_data``
                            (24 digits)
``I n c``                   ``n`` cycles with ``pix_valid`` low, ``pix_frame`` from
                            ``c`` bit 2, ``pix_data`` 0
``R w n``                   pull reset ``w`` low now for ``n`` ``clk_pix`` cycles (1 pixel,
                            2 link, 3 both); the script goes on meanwhile
``H m``                     ``link_hold`` pattern from now: 0 low, 1 toggling every
                            ``clk_link`` cycle, 2 random with half the cycles high, 3 high,
                            4 random with 15% of the cycles high, 5 random with 10% of the
                            cycles high
``D``                       idle the pixel bus until no lane has been valid for 64
                            ``clk_link`` cycles
``M m k a b``               plant memory fault ``k`` (table below) in macro ``m``, at word
                            ``a`` and bit ``b``, until the next ``M``
``M``                       remove the memory fault
``E``                       end; wait for the remaining words and finish
==========================  ===============================================================

``tests/cases/NAME/laneS.txt`` (S from 0 to 3) lists the words expected on
lane S, frame by frame. A line ``F n`` or ``T n`` opens a frame of ``n``
words (``n`` in hexadecimal), which follow one per line as 8 hexadecimal digits. ``F`` frames must
arrive whole. A ``T`` frame may be cut, and the words that arrive must then be
a prefix of it, followed by the next frame's header. The generator marks a
frame ``T`` when a reset or an overflow may cut it, when an accepted start
after a vertical blanking under 64 cycles comes while it is the last frame of
its lane (whether or not the lane takes part in the new frame, whose next
header on that lane then carries H4 bit 28), and when a start ends a row of
the frame that is still running. A frame followed by 64 or more cycles of blanking is therefore ``F``
unless a reset or an overflow comes first.

The bench builds 32-bit words from the 16-bit transfers, high half first,
and drops a half word that a reset cuts.

Clock periods
-------------

The bench runs ``clk_pix`` at 8.333 ns and ``clk_link`` at 8.0 ns. You set
other periods with ``+period_ns=P`` and ``+link_period_ns=P``, in ns. The
case files count ``clk_pix`` cycles, every wait, limit and ``link_hold``
pattern of the bench counts cycles of its own clock, and the start phase of
``clk_link`` and the drive delays scale with their clock. A run therefore
keeps its meaning at any pair of periods in the ratio of 120 to 125 MHz,
such as 6.944 and 6.667 ns. A pair in another ratio still runs, but the
bench prints a ``note:`` line, because the reset lengths and hold patterns
of the cases count on ``clk_pix`` being the slower clock by that ratio.

Times that this document gives in microseconds hold at the default periods
only. At another pair the cycle counts stand, so a hold of 1,000
``clk_link`` cycles (8 us in *Interface*, section Lanes) becomes 6.7 us at
6.667 ns.

Memory faults
-------------

Macro ``m`` is memory ``m % 4`` of slice ``m / 4``, where memories 0 to 2 are
the row buffers and memory 3 is the rate buffer. The fault acts in the kit's
behavioral model of that macro alone, and is applied on every falling edge of
the macro's clocks, so it holds between a write and the next read.

====  =====================================================================  ==========
kind  fault                                                                  macros
====  =====================================================================  ==========
0, 1  cell ``(a, b)`` stuck at 0 or 1                                        all
2     cell ``(a, b)`` cleared when cell ``(a + 1, b)`` falls                 all
3     cell ``(a, b)`` set when cell ``(a + 1, b)`` rises                     all
4, 5  bit ``b`` of port A's read data stuck at 0 or 1                        rate buffer
6, 7  bit ``b`` of port B's read data stuck at 0 or 1                        rate buffer
====  =====================================================================  ==========

A cell fault fails the row buffer's BIST bit, or both rate buffer bits (H4
bits 3 and 4), because both ports test the same array. A read data fault of
port A (the write port) or port B (the read port) fails its own bit alone.
Note that a cell fault cannot show in a read that writes the same word,
because the macro then passes the written data through.

The faults are planted by ``tb/rawc_memory_fault.sv``, which binds a small
module into every instance of the kit's two SRAM models and finds its macro
from the instance path. The path is searched for the generate names
(``g_slice[s]``, ``g_memory[i]``), so the same file works on the RTL and on
flattened netlists. An ``M`` command fails the run unless all 16 macros have
bound the module.

Runs
----

=================  ================================================================
run                what it covers
=================  ================================================================
test=workload      sustained frames at 6 bpp on a natural image with row blanking;
                   prints ``FIGURE pixels_per_cycle``
test=virus         uncorrelated noise at 8 bpp on all slices, rate buffers held
                   near full; the power workload
test=budgets       fine-only table on noise at 4.00 and 8.00 bpp; lanes alternating
                   0 and 4095 at 4 bpp with an all-zero table; flat half rows
                   followed by noise at 8 bpp
test=flatnoise     flat rows followed by noise rows at the least row blanking,
                   4 and 8 bpp
test=resets        each reset alone and both together, mid-row and in blanking with
                   the clock gates closed, at the least length, with a packet in
                   the first cycle after each reset ends
test=resetsweep    resets that start and end in each cycle of a word's transfer
                   between the clocks, from a random start state
test=hold          ``link_hold`` toggling every cycle, at random, held for 961
                   ``clk_pix`` cycles (at least 1,000 ``clk_link`` cycles at either
                   pair) from a frame start with every rate buffer empty, on five
                   rows of noise at 8 bpp with the zero table, every lane frame
                   whole, and held past an overflow, with the next header found;
                   then, each after both resets, headers cut by a link reset
                   before their first word and after 5 of their 12 link words,
                   by a rate buffer that a held link keeps full, and by starts 2
                   to 5 cycles after a one-cycle frame, and the later of two
                   headers cut after the earlier one has left, each next header
                   carrying the cut one's notes
test=config        packets at each legal and illegal time, illegal values, slice
                   enables
test=bist          BIST on all 16 memories with the result in the header, frame
                   starts refused 101 and 9,900 cycles after the BIST packet, and
                   two frames with BIST between them
test=memfault      24 BISTs with one memory fault each (a cell fault in every row
                   buffer and rate buffer, and a stuck read bit on each port of
                   every rate buffer), each followed by a frame of three rows whose
                   header names exactly that macro, then a BIST on good memories
                   that clears the result
test=rows          frames of 3, 1, 4 and 2 rows back to back, a link reset held
                   across a line mark mid-frame, a pixel reset mid-frame whose
                   frame goes on, a frame start ignored after a link reset, and a
                   pixel reset in blanking
test=rowlimit      up to release 1.3, and from 1.3.1 played by rowrules: marks
                   inside a running row, marks without ``pix_valid`` and a
                   mark as ``pix_frame`` falls, in a frame with every slice
                   disabled; a disabled frame of 4,608 marks that saturates the
                   rows field; a frame of one cycle; a frame refused by BIST
                   between two accepted ones
test=rowrules      from release 1.3.1, in place of rowlimit, whose script it plays
                   at its end: ``pix_valid`` low, ``pix_frame`` low and a mark in
                   the second and the 512th cycle of a row, a mark in the cycle
                   after the 512th, short row and vertical blanking, a break in
                   the last cycle of a frame with the next frame in the cycle
                   after, a break with some and with every slice disabled, after
                   the overflow of three slices, around a link reset and a pixel
                   reset and in a frame refused by BIST, each checked in H4 bit
                   11 of the header that follows; from release 1.4 also every
                   vertical blanking from 1 to 70 cycles, after frames of one
                   flat row and again after frames of one noise row at 8 bpp,
                   a pixel and a link reset in a blanking of 26 cycles, and a
                   blanking of 10 cycles after a frame cut by a pixel reset,
                   each checked in H4 bit 28, with the frame before whole from
                   64 cycles on; a frame start one cycle after a noise row at 8
                   bpp with lane 0 and then every lane disabled, whose note each
                   lane carries in its next header, and ``pix_frame`` high from
                   the first, second or third cycle after a pixel reset to the
                   fourth, each followed by a start that carries bit 28
test=longidle      five frames of two rows, each after the first following an idle
                   of 11 us (1,320 cycles) with both clocks running, in which every
                   clock gate closes; the idles keep ``link_hold`` low, raise it on
                   quiet lanes until 240 cycles into the next frame, toggle it after
                   a pixel reset, and hold it high across a link reset; the first
                   pair of each frame lies far from the substitutes of row 0
=================  ================================================================

Every run has a watchdog and ends in ``BENCH PASS``. In Verilator the twelve
runs of ``design.json`` take about 5 seconds together and the memfault run
about 6.

The memfault run needs the fault injector, which reaches into the kit's
models. The sign-off command allows no reference inside the design in the
bench that ``design.json`` names and that runs on the netlists, so the
memfault run stands in ``signoff/rawc.toml`` as a second bench, built from
``tb/rawc_tb.sv`` and ``tb/rawc_memory_fault.sv``. The sign-off command runs
it for coverage and mutants, but not in the netlist simulations, and not for
the mutant figures of a release. By hand it passes on the final netlist too
(about 150 seconds in Verilator).

Clock gates in long idles
-------------------------

Every one of the 55 clock gates of *Architecture*, section Clock gating,
must close once the lanes have drained and the resets have passed, and open
again for the next frame. The longidle run keeps each idle long enough for
that, and its resets come 700 cycles into an idle, after every gate has
closed. The bench sees only the ports, so ``make gate-idle`` shows the
closing in a separate simulation of the same run. It adds
``tests/gates/rawc_gate_probe.sv``, which binds a probe into every instance
of the kit's clock gate cell and prints each run of gated clock pulses. A
pause of more than one and a half ``clk_pix`` periods ends a run. The
script ``scripts/gate_idle`` finds the idles of 1,200 ``clk_pix`` cycles or
more in the drive script (10 us at 8.333 ns) and cuts each at its resets. It
fails when the run does not pass, when other than 55 gates hold the probe,
or when any gate pulses in the last 256 ``clk_pix`` cycles of an idle part,
and it prints for each part the cycle from which every gate stayed closed::

    make gate-idle
    make gate-idle-netlist GATE_IDLE_NETLIST=PATH/final.v GRADE=144

The probe binds to the cell, so the same files serve the RTL and the
netlists, and a run takes a few seconds. CI runs ``make gate-idle`` on the
RTL.

Rows of the last frame
----------------------

The generator follows every cycle of the script with the model's row
counter, so H4 bits 27:16 of each expected header hold the rule of
*Interface*, Rows of the last frame, and every run checks the field. The
rows and rowlimit runs aim at its cases, and the table gives the field of
the header that follows each case:

========  ==========  ===========================================================
run       field       case
========  ==========  ===========================================================
rows      0, 3, 1, 4  frames of 3, 1, 4 and 2 rows back to back
rows      4, bit 9    after the link reset held across a line mark
rows      0, bit 8    after the pixel reset in row 1
rows      2, bit 9    after a frame start ignored at a link reset, from the frame
                      before
rows      0, bit 8    after the pixel reset in blanking
rowlimit  32          32 marks with ``pix_valid``, 32 without and one as
                      ``pix_frame`` falls, every slice disabled
rowlimit  4,095       4,608 marks, every slice disabled
rowlimit  2           in the header of a frame whose ``pix_frame`` is high for one
                      cycle, from the frame before (design review F7)
rowlimit  2, bit 6    after a frame refused by BIST, from the frame before
========  ==========  ===========================================================

The rowlimit run breaks the row rules only in frames with every slice
disabled, since such a frame codes nothing. A disabled slice keeps H4 bits 6
to 10 until its own next header, so the first enabled frame there still
carries bit 8 of the pixel reset.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and
20 in control logic. On release 1.2 the bench of ``design.json`` catches 28
and 17 of them (93.3% and 85%), which is what counts at a release; the
draw holds mutants of the new clock gates' enables, and the bench catches
each. The longidle run of release 1.3 leaves the draw and every verdict
as they were. The faulty-memory run catches two more control mutants that
only a failing memory shows: the port B engine's read enable stuck at 0,
and the row buffers' BIST write enable set by a pixel reset, while their
BIST enable is low. In earlier draws two runs caught mutants that no other run showed:

==========  ==================================================================
run         mutant
==========  ==================================================================
bist        a march that skips elements, by the second refused frame start,
            9,900 cycles after the packet
memfault    the write enable of one slice's row-buffer BIST port inverted; a
            good memory still passes then, because every read writes its
            expected word, but a planted cell fault no longer shows
==========  ==================================================================

The draw of release 1.1 held no mutant of the row counter or of H4 bits
27:16. Each condition, reset and constant of the counter and several bits of
the field were changed once by hand and played on the eleven runs of that
release. The bench caught 29 of those 34 changes, and the five others
change no port (``runs/rows_field.rst``).

Three survivors of release 1.2's draw remain. No test at the ports can show
them, because each changes a register only in a cycle in which nothing reads
it:

==========================================  ======================================================
mutant                                      why no test at the ports shows it
==========================================  ======================================================
rate control's ``limit_valid`` keeps its    it feeds only the slice's busy flag, which the reset
value in the first cycle of a pixel reset   already forces, and the reset lasts 8 cycles
first stage of a collar's start             its input is cleared by the pixel side within 3 cycles
synchronizer without its reset              of the same reset, well inside the 8-cycle minimum
a rate buffer's ``high_shown_q`` set, not   it pops the skid buffer only with ``link_hold_q`` low,
cleared, by a link reset                    and the same resets set ``link_hold_q``; in the first
                                            cycle after the reset the pop is therefore blocked,
                                            and the register then follows ``link_valid``, which
                                            the reset cleared
==========================================  ======================================================

Faults of the project's checks
------------------------------

``signoff/rawc.faults.toml`` lists faults that the sign-off command plants
in a copy of the project and its build, each of which must fail one of the
project's own checks. Their patches and scripts are in ``tests/faults/``.

======================  ===========================================  ======================================
fault                   damage                                       caught by
======================  ===========================================  ======================================
bist_stuck_cell         a stuck-at-1 cell in row buffer 1 of slice   the bist run: H4 of slice 1 shows
                        1 during the first BIST of the bist run      bit 1 failed
swapped_scan_link       the scan inputs of the first flops of        ``make scan-shift``: chain 0 carries
                        chains 0 and 1 exchanged in the final        the input of chain 1
                        netlist
unparsed_ir_line        one voltage cut short in the IR results      ``make clock-cell-drop``: cannot
                                                                     parse voltage
scaled_shift_model_arc  one output arc of ``scan_out[7]`` in the     ``make compare-model`` on the slow
                        slow shift model 2% slower                   shift model: figures differ by more
                                                                     than 1%
missing_power_activity  the idle case's activity file removed        ``make power-measure``: no activity
                                                                     file
unannotated_power_pins  the nets of slice 0 removed from the idle    ``make power-measure``: pins have no
                        case's activity file                         activity
missing_spare_group     the cells of spare group ``link_1`` removed  the floorplan check: group link_1 has
                        from the placed DEF                          no spares, cells beyond reach of each
                                                                     kind, a clk_link chain cut short
======================  ===========================================  ======================================

A whole sign-off run empties its own folder first, the IR results among
them, so the unparsed line goes into stand-in IR results
(``tests/faults/ir_stand_in``, every instance at its nominal supply) that
the fault writes in ``build/faults/``. You run the faults alone with
``signoff run signoff/rawc.toml --only faults --out FOLDER``. They need the
final netlist and DEF. The two power faults also need the final database and
the hand-off's slow SPEF, because a fault's copy holds no file of a sign-off
run's own folder. ``tests/faults/power_activity`` measures the idle case once
into ``build/faults/power`` before it damages the activity, so that the
damage survives the command's own call.

Power cases
-----------

The sign-off command measures the power of the virus alone.
``make power-cases`` measures three cases of the final netlist with the same
method: a simulation of the netlist gives the activity of every net, each cell
pin takes its net's activity, and the timer reports the power at the typical
corner with the extracted parasitics and the port loads and drivers of
``constraints/func.sdc``. The session that reports power defines no clock, so
a gated branch counts only the edges that the simulation saw.

=========  ==================================================  ===========================
case       activity                                            window
=========  ==================================================  ===========================
virus      the bench run ``test=virus``                        the whole run
workload   the bench run ``test=workload``                     the whole run
idle       ``tests/power/idle_tb.sv``: both resets, a frame    15 to 25 us
           of two rows, then both clocks at their functional
           periods with no frame, ``link_hold`` low
=========  ==================================================  ===========================

The idle case has a bench of its own, so that the top-level bench, its
cases and the model's case generator stay as they are, and no sign-off
check that repeats every run (gate simulations, mutants) pays for one more.
The short bench drives the ports directly and ends the run where the window
ends. It checks
that every lane sent its 780 transfers and that no transfer falls in the
window. The script then checks that both clocks toggle in the window, that
``link_valid`` stays low, and that no clock gate's output toggles, and it
fails otherwise.

Every case runs at the clock pair of the speed grade that ``GRADE`` selects
(section Speed grades). The idle bench takes ``+period_ns`` and
``+link_period_ns`` like the top-level bench, and its phase and drive delays
scale in the same way. Its last lane transfer falls at 9.2 us at the 120 MHz
grade and at 7.7 us at the 144 MHz grade, so the window is the same at both.

The virus case adds the macro power of ``power.macro_mw`` in the grade's
sign-off configuration to every instance of its macro, as sign-off does.
The other cases add nothing, because only the virus definition asks for
those accesses. The script fails the virus case when that configuration
gives no macro power or when its ``func`` mode has other periods than the
run. With ``POWER_SIGNOFF`` set to a sign-off ``report.json``, the script
also fails when sign-off measured the virus at another pair, and when the
virus total is more than 1% away from its ``power_mw``.

::

    make power-cases
    make power-cases GRADE=144 POWER_DB=PATH/final.odb POWER_SPEF=PATH/typ_1p20V_25C.spef \
        POWER_SIGNOFF=PATH/report.json POWER_CASES="virus idle"

``POWER_DB`` defaults to ``build/pnr_back/final.odb``, and the DEF
(``POWER_DEF``) and netlist (``POWER_NETLIST``) are taken beside it.
``POWER_OUT`` defaults to ``build/power/g120`` or ``build/power/g144``.
Each bench prints the periods that it runs at, and the script fails a case
whose bench or activity files ran at other periods than the ones asked for.
``POWER_SPEF`` defaults to the sign-off's typical extraction in
``build/pnr_back/signoff/parasitics/``. ``make power-measure`` measures again
from the activity files of the last run. A run of the three cases takes about
three minutes.

For each case the output folder holds ``power.json``, ``power.txt`` (the
table that the run prints), ``instances.tsv`` with each instance's power,
the logs and the activity files. The table, ``power.json`` and the verdict
line give the clock periods of the case's activity, which ``make
power-measure`` reads back from the simulation command (``sim.cmd``) in the
case's folder. The table gives the total and its split
into clock network, sequential, combinational and macro power, as the
sign-off figures of the same names do, and the power of each unit:

==========================  ==================================================================
unit                        instances
==========================  ==================================================================
``g_slice[N]/...``          registers and macros by their names, for pixel input, predictor,
                            entropy coder, packer, rate control, row-buffer wrappers,
                            rate-buffer wrapper, BIST collar and slice top
``g_slice[N]/link side``    the slice's registers on ``clk_link``
``shared/...``              config, status, BIST controller, synchronizers (every
                            ``rawc_sync`` of the block), top glue and the shared link side
``clock tree/...``          the root tree of each clock, and the tree below each of the 55
                            clock gates, the gate included
``physical/...``            fill, decap, tap cells and antenna diodes
``unattributed/...``        what none of the rules reaches, with a total line
==========================  ==================================================================

Cells with generated names take the unit of most of their loads, a slice
gate's enable counting as the slice top, and cells whose loads give nothing
take the unit of their drivers. For the virus and idle cases the table also
lists, by unit, the flops that receive at least 90% of their clock's edges
and have a load enable, and of those the flops whose output changes at
fewer than 5% of the edges. It gives the clock cells above each gate, up
to its clock pin or the gate above it, and each BIST collar whole, its
link-side half included.

When the workload and idle cases ran at the same periods, the run also
prints the average power of a 4096 x 2160 frame at the grade's two frame
rates, with the periods, and writes it to ``summary.json``. The frame is
2,160 rows of 528 ``clk_pix`` cycles at the workload's power and idle for
the rest of the frame period. That is 9.504 ms at 8.333 ns, 91.2% of a
frame at 96 fps, and 7.919 ms at 6.944 ns, 91.1% of a frame at 115 fps. A
frame rate whose period is shorter than the rows is left out with a
message.

A case fails when its simulation fails, when an activity file is missing or
holds a line that the script cannot parse, when more than 0.1% of the pins
have no activity, when a tool stops with an error, or when its total is
above ``CASE_mw_max`` in the grade's power targets. A case with no such
target is reported without a verdict.

Speed grades
------------

The block has two speed grades on one layout, each signed off with its own
configuration. Every project check that runs the clocks takes the pair of
the grade that the make variable ``GRADE`` selects, 120 by default, and
make stops at any other value than 120 or 144. The checks of each grade
write to their own folders (``build/checks/g144/``, ``build/power/g144/``),
so that the two grades do not overwrite each other.

=====  ===========  ============  ===========================  ================================  ===============
grade  ``clk_pix``  ``clk_link``  sign-off configuration       power targets                     frame averages
=====  ===========  ============  ===========================  ================================  ===============
120    8.333 ns     8.0 ns        ``signoff/rawc.toml``        ``signoff/rawc.power.toml``       96 and 30 fps
144    6.944 ns     6.667 ns      ``signoff/rawc-144.toml``    ``signoff/rawc-144.power.toml``   115 and 30 fps
=====  ===========  ============  ===========================  ================================  ===============

The four-state reset check (``scripts/reset_xcheck``) writes a short bench
in which every control register and two memory words start unknown. It
holds both resets for 16 ``clk_pix`` cycles, sends a budget packet and a
frame of three rows, and fails on any unknown control register, lane output
or ``scan_out`` from cycle 8 on. The gate probe and the power cases are
described above. Each of these benches prints the periods that it ran at,
and its script fails when they are not the grade's.

``make grade-checks`` runs all of them at one grade against the folder of
that grade's sign-off run, for example after
``signoff run signoff/rawc-144.toml --out build/pnr_back/signoff-144``::

    make grade-checks GRADE=144 GRADE_SIGNOFF=build/pnr_back/signoff-144

===================  ========================  ===================================================
step                 target                    input
===================  ========================  ===================================================
``reset_rtl``        ``reset-xcheck``          the RTL
``reset_netlist``    ``reset-xcheck-netlist``  the synthesized netlist (``XCHECK_NETLIST``)
``gate_idle_rtl``    ``gate-idle``             the RTL
``gate_idle_final``  ``gate-idle-netlist``     ``FINAL_DIR/final.v``
``clock_cell_drop``  ``clock-cell-drop``       the IR results in ``GRADE_SIGNOFF/ir``
``power_cases``      ``power-cases``           ``FINAL_DIR/final.odb``, ``GRADE_SIGNOFF/report.json``
                                               and ``GRADE_SIGNOFF/parasitics/typ_1p20V_25C.spef``
===================  ========================  ===================================================

``FINAL_DIR`` defaults to ``build/pnr_back``. The clock-cell drop writes its
per-instance map into the grade's checks folder, so that the hand-off's map
beside the final layout keeps the figures of its own sign-off. Each step
logs to ``build/checks/gGRADE/STEP.log``. The target prints a verdict for
every step and fails when any step fails. A run takes about three and a half
minutes, most of it for the power cases.

On release 1.7's final layout (2e66de4) both grades pass every step, each
against its own sign-off run:

=========  =========  =========
case       120 MHz    144 MHz
=========  =========  =========
virus      105.83 mW  126.99 mW
workload   72.55 mW   87.06 mW
idle       7.21 mW    8.65 mW
average    66.83 mW   80.06 mW
           at 96 fps  at 115 fps
average    25.84 mW   27.28 mW
           at 30 fps  at 30 fps
=========  =========  =========

On release 1.6's final layout (d062380) they passed with a virus of 107.44
and 128.92 mW, a workload of 73.86 and 88.62 mW and an idle of 7.91 and
9.49 mW.

The scripts were first tried on release 1.4's final layout, where both
grades passed every step as well, with the figures below. In that trial
the 144 MHz grade reused the 120 MHz grade's IR results, because only those were at hand, so
its clock-cell drop step judged no drop of its own. The sign-off reports came
from the sign-off command's power check alone.

=========  =========  =========
case       120 MHz    144 MHz
=========  =========  =========
virus      106.68 mW  128.02 mW
workload   73.23 mW   87.87 mW
idle       7.22 mW    8.66 mW
average    67.45 mW   80.80 mW
           at 96 fps  at 115 fps
average    26.04 mW   27.48 mW
           at 30 fps  at 30 fps
=========  =========  =========

Every check that takes the grade was seen to fail once on a bad input:

======================================================  ==============================================================
bad input                                               failure
======================================================  ==============================================================
``make reset-xcheck GRADE=150``                         make stops: the speed grades are 120 and 144
``make gate-idle GRADE=144`` with ``+period_ns=8.333``  the bench ran at ``clk_pix`` 8.333 ns, not at 6.944 ns
and ``+link_period_ns=8.0`` in the simulator command
ahead of the script's own, which the bench reads first
the same for the idle power case                        the same message for ``idle``
the idle case simulated at ``GRADE=144`` and measured   the activity was simulated at ``clk_pix`` 6.944 ns, not at
again by ``make power-measure`` at ``GRADE=120``        8.333 ns
the virus case at ``GRADE=144`` with the 120 MHz        the macro power holds at ``clk_pix`` 8.333 ns; with
grade's configuration (``POWER_CONFIG``)                ``signoff/rawc.common.toml``, no ``power.macro_mw``
``make grade-checks GRADE=144`` against the 120 MHz     the power step fails because sign-off measured the virus at
grade's sign-off folder                                 8.333 ns, and the target ends with 1 of 6 steps failed
``make grade-checks`` without ``GRADE_SIGNOFF``         stops at once
``scripts/reset_xcheck --pix-period-ns 0.5``            the periods are outside 1 to 100 ns
======================================================  ==============================================================

The reset check writes the periods into its own bench, so its check of the
printed periods was not seen to fail.
