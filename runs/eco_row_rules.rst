ECO of release 1.3.1
====================

Release 1.3.1 sets H4 bit 11 when the accepted frame before a header broke
the row rules (*Interface*, section Row rules, in the patched copy of
``eco/row_rules/``). It is laid into release 1.3's final database. The
spares of that layout were tried first, and the metal-only stage refused
the change, so release 1.3.1 is a functional ECO: it adds 46 cells and
changes the base layers. The derivation below comes from the cone search
and the metal-only stage's plan, which ran before any layout run. The
functional ECO's goals were written after its first run, from the counts
of the same cone search.

The start is the final database of the main line, which ``make finish``
rebuilds byte for byte: ``build/pnr_back/final.def``, ``.v`` and the
synthesized netlist equal release 1.3's release run (section Release run
gives the rebuild from an empty build folder).

What the change needs
---------------------

Logic
~~~~~

Each slice's pixel input already follows its rows: ``row_active`` and
``pair_index`` give the open row, and the stage-0 registers
``port_valid``, ``port_frame`` and ``port_line`` hold the bus cycle after the
pair in stage 1. While a row runs and its pair is not the 512th, stage 0
holds the row's second to 512th cycle, so one term covers both breaks::

    row_broken = !row_open && (!port_valid || !port_frame || port_line)

``row_open`` (``!row_active || pair_index == 511``) is a net of the layout in
every slice. The four ``row_broken`` reach the status unit, where two
registers on the ungated ``clk_pix`` root hold the note of the running frame
(``frame_broken``) and the bit of the frame before (``broken_q``), moved
over at each accepted frame start as ``rows_q`` is.

CRC
~~~

The common words leave H4 bit 11 at 0, and the CRC is linear, so the bit
adds a fixed term to the shared CRC in the cycle that takes H4::

    crc_word(crc, H4 | 1 << 11) = crc_word(crc, H4) ^ crc_word(0, 1 << 11)
    crc_word(0, 1 << 11) = 0x8A484352, bits 1, 4, 6, 8, 9, 14, 19, 22, 25, 27, 31

The patch keeps the CRC's old next state (``crc_plain``) and each slice's
old bit 11 (``word_11``) as nets of their own, so each of the 11 CRC bits
takes one XOR and each slice's H4 bit one OR. The cone search proved
these nets equal to the layout's data inputs of ``crc_q`` and
``word_q[11]``. They depend on up to 131 register outputs, more than the
18 that the search tries in full, and it now proves such nets on binary
decision diagrams (design review S9). Before that, the search rebuilt the
CRC's XOR trees: 230 cone cells, 180 of them XOR or XNOR.

==============================  =====================================================
cone search                     figure
==============================  =====================================================
registers added                 2 (``u_status.frame_broken``, ``u_status.broken_q``)
registers changed               15 (``crc_q`` bits of the term, ``word_q[11]`` of each
                                slice)
cone cells                      33
boundary nets                   40, 26 of them reused nets, 11 proven on diagrams
old cone cells                  554, none swept, since every old data input stays in use
==============================  =====================================================

Spares
~~~~~~

The cones mapped onto the free spares in one attempt: 42 gates and 2 flops,
each kind within its free count. The flops are the two spare flops of
``shared_middle``, on the ``clk_pix`` root that clocks the status flags.

=========  ======  ====  ==============================================
kind       needed  free  use
=========  ======  ====  ==============================================
xor2       11      28    the CRC term
nand2      13      70    breaks, the OR of the slices, the H4 load
nor2       10      70
inv        5       84
o21ai      2       42
a21oi      1       42
sdfrbpq    2       112   ``frame_broken``, ``broken_q``
=========  ======  ====  ==============================================

