Lane tail after a short blanking
================================

From release 1.4, H4 bit 28 of a header is set when ``pix_frame`` was low for
fewer than 64 cycles before the frame's accepted start, and a start after a
vertical blanking of 64 cycles or more must leave the lane frame before it
whole (*Interface*, section Pixel bus). A pixel reset sets the count to 64,
and a link reset leaves it. This record covers the bench side of the change.
The RTL with the bit had not landed, so the runs below were made on the main
line's RTL and on release 1.3's, which both predate it.

Model and cases
---------------

The model counts the blanking with a counter of its own, and the case
generator follows every bus cycle of a script with it. The generator used to
mark the frame before a start ``T`` when the start came within 64 cycles of
the end of that frame's last coded row. It now marks it ``T`` when the start
carries bit 28, and also when the start ends a row of that frame that is
still running, which can only happen after ``pix_frame`` fell inside the row.
The two rules differ only where ``pix_frame`` falls inside the last row.
Resets and overflows cut frames as before. The generator refuses a start
whose bit would depend on the cycle in which a pixel reset or a ``D`` ends.

With the new generator the other eleven runs and memfault are unchanged. Two
headers of the rowrules run gain bit 28, after the 21-cycle blanking that
follows a frame with every slice disabled, and at the start in the cycle
after a frame's last cycle.

Note that a start after 64 cycles of blanking can still end a row of the
frame before, when ``pix_frame`` fell inside that row. The row then breaks
the row rules, and the generator marks the frame ``T``. *Interface*, section
Pixel bus, excepts such a frame from the rule that a lawful blanking leaves
it whole, because the start ends the running row.

Scenario
--------

The rowrules run sweeps the vertical blanking before it plays the rowlimit
script. Frames of one row at *Q* = 32 follow one another with every
blanking from 1 to 70 cycles, first with flat rows, whose padding is largest
at the end of a row, then with noise rows. A pixel reset and a link reset in
a blanking of 26 cycles follow, and a blanking of 10 cycles after a frame
that a pixel reset cut. The sweep adds 81,193 ``clk_pix`` cycles and 148
frames.

Failing lines
-------------

The bench stops at the first failure, so the sweep was also generated alone
(reset, sweep, end) as a scratch case and played with ``+cases=``.

On the main line's RTL, ``signoff run signoff/rawc.toml --only
design,bench`` fails the rowrules run at the first header with bit 28, after
the 21-cycle blanking::

    FAIL  bench        15 of 16 items passed, 11 s
            fail run/test=rowrules: BENCH FAIL lane 0 frame 7 word 4: expected 1003f000, received 0003f000 (at 74878.9 ns)

The sweep alone fails at its first start, after a blanking of one cycle::

    [6118.9 ns] lane 3 frame 0: cut after 256 of 262 words
    BENCH FAIL lane 0 frame 1 word 4: expected 1001f000, received 0001f000 (at 6182.9 ns)

Release 1.3's RTL was run in a scratch copy of the project whose ``rtl/``
files are those of ``eb79bf8`` and whose ``design.json`` leads into the
copy. Two runs fail, both on H4 bit 11 of release 1.3.1, before any start
with bit 28::

    FAIL  bench        14 of 16 items passed, 10 s
            fail run/test=resets: BENCH FAIL lane 0 frame 4 word 4: expected 0002fa00, received 0002f200 (at 34566.9 ns)
            fail run/test=rowrules: BENCH FAIL lane 0 frame 1 word 4: expected 0002f800, received 0002f000 (at 10566.9 ns)

The sweep alone gives the same line on release 1.3's RTL as on the main
line's::

    BENCH FAIL lane 0 frame 1 word 4: expected 1001f000, received 0001f000 (at 6182.9 ns)

Tails
-----

To see whether either RTL also loses words after a long blanking, the sweep
alone was generated once more with bit 28 cleared in every header and the
marks kept. Both RTLs then pass (81,644 cycles) and cut the same frames. A
new frame start clears the slice pipeline, and both RTLs leave the frame
before whole from a blanking of 9 cycles on, 55 cycles inside the rule:

=============  =========================  =========================
blanking       words lost after flat row  words lost after noise row
=============  =========================  =========================
1              6                          4
2              6                          6
3              6                          5
4              5                          5
5              4                          4
6              3                          3
7              2                          2
8              1                          1
9 to 70        0                          0
=============  =========================  =========================

Release 1.3's behaviour therefore breaks the new rule only by the missing
bit, and the sweep finds that at its first start.

Figures
-------

===================================  ==============  ==============
figure                               before          after
===================================  ==============  ==============
rowrules, bench ``clk_pix`` cycles   85,908          167,102
rowrules, Verilator wall time        0.76 s          1.50 s
rowrules, lane frames (lane 0)       32              180
rowrules, ``T`` frames (all lanes)   27              543
``tests/cases``                      9.0 MB          12.6 MB
model tests                          118 passed      130 passed
===================================  ==============  ==============

