Rows of the last frame
======================

Release 1.1 carries the rows of the last accepted frame in H4 bits 27:16.
The model counts them with its own row counter, the case generator follows
every cycle of each script with that counter, and two bench runs (rows and
rowlimit) aim at the cases of the rule. These runs were made on the RTL of
release 1.1 with the bench and cases of this change.

Cases
-----

The ten earlier cases were regenerated with the new generator. Their drive
scripts did not change, and their lane files differ only in H4 and H5 of
the headers. The old cases fail on the new RTL at the first header after a
counted frame::

    BENCH FAIL lane 0 frame 1 word 4: expected 0000f000, received 0004f000

A disabled slice keeps H4 bits 6 to 10 until its own next header, as the
RTL does. The generator used to clear them in every slice at each accepted
frame, which no earlier run could show, because none of them had a flag
pending at a frame with a slice disabled. The rowlimit run has one.

==============================  ==========  ==========
figure                          before      after
==============================  ==========  ==========
runs                            10          12
``make_cases.py``, all runs     27 s        17 to 23 s
``tests/cases``                 6.7 MB      7.4 MB
model tests                     74 passed   84 passed
==============================  ==========  ==========

New runs
--------

==========  =============  ==============  ===============================================
run         clk_pix        Verilator       rows field checked
            cycles         run time
==========  =============  ==============  ===============================================
rows        12,131         0.18 s          0, 3, 1, 4 back to back, 4 after a link reset,
                                           0 after a pixel reset mid-frame and in
                                           blanking, 2 after an ignored frame start
rowlimit    30,482         0.33 s          32 from marks inside a row, 4,095 from 4,608
                                           marks, 2 in the header of a frame of one
                                           cycle, 2 after a frame refused by BIST
==========  =============  ==============  ===============================================

The rowlimit run spends 22,000 of its cycles waiting for the BIST, which a
refused frame needs. Its frames with broken rows have every slice disabled.

Sign-off
--------

``signoff run signoff/rawc.toml --only design,bench`` passed all eleven
runs, and ``--only mutants,coverage -j 4`` drew the same 50 mutants as
before the change::

    PASS  bench        15 of 15 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 284 s

=================================  ==============  ==============
figure                             release 1.0     release 1.1
=================================  ==============  ==============
bench runs passed                  9 of 9          11 of 11
line coverage, both benches        97.97%          98.01%
branch coverage, both benches      97.30%          97.35%
mutants caught, all                29 of 30        29 of 30
mutants caught, control            19 of 20        19 of 20
=================================  ==============  ==============

The two survivors are those of release 1.0 (*Verification*, Mutants). Every
line and branch of the row counter is covered.

Hand mutants of the row counter
-------------------------------

The draw has no mutant in the new logic, so each condition, reset and
constant of the row counter in ``rawc_config`` and several bits of the
field in ``rawc_status`` and ``rawc`` were changed once by hand, and the
eleven runs were played on each change. The bench caught 29 of the 34. The
rows run alone caught ``frame_open`` without its reset, and the rowlimit run
alone caught the saturation, the count without ``pix_valid``, bits 5 and 11
of the field stuck at 0 and a mark counted in the cycle where ``pix_frame``
falls.
That last one survived until the rowlimit run put a mark in that cycle.

The five survivors change no port:

======================================  ==================================================
change                                  why no port shows it
======================================  ==================================================
``line_q`` without its reset            it is read only while a frame is open, which
                                        the reset closes and no start reopens in the
                                        first cycle after it
``row_count`` without its reset         every accepted start loads it before it is read
close without ``frame_open``            with the frame closed, ``row_count`` already
                                        equals ``last_rows``
count without ``frame_open``            a count outside a frame is overwritten by the
                                        next start before it is read
start count from ``valid_q`` and        a frame start always has both high in the
``line_q`` in place of 1                registered cycle
======================================  ==================================================

Short frames
------------

A frame whose ``pix_frame`` stays high for 3 cycles or fewer has ended
before its own H4 is loaded, four cycles after the start, and the first RTL
of the change showed that frame's own count there. The rule gives the count
of the frame before. A frame of 2 rows, then a frame with ``pix_frame``
high for one cycle, then a frame of one row showed::

    BENCH FAIL lane 0 frame 1 word 4: expected 0002f000, received 0001f000

The status unit now holds the count at each frame start for that frame's
header (``rows_q``, design review F7), and the rowlimit run has such a
frame, which the earlier RTL fails::

    fail run/test=rowlimit: BENCH FAIL lane 0 frame 2 word 4: expected 0002f000, received 0001f000

Other checks
------------

Synthesis of the first release 1.1 RTL took 11 s and gave 36,895 cells,
54 more than release 1.0 (37,036 with ``rows_q``). ``make reset-xcheck``
and ``make reset-xcheck-netlist`` passed on the RTL and on that netlist,
with the new registers added to the list (353 registers with ``rows_q``,
0 unknown values). The
four-state simulator passed the rows and rowlimit runs on the RTL and on the
synthesized netlist, in 1 to 2 s each.

The netlist simulations, equivalence and the layout are recorded in
``runs/eco_rows.rst``.
