Metal-only ECO of release 1.3.2
===============================

Release 1.3.2 has release 1.3.1's function, H4 bit 11 for a frame whose
rows broke the row rules (*Interface*, section Row rules, in the patched
copy of ``eco/row_rules/``), laid into release 1.3's final database in the
metal and via layers alone, on the spare cells. The patches, the patched
synthesized netlist and the bench are release 1.3.1's; only the layout is
new. Release 1.3.1's metal-only attempt was refused (``runs/eco_row_rules.rst``,
design review S10 and S11). This second attempt differs in kind: the stage
now chooses spares by place and drive, with polarity choice, XORs built of
two gates, spare buffers on long nets and reach by drive (*Floorplan*,
section Choice of spares).

The start is the final database of the main line, which ``make finish``
rebuilds byte for byte: ``build/pnr_back/final.def``, ``.v`` and ``.gds``
equal release 1.3's release run.

Derivation
----------

``make eco-metal-plan ECO=row_rules`` ran before each layout run of the
stage. Its choice, timing and goals below are those of the stage as
released, from placement. The cone search and the logical mapping are
release 1.3.1's: 33 cone cells mapped onto 42 spare gates (11 xor2, 13
nand2, 10 nor2, 5 inv, 2 o21ai, 1 a21oi) and 2 spare flops.

XOR-type cells
~~~~~~~~~~~~~~

Each of the 11 XORs of the CRC term joins one bit of the CRC's old next
state (``crc_plain``, driven by an o21ai_1 beside its register) with one of
the term's enable nets. The cells of least setup slack chose first. Each
distance is that of the spare from the place estimated for the cell:

==================  ===========  ==============================================  ========  ===========================
cell (CRC bit)      form         spares                                          distance  polarity
==================  ===========  ==============================================  ========  ===========================
``_17`` (bit 6)     xor2         ``shared_middle_xor2_0``                        144.9 um  as mapped
``_8`` (bit 9)      xnor2        ``shared_middle_xnor2_1``                       148.1 um  enable ``_net_62`` inverted
``_5`` (bit 19)     xnor2        ``shared_middle_xnor2_0``                       150.9 um  enable ``_net_62`` inverted
``_9`` (bit 8)      xor2         ``shared_middle_xor2_1``                        152.9 um  as mapped
``_13`` (bit 14)    xor2         ``s2_rate_xor2_0``                              205.8 um  as mapped
``_6`` (bit 1)      xnor2        ``s2_rate_xnor2_0``                             210.9 um  enable ``_net_62`` inverted
``_12`` (bit 25)    xor2         ``s2_rate_xor2_1``                              211.4 um  as mapped
``_15`` (bit 4)     xnor2        ``s2_rate_xnor2_1``                             224.4 um  enable ``_net_63`` inverted
``_14`` (bit 22)    nand2+o21ai  ``shared_middle_nand2_2``, ``_o21ai_0``         189.3 um  enable ``_net_63`` inverted
``_7`` (bit 27)     nand2+o21ai  ``shared_middle_nand2_1``, ``_o21ai_1``         189.6 um  enable ``_net_62`` inverted
``_11`` (bit 31)    nand2+o21ai  ``shared_middle_nand2_0``, ``_o21ai_2``         190.1 um  enable ``_net_63`` inverted
==================  ===========  ==============================================  ========  ===========================

The 8 XOR-type spares of ``shared_middle`` and ``s2_rate`` stand within
reach. The next ones stand 413 to 484 um (``s1_rate``) and 590 to 661 um
(``shared_south``) from the o21ai_1 cells that drive ``crc_plain``, beyond
their reach of 266 to 274 um (*Floorplan*, section Choice of spares). The
last three XORs are therefore pairs of ``shared_middle``. The nand2/o21ai
form, with the enable inverted, stood 4 to 9 um nearer than the nor2/a21oi
form, and ``shared_middle`` already had an inverted enable for its xnor2
cells. Four spare inverters give the inverted enables, one for each enable
net in each of the two groups (``shared_middle_inv_2`` and ``_inv_5``,
``s2_rate_inv_0`` and ``_inv_3``), so no inverted net crosses between the
groups. The choice table of the plan (``reports/eco_metal_choice.txt``)
lists every other cell with its spare: the slices' breaks in their
``s*_rate`` groups and in ``shared_south``, and the OR of the slices, the H4
load and the word bits in ``shared_middle``, ``s1_rate`` and ``s2_rate``.

Registers
~~~~~~~~~

