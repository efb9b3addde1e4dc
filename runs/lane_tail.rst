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
the row rules, and the generator marks the frame ``T``, although the rule of
*Interface*, section Pixel bus, would have it whole.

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

Not run
-------

The bit-28 cleared cases were scratch runs and are not kept. The netlist
simulations, coverage and mutants of the new cases are in the release
record.