``make eco-metal-plan ECO=row_rules`` (the stage up to its choice of spares,
with each changed net timed from placement and nothing routed) took the
nearest spares. The status unit's CRC registers stand at 1,255 to 1,322 um
across and 816 to 915 um up, 100 to 290 um from ``shared_middle`` and
``s2_rate``, which hold two xor2 each. The other XORs came from far groups:

Each distance is that of the spare from the place estimated for its cell,
the centre of what the cell joins, as x plus y:

==========================  ==============  =====================================
spare                       distance (um)   note
==========================  ==============  =====================================
``shared_middle``, 2 xor2   44.2, 50.7
``s2_rate``, 2 xor2         43.6, 51.3
``s1_rate``, 2 xor2         347.7, 380.2
``shared_south``, 2 xor2    477.6, 586.7    one beyond the reach of 500 um
``s3_rate``, 2 xor2         499.7, 633.6    one beyond the reach of 500 um
``link_2``, 1 xor2          706.5           beyond the reach of 500 um
==========================  ==============  =====================================

The plan's own lines::

    eco metal: spare spare_shared_south_xor2_0 for eco_row_rules_17 is 586.7 um from its place, beyond the reach of 500 um
    eco metal: spare spare_s3_rate_xor2_1 for eco_row_rules_6 is 633.6 um from its place, beyond the reach of 500 um
    eco metal: spare spare_link_2_xor2_0 for eco_row_rules_7 is 706.5 um from its place, beyond the reach of 500 um
    eco metal: 24 of 111 touched nets over the transition limit of 1.0 ns from placement
    eco metal: plan written, 44 spares, 3 beyond the reach, nothing routed

Long nets
~~~~~~~~~

From the kit's slow Liberty, at an input transition of 0.2 ns and the
layout's wire capacitance of 0.173 fF/um, the spare gates reach 1.0 ns at
the loads below. These are lumped loads, so a long wire's resistance and a
slow input shorten the reach further.

=========  ==========  ===================
kind       load (fF)   wire (um, about)
=========  ==========  ===================
o21ai      65          350
a21oi      76          410
xor2       76          410
xnor2      76          410
nor2       78          420
nand2      109         600
mux2       158         880
inv_2      319         1,800
buf_4      631         3,600
=========  ==========  ===================

The CRC's old next state is driven by an o21ai_1 beside
its register, so an XOR more than about 350 um away needs a spare buffer
within that distance of the register, and another at the XOR for the way
back. The four slices' breaks travel 500 to 1,300 um to the status unit and
need a buffer at each slice's end.

The plan timed each touched net from placement, with the slews that its
drivers receive, and found 24 of the 111 over the limit, among them:

===========================  =======  =====  =========  ==========
net                          driver   loads  hpwl (um)  slew (ns)
===========================  =======  =====  =========  ==========
OR of the slices' breaks     nor2_1   5      1,198      5.21
XOR output to ``crc_q[14]``  xor2_1   1      741        2.87
``crc_plain`` to its XOR     o21ai_1  1      791        2.72
slice break to the OR        nor2_1   1      1,319      2.69
===========================  =======  =====  =========  ==========

Why the change is not in metal
------------------------------

The change needs 11 XOR cells within about 350 um of the CRC registers,
the reach of the o21ai_1 that drives each old next state. Eight stand
there, two xor2 and two xnor2 in each of ``shared_middle`` and ``s2_rate``.
The stage maps onto xor2 alone, because it never chooses a polarity by
place, so it finds four and takes the others from groups up to 707 um
away, and it stopped on the reach::

    eco metal: spare spare_shared_south_xor2_0 for eco_row_rules_17 is 586.7 um from its place, beyond the reach of 500 um

A mapping by hand may fit: the 8 near XOR cells with the delta in both
polarities, three more XORs each made of a nor2 and an a21oi of the same
groups, and a spare buf_4 at each slice's end for the breaks' long nets.
It fits the counts and the reach, but it was not tried, because the stage
takes neither a chosen polarity nor a buffer added by hand (design review
S11), and its transitions were not timed. The spare plan's part is S10: 8
XOR cells within drive reach of the status unit, and a reach rule of
500 um that no x1 spare drives within the transition limit. The change was
therefore laid in by the functional ECO, on the same database.