``frame_broken`` and ``broken_q`` took ``shared_middle_sdfrbpq_0`` and
``_2``, on the ``clk_pix`` root like the status flags. They stay on chain 2
at places 866 and 868 of 1,055, so both new registers are scanned.

Buffered nets
~~~~~~~~~~~~~

Seven nets missed the margin of 0.9 ns on the estimate, and the first
round's timing from placement put one more over it, the o21ai_1 of bit 31's
pair into ``crc_q[31]`` (``late_nets.txt``). Each took a spare buf_4 beside
its driver; the transitions are the plan's, from placement:

==============================  ===========  =========  ========================  =====  =========  ==========
net                             driver       to buffer  buffer                    loads  after      transition
                                                                                         (hpwl)     after
==============================  ===========  =========  ========================  =====  =========  ==========
OR of slices 2 and 3            nor2_1       16 um      ``s2_rate_buf_3``         1      763 um     0.220 ns
slice 2 break                   nor2_1       24 um      ``shared_south_buf_3``    1      769 um     0.227 ns
slice 2 break, first part       nor2_1       28 um      ``s2_rate_buf_0``         1      716 um     0.216 ns
OR of slices 1 to 3             o21ai_1      4 um       ``shared_south_buf_0``    1      493 um     0.184 ns
slice 3 break                   nor2_1       30 um      ``s3_rate_buf_0``         1      546 um     0.186 ns
slice 1 break, first part       nor2_1       16 um      ``shared_middle_buf_3``   1      475 um     0.167 ns
CRC term enable ``_net_63``     nor2_1       24 um      ``shared_middle_buf_2``   4      321 um     0.158 ns
CRC term enable ``_net_62``     nor2_1       32 um      ``shared_middle_buf_1``   3      288 um     0.140 ns
bit 31 into ``crc_q[31]``       o21ai_1      4 um       ``shared_middle_buf_0``   1      248 um     0.121 ns
==============================  ===========  =========  ========================  =====  =========  ==========

No inverter pair and no second buffer was needed.

Plan
~~~~

===========================================  =========================================
figure (the plan, from placement)            value
===========================================  =========================================
spares taken                                 60: 49 gates of logic, 9 buffers, 2 flops
touched nets                                 123
touched nets over the margin of 0.9 ns       1 in the first round (``_net_11``), 0 in
                                             the second
worst touched net                            0.895 ns (``_01475_``, the layout's inv_1
                                             with 6 loads of its own and one of the
                                             change), then 0.870 ns (``_net_16``,
                                             nand2_1, 406 um)
worst changed path, setup at slow            +0.136 ns into ``crc_q[6]`` against the
                                             8.333 ns ``clk_pix`` period (func and bist)
hold of the changed registers at fast        +0.402 ns (``crc_q[6]``)
===========================================  =========================================

The CRC's registers had 1.21 to 2.15 ns of setup slack at the start, from
placement, and 0.14 to 0.75 ns with the change (``reports/
eco_metal_timing.txt``); the word bits keep more than 2.4 ns.

The goals of ``signoff/rawc-row-rules-metal.toml`` come from the plan:
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
at 0, and ``nets_rerouted`` at no more than 248, twice the 124 nets that
the plan touched when the goals were written. The released stage touches
123. ``except`` lists nothing: every start cell keeps its master, place and
orientation, and the two new registers are spare flops that the clock tree
reached already.

Refusals and findings on the way
--------------------------------

* The first plan, before the rules of order and of pairs, took four XORs of
  ``shared_middle`` and then seven pairs, three of them split between
  ``shared_middle`` and ``s2_rate`` (a nor2 290 um from its a21oi), with a
  spare buf_4 on four ``crc_plain`` nets. It missed setup by 0.439 ns at
  ``crc_q[14]`` (the o21ai, the buffer, the nor2 and the a21oi took 2.1 ns
  after ``crc_plain``), and two nets were over the limit (1.041 and
  1.036 ns). The stage now takes a pair only where no single XOR-type spare
  is within reach, takes both cells of a pair from one group, lets the
  cells of least slack choose first and counts the reach of the fixed
  drivers, such as the o21ai_1 of ``crc_plain``.
* The first layout that the plan passed (0 nets over 1.0 ns from placement,
  worst 0.958 ns) failed sign-off's transition limit at four pins of the
  CRC term's enable::

      FAIL  electrical   25 of 28 items passed
              fail slew/func/slow_1p08V_125C: 4 pins over; worst spare_s2_rate_xor2_1/B 1.008 ns (at most 1)

  The stage now holds every touched net to 0.9 ns from placement, hands
  the nets over it back to the choice for a buffer, and checks the routed
  nets at 0.92 ns (design review M1).