The wall time after the change was measured with the bit-28 cleared variant
of the whole rowrules run on the main line's RTL, because the committed run
stops at its first flagged header there. It stays well inside the 40 s that
the bench allows each run.

On the RTL of release 1.4
-------------------------

The RTL counts the blanking in the configuration unit (a 7-bit count set to
64 by a pixel reset, cleared while ``pix_frame`` is high) and latches "under
64" at each accepted start into H4 bit 28. With the regenerated cases, the
design and bench checks of commit a436e84 pass, all twelve runs included::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 14 s

The pipeline's tail is derived in *Architecture*: the last rate-buffer
write of a row comes 10 + G cycles after its 512th pair, against the 67
cycles that a start after 64 cycles of blanking leaves before its flush, so
a start after a lawful blanking never cuts a lawful row. A probe of the
virus, budgets and flatnoise runs saw 12, 14 and 18 cycles.

Note per slice
--------------

In the form above, bit 28 was carried only by the headers of the frame that
started after the short blanking. A slice disabled in that frame sends no
header there, and its next header did not carry the bit, although its lane
frame before had lost its tail. *Interface* now has each slice note such a
start and report it in its next header, as for bits 6 to 10, and a pixel
reset clears the notes. A cycle with ``pix_frame`` high also clears the
count during a pixel reset, where the reset used to set it to 64 whatever
``pix_frame`` did.

The model and generator follow both rules. At a start after a short blanking
the generator marks the last lane frame of every lane ``T``, and the case
checks require bit 28 in the next header of each lane. The rowrules run
gains these cases after the sweep:

* a frame of one noise row at *Q* = 32 on every lane, an ENABLE packet of
  0xE in the cycle after it, and the next frame in the cycle after the
  packet, so that lane 0 reports its cut frame in its next header
* the same with an ENABLE packet of 0x0, and a frame with every lane enabled
  that carries the notes
* three pixel resets, after which ``pix_frame`` is high from the first,
  second or third cycle after ``rst_pix_n`` rises up to the fourth, and a
  frame starts in the ninth with bits 8 and 28 set

The synchronized reset may still reach the count in the fourth cycle after
``rst_pix_n`` rises, and a low cycle in the reset sets the count to 64
again. ``pix_frame`` high in the first, second or third cycle alone,
followed by low cycles and a start in the fifth, therefore still gives a bit
that depends on the synchronizer. The generator keeps ``RESET_RELEASE_LATEST``
for that reason and refuses such a start, and the run holds ``pix_frame``
high up to the fourth cycle instead. The guard has no other use.

On the RTL of this clone, which predates the note per slice, the rowrules
run fails at the first carried note, the header of the frame after the one
that lane 0 sat out::

    FAIL  bench        15 of 16 items passed, 10 s
            fail run/test=rowrules: BENCH FAIL lane 0 frame 177 word 4: expected 1001f000, received 0001f000 (at 1146342.9 ns)

Lane 0 did lose its tail when it was disabled in the next frame. The bench
found the end of that frame when the next header came::

    [1141470.9 ns] lane 1 frame 175: cut after 257 of 262 words
    [1146278.9 ns] lane 0 frame 176: cut after 257 of 262 words

A scratch copy of the run with only the ENABLE 0x0 case fails in the same
header, after every lane lost 5 or 6 words of the noise row::

    [1146278.9 ns] lane 3 frame 174: cut after 256 of 262 words
    BENCH FAIL lane 0 frame 177 word 4: expected 1001f000, received 0001f000 (at 1146342.9 ns)

A scratch copy generated without the note (bit 28 only in the headers of
the start itself) passes on the same RTL in 171,698 cycles, so the three
starts after a pixel reset are flagged there as well. That RTL clears the
count with ``pix_frame`` only after its synchronized reset has ended, which
happens after the second cycle in the bench. Played on it, ``pix_frame``
high in the first or second cycle alone leaves the next start unflagged,
and high in the third cycle alone flags it.

===================================  ==============  ==============
figure                               before          after
===================================  ==============  ==============
rowrules, bench ``clk_pix`` cycles   167,102         171,698
rowrules, Verilator wall time        1.51 s          1.50 s
rowrules, lane frames (lane 0)       180             186
rowrules, ``T`` frames (all lanes)   543             567
``tests/cases``                      12.6 MB         12.7 MB
model tests                          130 passed      138 passed
===================================  ==============  ==============

The wall time after the change was measured with the scratch copy without
the note, because the committed run stops at its first carried note on this
RTL. Both stay far inside the 40 s that the bench allows each run.

Not run
-------

The bit-28 cleared cases were scratch runs and are not kept. The netlist
simulations, coverage and mutants of the new cases are in the release
record. The scratch copies of the note per slice are not kept either, and
the cases of the note have not been run on an RTL that implements it, so
their pass is still open.