Functional ECO
--------------

``make eco-layout ECO=row_rules`` laid the same cones into the same
database. The two new registers went onto leaves of the ``clk_pix`` root
tree within 34 um, beside their sibling's branch, and are not scanned, as
the functional ECO does.

=======================================  ==========  ==========
figure (the stage's extraction)          start       ECO
=======================================  ==========  ==========
setup, ``clk_pix``, func                 +0.948 ns   +0.948 ns
setup, ``clk_link``, func                +0.373 ns   +0.374 ns
hold, worst mode                         +0.079 ns   +0.079 ns
cells added                              \-          46 (35 cone cells and registers,
                                                     2 ties, 9 repair buffers)
cells removed, moved, resized            \-          0
nets routed again                        \-          86
route and antenna violations             \-          0
=======================================  ==========  ==========

.. image:: ../doc/images/rawc_eco_row_rules.png
   :alt: Release 1.3.1's layout with the ECO's cells marked

The [frozen] table of ``signoff/rawc-row-rules.toml`` keeps the start's
ports, pins, pin order, outline, placement and clock tree, with the two new
registers as its exceptions. The base layers are not kept.

Bench
-----

The patched copy's bench holds the rowrules run (85,908 ``clk_pix``
cycles, under 0.9 s in Verilator), which checks bit 11 in the header after
each case: each break in the second and the 512th cycle of a row, a mark in
the cycle after the 512th, both breaks in one frame and clean frames after
them, frames with every slice and with slices 0 and 2 disabled, link resets
before, inside and after a broken row (marks one and three cycles after the
fall, the unspecified second cycle left out), a pixel reset inside a frame
with breaks, both resets in the blanking, a frame refused by BIST, an
overflow of slices 0 to 2 with slice 3 disabled, a break in the last cycle
of a frame with the next frame in the cycle after, and a start that ends a
running broken row. It then plays the rowlimit script unchanged. The
sign-off's design check takes at most 12 runs (``fail bench/runs: 13 runs
(at most 12)``), so rowrules takes rowlimit's place in the copy's
``design.json``, and the model tests still check the rowlimit case files.

The model follows each slice's rows bus cycle by bus cycle. Where bit 11
would rest on the cycle of an overflow, which the model does not know, or on
an access in the first two cycles of a reset, the case generator refuses
the script. The other runs' drive scripts are unchanged; the lane files of
resets and rowlimit differ in H4 and H5 of four headers, where bit 11 is now
set.

======================================  ==================================================
run of the patched bench                result
======================================  ==================================================
release 1.3's RTL                       ``fail run/test=rowrules: BENCH FAIL lane 0 frame
                                        1 word 4: expected 0002f800, received 0002f000``
                                        (resets fails too)
hand mutant, ``broken_q`` stuck at 0    the same failure
hand mutant, note kept at frame start   ``fail run/test=rowrules: BENCH FAIL lane 0 frame
                                        2 word 4: expected 0002f000, received 0002f800``
