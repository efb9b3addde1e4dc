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
``E``                       end; wait for the remaining words and finish
==========================  ===============================================================

``tests/cases/NAME/laneS.txt`` (S from 0 to 3) lists the words expected on
lane S, frame by frame. A line ``F n`` or ``T n`` opens a frame of ``n``
words (``n`` in hexadecimal), which follow one per line as 8 hexadecimal digits. ``F`` frames must
arrive whole. A ``T`` frame may be cut by a reset or an overflow: the words
that arrive must be a prefix of it, and the next frame's header follows.

The bench builds 32-bit words from the 16-bit transfers, high half first,
and drops a half word that a reset cuts.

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
test=hold          ``link_hold`` toggling every cycle, at random, and held past an
                   overflow, with the next header found
test=config        packets at each legal and illegal time, illegal values, slice
                   enables
test=bist          BIST on all 16 memories with the result in the header, frame
                   starts refused 101 and 9,900 cycles after the BIST packet, and
                   two frames with BIST between them
=================  ================================================================

Every run has a watchdog and ends in ``BENCH PASS``. The runs together take
under 40 seconds in Verilator.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and
20 in control logic, and the benches catch 29 and 18 of them. The bist run's
second refused frame start, 9,900 cycles after the packet, catches a march
that skips elements. Three survivors remain:

==========================================  ======================================================
mutant                                      why no test at the ports shows it
==========================================  ======================================================
rate control's ``limit_valid`` keeps its    it feeds only the slice's busy flag, which the reset
value in the first cycle of a pixel reset   already forces, and the reset lasts 8 cycles
first stage of a collar's start             its input is cleared by the pixel side within 3 cycles
synchronizer without its reset              of the same reset, well inside the 8-cycle minimum
write enable of one slice's row-buffer      a good memory then still passes; only a memory with a
BIST port inverted                          fault shows it, and the bench has no faulty memory
==========================================  ======================================================

The third one is a missing test, not a proof: a run with a faulty memory
model at the top level would catch it.