* A fresh reading of the stage and of this record found the drive model
  0.1 to 0.21 ns optimistic, weak seed checks, polarity inverters that
  ignored place and a record that quoted an earlier layout's checks
  (design review M2 to M9). Each was mended before the released layout
  run, which chose the same XOR forms, moved the polarity inverters into
  the groups that they serve and buffered both enables.
* The first hand-off of a metal-only layout failed the views' check:
  ``slow SPEF has the DEF's 50059 nets (4 differ)``. The four are spare tie
  nets (``spare_shared_middle_low_2`` and others) whose every load the
  change took, which keep only their tie cell and have no wire to extract.
  The views' check now compares the nets of two or more pins and counts the
  nets of one pin apart.
* The scan shift check now names the spare flops in use and fails on any
  register without a scan input. On release 1.3.1's layout it fails, as it
  must: ``scan_shift: FAIL  2 registers without a scan input:
  u_status.broken_q$_SDFFE_PP0P_ u_status.frame_broken$_SDFF_PP0_``.
* The setup bar was seen failing on a seed that takes a nor2/a21oi pair for
  CRC bit 6 (``tests/faults/eco_metal_setup.seed``), run in a scratch
  checkout with the main line's final layout as its start::

      func_slow  setup   -0.116  u_status.crc_q[6]$_SDFFE_PP1P_/D
      Error: eco_metal.tcl, 598 eco metal: 2 mode and corner pairs miss setup or hold into the changed registers from placement

Layout run
----------

``make eco-metal ECO=row_rules`` laid the choice in, as planned, in 2 min,
on commit 9d8682c's stage (the stage of the release commit writes the same
layout; its later change only gathers two tables into one procedure):

::

    eco spares: 59 objects on 59 spares, 8 nets buffered, 7 XOR cells in the other polarity, 3 as pairs
    eco metal: round 1, 1 of 122 touched nets over the routing margin of 0.9 ns from placement: eco_row_rules_net_11
    eco spares: 60 objects on 60 spares, 9 nets buffered, 7 XOR cells in the other polarity, 3 as pairs
    eco metal: round 2, 0 of 123 touched nets over the routing margin of 0.9 ns from placement
    eco metal: 123 nets routed again, 0 route violations, 0 antenna violations
    eco metal: 0 route violations in the whole block
    eco metal: cell list unchanged, 116470 cells with their names, masters, locations and orientations
    eco metal: 0 of 123 touched nets over 0.92 ns as routed, worst 0.816 ns
    scan chains: 27 checks passed on the ECO's layout
    base layers: PASS, 5 of 5 layers equal

=======================================  ==========  ==========
figure (the stage's nominal extraction)  start       ECO
=======================================  ==========  ==========
setup, ``clk_pix``, func                 +0.948 ns   +0.460 ns
setup, ``clk_link``, func                +0.373 ns   +0.374 ns
hold, worst mode                         +0.079 ns   +0.079 ns
worst touched net, as routed             \-          0.816 ns (``_01475_``)
=======================================  ==========  ==========

``make eco-metal-equivalence ECO=row_rules`` proved the released netlist
equal to the patched RTL in 21 s.

.. image:: ../doc/images/rawc_eco_row_rules_metal.png
   :alt: Release 1.3.2's layout with the spares in use marked: logic in red, buffers in blue, flops in green

The picture marks the 60 spares in use: the logic in red, the nine buffers
in blue and the two spare flops in green. Most stand in the middle band by
the status unit (``shared_middle`` and ``s2_rate``), and the slices'
breaks and their buffers in ``s1_rate``, ``s3_rate`` and ``shared_south``.

Base layers
~~~~~~~~~~~

The project's base-layer check of the released GDS against release 1.3's
passes on every front-end layer that the layouts draw (Activ, GatPoly,
Cont, pSD and NWell, each XOR empty), and neither GDS draws the other 28
listed layers. It ran on the released layout before its sign-off. The same
check fails on release 1.3.1's GDS, as ``runs/eco_row_rules.rst`` (section
What was not checked) records: ``base layers: FAIL, 0 of 5 layers equal``.

Sign-off
--------

``make eco-signoff ECO=row_rules ECO_LAYOUT=metal`` on the working build of
commit 9d8682c, after ``make eco-views``, ran the whole sign-off of
``signoff/rawc-row-rules-metal.toml`` with the kit's extra DRC rules beside
it, then the project's checks and the power cases. Every check passed but
``record``, since the configuration had no row in ``runs/signoff.csv`` yet.
A whole run with ``--record`` on the same build then wrote that row and
ended in SIGNOFF PASS (section Recorded run). The release run is
``runs/release_1_3_2.rst``.