11 more hand mutants of the new logic   all caught, six by rowrules alone (a break kind
                                        not noted, the 2nd or 512th cycle not checked,
                                        slice 3's breaks not noted)
sign-off mutants (draw of 50)           93.3% of all, 95% of control (bars 85% and 70%)
model tests                             119 passed (88 on the main line)
``make reset-xcheck`` on the copy       355 registers, 0 unknown values
======================================  ==================================================

What failed on the way
----------------------

* The first RTL patch added the slices' ``row_broken`` output but did not
  join it at the top, so synthesis held ``frame_broken`` at 0. The cone
  search showed it: the new register's cone read nothing of the slices.
* Without the kept nets and the proof on decision diagrams, the cone search
  rebuilt the CRC's XOR trees (230 cone cells). With the kept nets but the
  old rule of the same inputs on both sides, two of the old data inputs
  were refused because the layout's twin named an input that cancels out,
  and each of those registers took 16 XOR cells (62 cone cells).
* The plan step first stopped at the first spare beyond the reach; it now
  lists every such spare and goes on, and only the layout run stops.
* The first bench patch added a thirteenth run, which the design check
  refuses.

What was not checked
--------------------

* The mapping by hand onto the spares was not tried (section Why the change
  is not in metal).
* The base layers differ from release 1.3's, as a functional ECO must. The
  project's base-layer check of the ECO's GDS against release 1.3's was
  run and fails on every layer that the cells draw (Activ 191 shapes,
  GatPoly 142, Cont 912, pSD 4, NWell 2, ``base layers: FAIL, 0 of 5
  layers equal``). The [frozen] table keeps placement and the clock tree,
  not ``base_layers``.
* The two new registers are not on the scan chains, as for release 1.1, so
  their faults are covered by the bench alone.
* A frame start in the first cycles of a link reset, whose bit 11 the
  specification leaves open, is not in the bench.

Sign-off
--------

A whole run of ``signoff/rawc-row-rules.toml`` with ``--record`` on the
working build of commit d578121, after ``make eco-handoff ECO=row_rules``,
ended in ``SIGNOFF PASS rawc-row-rules: 32 passed; not applicable: levels,
record`` in 25 min on 8 threads. ``make eco-checks`` and the power cases
passed on the same build. The kit's extra DRC rules on the ECO's GDS ran in
the release run (``runs/release_1_3_1.rst``).

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  slack        45 of 45 items passed, 195 s
    PASS  frozen       7 of 7 items passed, 222 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  lvs          11 of 11 items passed, 768 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 51 s

=============================  =======  ========  ===========================================
figure (sign-off)              bound    measured  note
=============================  =======  ========  ===========================================
cells added                    74       46        35 cone cells and registers, 2 ties, 9
                                                  repair buffers
cells removed                  0        0
cells resized                  0        0
cells moved                    0        0
nets rerouted                  188      112       86 that the stage routed again, and
                                                  neighbours that the router moved
=============================  =======  ========  ===========================================

=============================================  ==================  ==================
figure                                         release 1.3         release 1.3.1
=============================================  ==================  ==================
setup slack, worst mode and corner             +0.393 ns           +0.393 ns
hold slack, worst mode and corner              +0.074 ns           +0.073 ns
clock latency at slow, clk_pix / clk_link      2.70 / 1.96 ns      2.70 / 1.96 ns
clock skew, worst clock                        0.229 ns            0.229 ns
virus power, typical corner (bar 108.0 mW)     106.09 mW           106.11 mW
workload / idle power, power script            72.53 / 7.03 mW     72.55 / 7.05 mW
static IR drop, worst rail                     0.45% (5.34 mV)     0.45% (5.34 mV)
clock-cell drop, VDD / VSS                     4.28 / 5.34 mV      4.28 / 5.34 mV
synthesized cells                              35,981              36,103
placed cells                                   49,698              49,744
RTL coverage, lines and branches               98.0 / 97.1%        98.0 / 97.2%
mutants caught, all and control (own bench)    93.3 / 85%          93.3 / 85%
scan shift, 8 chains                           pass                pass, 7,671 flops
four-state reset check, RTL and netlist        pass                pass, 355 registers
timing models against the block, slow / fast   0.23 / 0.47%        0.23 / 0.48%
=============================================  ==================  ==================

The hand-off check held the abstract to release 1.0's and each timing model
to the ECO's block within 1%, and ``rebuilt`` holds the committed views in
``views/release-1.3.1/`` to the built ones. The synthesized cells grew by
122, most of them from the kept nets of the CRC; the layout takes only the
cones.