::

    PASS  frozen       7 of 7 items passed, 196 s
    PASS  electrical   28 of 28 items passed, 188 s
    PASS  slack        45 of 45 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  lvs          11 of 11 items passed, 732 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 56 s
    PASS  drc          3 of 3 items passed, 1446 s     (the kit's extra rules)
    scan_shift: spare spare_shared_middle_sdfrbpq_0 in use, D on eco_row_rules_net_3, in chain 2, flop 866 of 1055
    scan_shift: spare spare_shared_middle_sdfrbpq_2 in use, D on eco_row_rules_net_0, in chain 2, flop 868 of 1055
    scan_shift: every register is a scan flop
    power_cases: PASS  virus: 106.10 mW, target at most 108.0 mW

=============================  =======  ========  ==================================================
figure (sign-off)              bound    measured  note
=============================  =======  ========  ==================================================
cells added                    0        0
cells removed                  0        0
cells resized                  0        0
cells moved                    0        0
nets rerouted                  248      134       123 that the stage routed again, and neighbours
                                                  that the router moved
=============================  =======  ========  ==================================================

=============================================  ==================  ==================  ==================
figure                                         release 1.3         release 1.3.1       release 1.3.2
=============================================  ==================  ==================  ==================
layout of the change                           \-                  functional ECO,     metal only, 60
                                                                   46 cells added      spares, 0 cells
                                                                                       added
base layers equal to release 1.3's             \-                  no, 0 of 5          yes, 5 of 5
setup slack, worst mode and corner             +0.393 ns           +0.393 ns           +0.141 ns
hold slack, worst mode and corner              +0.074 ns           +0.073 ns           +0.074 ns
worst transition against 1.0 ns                within              within              within
clock latency at slow, clk_pix / clk_link      2.70 / 1.96 ns      2.70 / 1.96 ns      2.71 / 1.96 ns
clock skew, worst clock                        0.229 ns            0.229 ns            0.223 ns
virus power, typical corner (bar 108.0 mW)     106.09 mW           106.11 mW           106.10 mW
workload / idle power, power script            72.53 / 7.03 mW     72.55 / 7.05 mW     72.53 / 7.03 mW
static IR drop, worst rail                     0.45% (5.34 mV)     0.45% (5.34 mV)     0.45% (5.34 mV)
clock-cell drop, VDD / VSS                     4.28 / 5.34 mV      4.28 / 5.34 mV      4.28 / 5.34 mV
RTL coverage, lines and branches               98.0 / 97.1%        98.0 / 97.2%        98.0 / 97.2%
mutants caught, all and control (own bench)    93.3 / 85%          93.3 / 85%          93.3 / 85%
scan shift, 8 chains                           pass                pass, 2 registers   pass, every
                                                                   unscanned           register, 2 spare
                                                                                       flops in use
four-state reset check, RTL and netlist        pass                pass, 355           pass, 355
                                                                   registers           registers
the kit's extra DRC rules                      clean, 862 rules    clean, 862 rules    clean, 862 rules
timing models against the block, slow / fast   0.23 / 0.47%        0.23 / 0.48%        0.23 / 0.47%
abstract equal to release 1.0's                pass                pass                pass
=============================================  ==================  ==================  ==================

The setup slack of release 1.3.2 is set by the CRC registers that the
change reaches (``crc_q[6]``, +0.136 ns from placement), where release 1.3
and 1.3.1 are set by ``clk_link`` paths. The stage's nominal extraction
reads the same registers 0.32 ns better than sign-off's slow corner, whose
wire capacitance is 12% higher; the bar of the change is sign-off's figure.

Recorded run
~~~~~~~~~~~~

``signoff run signoff/rawc-row-rules-metal.toml --record`` on the same build
wrote the configuration's 15 figures to ``runs/signoff.csv`` in 14 min on 8
threads::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rawc-row-rules-metal: 32 passed; not applicable: levels, record

What was not checked
--------------------

* The routed check of 0.92 ns was not seen failing on a bad input; the
  routing margin and the setup bar were (section Refusals and findings on
  the way).
* The drive model is not the bar, and it keeps each fixed driver at the
  input transition that it has at the start.
* Reach by drive refuses an XOR-type spare out of reach, but another cell
  is taken beyond reach when no spare of its kind is within, and a buffer
  then carries its net (design review M7).
* Density rules and metal fill are not run, as for every release.
