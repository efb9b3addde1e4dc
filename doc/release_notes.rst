Release notes
=============

Every release of ``rawc`` keeps release 1.0's outline, pins, taps and
abstract, so the block stays in your floorplan as it was from one release to
the next. Releases 1.0, 1.2, 1.3, 1.4, 1.5, 1.6 and 1.7 are full layouts
built from the RTL. Releases 1.1, 1.3.1 and 1.3.2 each lay one change into a frozen final
database: 1.1 into release 1.0's, and 1.3.1 and 1.3.2 into release 1.3's.
Each release is signed off from a clean checkout with ``--release``, and its
release record gives that run. The README lists the releases with their
commits, sign-off lines and rebuild targets, and its targets table gives the
bars and the figures of the current release.

From release 1.4 the main line carries H4 bit 11 in its own sources: the
row-rules specification, model, RTL, reset check and cases, with the
rowrules run in place of rowlimit. Its two registers are ordinary registers
of the RTL, with no patch behind them. The patches of ``eco/row_rules/`` and
the sign-off configurations of releases 1.3.1 and 1.3.2 are therefore found
only at those releases' tags, and you rebuild both from there
(*Rebuilding a release*).

Release 1.7
-----------

Release 1.7 is a new layout of release 1.6's RTL, signed off at both
grades. Its function, ports, outline, pins, taps and abstract are release
1.6's, and so are its 38,563 synthesized cells. For you it changes the
following:

* The final layout's cells fill 59.0% of the free area with the spares and
  62.7% of the middle band, within the plan's 60% and 65%, where release
  1.6's filled 61.6% and 65.7%.
* Sign-off's clock skew is 0.222 ns on each clock, within the plan's
  0.25 ns, where release 1.6's was 0.277 ns.
* The worst hold slack is +0.050 ns, against release 1.6's +0.073 ns: the
  layout's hold repairs now aim at the constraints' uncertainty plus
  0.02 ns, and no longer pad ends that meet it against crosstalk, which
  sign-off does not time.
* The timing views, the worst setup slacks (+0.533 / +0.039 ns
  at 120 / 144 MHz) and the power figures follow the new layout
  (*Integration*).

The flow's estimates and extraction take the cuts' resistance of the
technology LEF, ties serve runs of neighbours, the scan enable tree's near
groups take the smallest buffer, hold repair may use delay cells, and the
routed ECO gives far loads of long tree wires a copy of their driver and
balances the clocks by whole subtrees, never past a register's setup slack
(*Floorplan*, section Clock structure). ``runs/release_1_7.rst`` gives the
causes of release 1.6's misses, the layout runs and the sign-off against
release 1.6.

Release 1.6
-----------

Release 1.6 mends three faults of release 1.5 and is a new layout of the
mended RTL, signed off at both grades. It keeps release 1.0's outline, pins,
taps and abstract. For you it changes the following:

* Rate control takes the zero step when the step index passes 15, where it
  took table entry 15 before. With the reset table nothing changes, and with
  a table whose entry 15 lies below 13 the stream differs from release
  1.5's. The committed bits then lead the budget line by under 19 words, so
  a 1,000-cycle ``link_hold`` no longer overflows a rate buffer with any
  legal table. Release 1.5 overflowed it at 8 bpp with the zero table on
  noise (*Integration*, section Link hold).
* The long hold is allowed once a lane has run dry, with ``link_valid`` low
  in a cycle in which ``link_hold`` is low, and ``link_hold`` has stayed low
  since. Release 1.5 stated it for a buffer near empty, which you could not
  see at the ports.
* The notes of H4 (bits 6 to 10 and 28) are cleared only once the header
  that carries them has left whole, and the notes of a header that a frame
  start, a full rate buffer or a link reset cuts wait for the next header.
  Release 1.5 lost them with the cut header (*Interface*, section Lanes).
* The scan stitch keeps synchronizer first stages off both ends of every
  chain. Release 1.5's chains had none at either end, and neither have
  this release's.
* The documents now say what the block does with ``scan_out`` in
  functional use, with ``link_valid`` under a hold and in the first cycles
  after a reset port falls, with BUDGET values across 32 bits, with bit 9
  after both resets, and with a BIST that waits through a link reset, and
  how cycles around a reset are counted.

* The block has 55 clock gates: each rate buffer has one for the notes'
  pointers.

The notes take 1,697 more synthesized cells (38,563). The clock-tree stage
now buffers the long wires of the trees, and the routed ECO balances the
clock leaves without the spare flops and without the few registers far
after the rest of their clock (*Floorplan*, section Clock structure). The
figures come from the whole sign-off with ``--record`` of commit d062380's
layout at both grades, and ``runs/release_1_6.rst`` gives them against
release 1.5. The sign-off command passes at both grades, but the final
layout's cells fill 61.6% of the free area, over the 60% of the project's
floorplan check, and sign-off's clock skew of 0.277 ns is over the plan's
0.25 ns, so release 1.6 is not signed off in full.

Release 1.5
-----------

Release 1.5 adds the 144 MHz grade: ``clk_pix`` at 6.944 ns and ``clk_link``
at 6.667 ns, the same ratio as before, with eight pixels in every
``clk_pix`` cycle, which carries 4096 x 2160 at about 115 fps. It is a new
layout of release 1.4's RTL, unchanged, and it keeps release 1.0's outline,
pins, taps and abstract. Both grades sign off this one final database, each
with its own configuration, checks and power cases at its own clock pair.
For you it changes the following:

* You can run the block at either pair. The 144 MHz grade needs both clocks
  scaled, since the link must keep 4% ahead of the pixel side.
* Synthesis and the whole layout now work at the 144 MHz grade's periods,
  which takes 878 more synthesized cells (36,866) and 12,416 um2 more cell
  area than release 1.4. The 120 MHz grade takes less power than in release
  1.4 all the same (106.36 against 106.68 mW at the virus).
* Each grade has its own Liberty models and constraints. The 144 MHz
  grade's models are in ``views/grade-144/``. The abstract, GDS, netlists
  and parasitics are the same for both (*Integration*, section Views).
* ``link_hold`` may stay high for 1,000 ``clk_link`` cycles, which is
  6.67 us in the 144 MHz grade (*Integration*, section Link hold).
* The reset check, the clock gate probe and the power cases run at either
  grade's pair (``make grade-checks``), and the idle power bench takes the
  periods as arguments.

The figures come from the whole sign-off with ``--record`` of commit
3bfe3e0's layout at both grades, with the project's checks, the power cases
and the kit's extra DRC rules on the same build. ``runs/release_1_5.rst``
gives them against release 1.4, and ``runs/grade_144.rst`` gives the 144 MHz
grade's path classes and attempts.

Release 1.4
-----------

Release 1.4 is a new layout of the block built from the RTL, the first since
release 1.3. It keeps release 1.0's outline, pins, taps and abstract. For
you it changes the following:

* H4 bit 11 of release 1.3.1 is in the main line's own RTL, with the
  function of releases 1.3.1 and 1.3.2, and its two registers are on the
  scan chains.
* H4 bit 28 is new. Each slice notes a frame start that is accepted after a
  vertical blanking under 64 cycles and reports it in its next header. A
  start after 64 cycles or more leaves the lane frame before it whole.
  *Interface*, section Pixel bus, defines the bit, and *Integration*,
  section Row rules and vertical blanking, says what it means for your
  receiver. Up to release 1.3.2, a start under 64 cycles after the last row
  could drop that row's tail from the lanes without a flag.
* The spares are placed by their reach by drive (*Floorplan*, section Spare
  cells), in the 14 main groups, three XOR-rich status groups on the status
  logic and 39 reach groups. The status groups hold spare flops behind the
  header and settings gates, and every status flag on the ``clk_pix`` root
  has a spare flop of its branch within reach. The layout holds 1,244
  spares and 332 ties, against release 1.3's 560 and 140, and every one of
  its 136 spare flops is on a scan chain.
* Each slice clock chain has six buffers in place of eight, which takes the
  ``clk_pix`` latency at slow from 2.70 to 2.42 ns. Balance your tree to the
  new insertion delays (*Integration*, section Clocks).
* Placement buffers every placed wire over 1,000 um (design review N8).
* The bench runs at any pair of clock periods (``+period_ns`` and
  ``+link_period_ns``), and the power cases state their periods and compute
  the frame averages.

The figures come from the whole sign-off with ``--record`` of commit
2d7b55b's layout, with the project's checks, the power cases and the kit's
extra DRC rules on the same build. Every power figure is at ``clk_pix``
8.333 ns and ``clk_link`` 8.0 ns, at the typical corner.

=====================================================  ==============================================
target                                                 release 1.4
=====================================================  ==============================================
throughput, ``test=workload``                          8.0 pixels per cycle
bench runs on the RTL and on both netlists             12 of 12 (rowrules in place of rowlimit)
mutants caught, all and control                        93.3% and 85% by the bench alone (95.0% of
                                                       control with the faulty-memory run)
RTL coverage, lines and branches                       98.1% and 97.2%
synthesized cells                                      35,988
cell area, final layout                                879,191 um2
setup slack, every mode, slow corner                   +0.408 ns (``link_hold`` into a slice 2 rate
                                                       buffer register)
hold slack, every mode, every corner                   +0.100 ns (fast corner)
static IR drop at the virus power, worst rail          0.38% (4.58 mV, VSS)
drop at clock buffers and gates, VDD / VSS             4.20 / 4.54 mV
virus power, sign-off ``power_mw``                     106.68 mW, 14.95 mW of it in the clock network
workload power, power script                           73.23 mW
idle power, power script                               7.22 mW
frame average, 96 / 30 fps                             67.45 / 26.04 mW
clock latency at slow, ``clk_pix`` / ``clk_link``      2.42 / 2.09 ns (1.04 / 0.90 ns at fast)
clock skew, worst clock                                0.212 ns
DRC (main rules), LVS, antennas, routing               clean
DRC, the kit's extra rules                             clean, 862 rules, no marker
abstract equal to release 1.0's in size, pins and      pass
obstructions
timing models against the full block                   ports within 0.15% at slow and 0.33% at fast,
                                                       insertion within 0.27% and 0.49%, functional,
                                                       shift and BIST
scan shift through all 8 chains, final netlist         pass, every register and the 136 spare flops
four-state reset check, RTL and netlist                pass, 361 registers
=====================================================  ==============================================

Every check of that sign-off passed but two faults of the project's checks.
They moved the east status group and a CRC cell to places that the final
spare set still covers, so the floorplan check passed on them. Commit
52e87e3 aims them at that set, one at the status group by the slice 1 pixel
counter, which no other group backs, and one at a CRC cell moved to the
south-west corner. The release run of a clean checkout of 141f55e, which holds that change,
rebuilt the layout byte for byte and ended in ``SIGNOFF PASS rawc: 32
passed; not applicable: frozen, levels`` with ``--release``, with the kit's
extra DRC rules, the project's checks and the power cases passing.

These failed on the way:

* A sign-off of the layout failed the 1.0 ns transition limit at the far
  loads of two BIST command nets of 2,340 um (1.225 and 1.129 ns). The
  flow's repair judged their slew at the driver (0.57 ns). Placement now
  buffers every placed wire over 1,000 um.
* The spare reach check on the placed design then failed on those repair
  buffers, which landed up to 16 um beyond the reach groups' margin of
  20 um (``rebuffer7545``, 328 um from a spare xor2 against a reach of
  321 um). The reach groups now stand 40 um inside each reach, which took
  39 reach groups where *Floorplan* gives the 30 of the placement at 20 um.
* A fresh reading of the fold of bit 11, the blanking rule and the spare
  set found N1 to N8 (*Design review*). In the serious one, N1, a slice
  disabled in the frame of a short start lost the tail of its lane frame
  before, and its next header carried no bit. Bit 28 became a note of each
  slice for that reason. Each finding was fixed but N7.

These items stay open in release 1.4:

* A frame start 4 cycles after the one before, in the cycle in which the
  status unit loads H4, clears the notes of bits 6, 7, 9 and 10 without
  sending them (design review N7). No bench case covers it.
* H4 bit 11 is lost with an unsent header, is not specified after a frame
  start in a link reset's first two cycles, and misses the rest of a frame
  after a link reset or an overflow of every slice (design review B3, B4).
* The ``clk_link`` latency is 2.09 ns at slow, 0.13 ns over release 1.3's.
  It stands above the plan's 1.5 ns because the routed clock nets run longer
  than the tree builder's estimate (*Floorplan*, section Clock structure).
* The idle power bench, ``make gate-idle`` and ``make reset-xcheck`` run
  only at the default clock pair, so no frame average is given at another
  pair (``runs/clock_pair.rst``).
* Registers behind 45 of the 51 clock gates cannot take a spare flop
  (design review S4).
* Scan cannot see a gate cell's own enable pin or latch (P2), and the three
  mutants of release 1.2's draw still survive (*Verification*, section
  Mutants).
* The frame averages rest on the workload run's 66-cycle row blanking.
* No density rules were run and no metal fill is drawn, and the
  faulty-memory run's catch does not count at a release.

The release run is recorded in ``runs/release_1_4.rst``, the spare set in
``runs/spares_1_4.rst``, the bench and RTL work on bit 28 in
``runs/lane_tail.rst`` and the bench at a second clock pair in
``runs/clock_pair.rst``. The views are in ``views/``.

Release 1.3.2
-------------

Release 1.3.2 has release 1.3.1's function, laid into release 1.3's final
database in the metal and via layers alone. The metal-only stage now
chooses spares by place and drive (*Floorplan*, section Choice of spares),
and the change takes 60 spares. Among them are the 8 XOR-type cells by the
status unit in both polarities, three XNORs built of nand2 and o21ai pairs,
four polarity inverters and nine buf_4 on long nets. Its two new registers
take spare flops that are on the scan chains. No cell is added, removed,
moved or resized, and the base-layer check finds release 1.3's GDS equal on
every front-end layer.

The stage gained polarity choice, XORs of two gates, buffers from spares,
reach by drive, a routing margin with timed rounds, setup and hold bars and
a checked seed file, each with a unit test seen failing without it. A fresh
reading of the stage found M1 to M9, and each was mended. The release closes
design review S11, and because both new registers are scanned it also
closes release 1.3.1's unscanned registers for this layout. Every bar of
release 1.3.1 holds. The release run of a clean checkout of 7ac814d ended in
``SIGNOFF PASS`` with ``--release`` for release 1.3 and release 1.3.2, with
the kit's extra DRC rules, the project's checks and the power cases of each.
The commits after 7ac814d up to the tag ``v1.3.2`` change records only. The
figures of the release stand in *Figures of earlier releases*, and its
frame averages take release 1.2's duty cycles, as for release 1.3.

Wafers of release 1.3 held before the first metal take release 1.3.2, whose
metal and via masks alone change. A new start takes every mask and can take
either release. Release 1.3.1 keeps all 560 spares free for a later fix in
metal and keeps 0.39 ns of setup slack, but its two new registers are not
scanned. Release 1.3.2 scans every register, but its CRC paths keep 0.14 ns
of setup slack and the XOR-type spares by the status unit are used up, so a
later metal fix of the header or CRC would find none.

These items stay open in release 1.3.2:

* The spare set stays release 1.3's. The rule for the next full layout
  (reach by drive and an XOR-rich group by the status unit) is stated in
  *Floorplan*, section Spare cells, and left to that layout (design review
  S10).
* The setup slack fell to +0.141 ns on the CRC registers that the change
  reaches, from +0.393 ns.
* The routed transition check of the stage was not seen failing. The drive
  model keeps each fixed driver at its input transition of the start, and
  a cell other than an XOR may take a spare beyond reach, with a buffer.
* B3, B4, the frame start in the first cycles of a link reset and the lane
  tail stay open, as for release 1.3.1.

The layout and its sign-off are recorded in ``runs/eco_row_rules_metal.rst``
and the release run in ``runs/release_1_3_2.rst``. The views are in
``views/release-1.3.2/``.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with one function more. H4 bit 11 is set when
the accepted frame before a header broke the row rules, with a cycle of a
running row that has ``pix_valid`` or ``pix_frame`` low, or a second line
mark inside the row (*Interface*, section Row rules). Its sources are
release 1.3's with the patches of ``eco/row_rules/``, which
``make eco-source ECO=row_rules`` applies to a copy. At its tag the main
line's RTL, bench and cases are still release 1.3's.

The metal-only stage refused the change, because the spare cells near the
status unit hold too few XOR cells that its old drivers reach within the
1.0 ns transition limit. The functional ECO therefore laid it into release
1.3's final database with 46 new cells. Every other cell keeps its place,
and the outline, pins and abstract stay release 1.0's. The stage put the two
new registers on leaves of the ``clk_pix`` root tree beside their sibling's
branch, as it does since the fix of design review S7, and left them off the
scan chains.

The release added H4 bit 11 with its specification, model, bench run
(rowrules) and reset check as patches in ``eco/row_rules/``, the spare
derivation and the metal-only stage's plan (``make eco-metal-plan``, which
times the changed nets before any routing), and the ECO cone search's proof
on decision diagrams for nets of more than 18 inputs (design review S9). The
functional ECO on release 1.3's database has its own sign-off
configuration, views, extra DRC rules, project checks and power cases. The
change was read against the requirements alone (design review B1 to B7).
Every release 1.3 figure holds at its bar, and the release run of a clean
checkout of 6b1b267 ended in ``SIGNOFF PASS`` with ``--release`` for both
configurations, with the kit's extra DRC rules, the project's checks and the
power cases of each. The commits after 6b1b267 up to the tag ``v1.3.1``
change records and documents only.

The figures in *Figures of earlier releases* come from the whole sign-off
with ``--record`` of commit d578121 and the project's checks and power cases
on the same build (``runs/eco_row_rules.rst``), and the extra DRC rules from
the release run (``runs/release_1_3_1.rst``). The frame averages take release
1.2's duty cycles, as for release 1.3.

These items stay open in release 1.3.1:

* It is not a metal-only change. The metal-only stage maps XOR logic onto
  xor2 alone and takes no buffer added by hand (design review S11), and the
  spare set has 8 XOR cells within drive reach of the status unit where the
  change needs 11 (S10). A mapping by hand that may fit was not tried.
* Bit 11 of a frame is lost when the next header is not sent (every slice
  disabled, or a link reset), and the rest of a frame after a link reset or
  after every slice has overflowed is not checked (B3, B4).
* The two new registers are not on the scan chains.
* The rowrules run takes rowlimit's place in the patched bench, because the
  sign-off bench holds at most 12 runs. Rowrules plays rowlimit's script at
  its end.
* When a frame starts less than 64 cycles after the last row of the frame
  before, the lanes drop that row's tail without a flag. This was so before
  release 1.3.1 and breaks the bus rules.

The ECO and its sign-off are recorded in ``runs/eco_row_rules.rst`` and the
release run in ``runs/release_1_3_1.rst``. The views are in
``views/release-1.3.1/``.

Release 1.3
-----------

Release 1.3 carries release 1.2's RTL, bench and outline with 560 spare
cells and 140 ties in 14 groups. It adds the metal-only ECO stage with its
base-layer check, shift-mode timing models in the hand-off, the bench's
twelfth run (``longidle``), a transition limit of 1.0 ns on every net and the
fixes of design review P9 to P11. Its synthesized netlist holds 35,981
cells.

The spare cells are derived in *Floorplan*, placed and checked by the
floorplan check, on the scan chains and named by the scan check. The
base-layer check was seen failing on a moved cell, and the stage was
rehearsed on the release database. The shift-mode models are within 1% of
the block, and the long-idle run passes on the RTL and both netlists. Scan
ports are timed by their chain's clock (P9), the P2 row is corrected with
the enable registers' power (P10), and every net is held to 1.0 ns (P11).
The spares and the stage were reviewed (S1 to S7), and the ECO cone search
proves the nets that it reuses (S8). Every release 1.2 figure holds at its
bar, and the release ends in ``SIGNOFF PASS`` with ``--release``. The commits
after eb79bf8 up to the tag ``v1.3`` change documents and records only.

The figures come from the release 1.3 run. Its frame averages come from
its workload and idle power with release 1.2's duty cycles (91.24% at
96 fps and 28.51% at 30 fps, ``runs/power.rst``).

These items stay open in release 1.3:

* The ``clk_pix`` latency is 2.70 ns at slow, over the plan's "about
  2.5 ns". The slice chains that hold the skew within 0.25 ns set it.
* Registers behind 47 of the 51 clock gates cannot take a spare flop
  (design review S4).
* Release 1.3's functional ECO stage clocks every new register from the
  ``clk_pix`` root (design review S7). The main line after it (697a5c2)
  clocks each on its own branch, which was tried on the release database.
  Release 1.3 does not carry that stage, and release 1.3.1's ECO was laid
  by it.
* The items open in release 1.2 stay open, with the ``clk_pix`` latency now
  at 2.70 ns.

The release run, the table against release 1.2, the stage's rehearsal on
the release database and what failed on the way are in
``runs/release_1_3.rst``. The spares are recorded in ``runs/spares.rst``, the
stage's first trials in ``runs/eco_metal.rst``, the shift-mode models in
``runs/shift_models.rst`` and the long-idle run in ``runs/long_idle.rst``.

Release 1.2
-----------

Release 1.2 carries release 1.1's function in the main line's own sources.
The bench and its twelve case folders equal the locked copies, and the
block is built from the RTL, so the rows registers that release 1.1's ECO
left out of the chains are scanned.

The power of release 1.1 was measured by one method in three cases and
traced to its units. Clock gates in the BIST collars and engines, the rate
buffers' write and read sides, the skid entries, the row-buffer captures,
the settings, the header and the BIST controller took the virus power from
115.3 to 104.9 mW, the workload from 83.1 to 71.6 mW and idle from 24.7 to
6.5 mW, each target met. A fresh reader worked the gates through (design
review P1 to P8, each fixed). Every register is scanned, and each gate's
enable has a register that scan reads. The clock skew is back within the
plan's 0.25 ns. The row buffers' third tier, the tight case at the fast
corner since release 1.0 (design review K1), now has 0.52 ns or more of mean
lead there, with no macro pin under 0.1 ns of hold slack. The commits after
3e6256b up to the tag ``v1.2`` change documents and records only.

The figures come from the release 1.2 run. The power script's virus figure
equals sign-off's within 0.01% on releases 1.1 and 1.2.

These items stay open in release 1.2:

* Scan cannot see a clock gate cell's own enable pin or latch, because the
  test enable stays on ``test_mode`` as the architecture asks (design review
  P2).
* Three mutants of the sign-off's draw survive. Each changes a register
  only in a cycle in which nothing reads it (*Verification*, section
  Mutants).
* The ``clk_pix`` latency is 2.57 ns at slow, 0.07 ns over the plan's "about
  2.5 ns", from the eighth chain buffer that brought the skew within
  0.25 ns.
* The frame averages rest on the workload run's 66-cycle row blanking.
* From release 1.0, the density rules were not run and no metal fill is
  drawn. The faulty-memory run is an extra bench, so its catch does not
  count at a release.

The release run is recorded in ``runs/release_1_2.rst`` and the power work
in ``runs/power.rst``.

Release 1.1
-----------

Release 1.1 carries the rows of the last frame in H4 bits 27:16
(*Interface*, section Rows of the last frame), laid in as an ECO on release
1.0's final database. The ECO left its 38 new registers off the scan chains,
and the kit's extra DRC rules were not run on its GDS. The release run
signed off release 1.0 from a clean checkout of 946d323, then moved the
checkout to 93a3cf0, whose only change is a test of the patched model's case
files, and signed off release 1.1 from there.

The figures come from the release 1.1 run, except its workload and idle
power, which the power script measured on a rebuild of its tag
(``runs/power.rst``). The skew of release 1.1 is traced in the same record.

The ECO is recorded in ``runs/eco_rows.rst``, the tests of the rows field in
``runs/rows_field.rst`` and the release run in ``runs/release_1_1.rst``.

Release 1.0
-----------

Release 1.0 is the block. The tag ``v1.0`` (6c24e47) changes no flow, RTL or
sign-off configuration against aa2e8c4, whose release run ended in
``SIGNOFF PASS rawc: 31 passed``. Release 1.1's run signed it off again with
``SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels``. Its
abstract (``views/release-1.0/rawc.lef``) is the one that every later
release must equal. The kit's extra DRC rules are clean on its GDS
(``runs/drc_extra.rst``). The density rules were not run and no metal fill
is drawn, and the faulty-memory run is an extra bench whose catch does not
count at a release.

The release run is recorded in ``runs/release.rst``. The runs that led to
it are recorded in ``runs/synthesis.rst``, ``runs/placement.rst``,
``runs/backend.rst`` and ``runs/clock_structure.rst``.

Figures of earlier releases
---------------------------

The bars stand in the README's targets table. The bars of the virus,
workload and idle power apply from release 1.2 on, and the last two are set
against release 1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 12 12 14

   * - target
     - 1.3.2
     - 1.3.1
     - 1.3
     - 1.2
     - 1.1
     - 1.0
   * - throughput, ``test=workload``
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - bench runs on the RTL and on both netlists
     - 12 of 12 (rowrules in place of rowlimit)
     - 12 of 12 (rowrules in place of rowlimit)
     - 12 of 12
     - 11 of 11
     - 11 of 11
     - 9 of 9
   * - mutants caught, all and control
     - 93.3% and 85%
     - 93.3% and 85%
     - 93.3% and 85%
     - 93.3% and 85%
     - 96.7% and 95%
     - 96.7% and 90%
   * - RTL coverage, lines and branches
     - 98.0% and 97.2%
     - 98.0% and 97.2%
     - 98.0% and 97.1%
     - 98.0% and 97.1%
     - 98.02% and 97.38%
     - 97.97% and 97.31%
   * - synthesized cells
     - 36,103 (the layout adds none)
     - 36,103
     - 35,981
     - 35,981
     - 37,020
     - 36,841
   * - die area
     - the same
     - the same
     - the same
     - the same
     - the same
     - 3,400,622.87 um2
   * - setup slack, every mode, slow corner
     - +0.141 ns
     - +0.393 ns
     - +0.393 ns
     - +0.313 ns
     - +0.228 ns
     - +0.231 ns
   * - hold slack, every mode, every corner
     - +0.074 ns
     - +0.073 ns
     - +0.074 ns
     - +0.099 ns
     - +0.074 ns
     - +0.107 ns
   * - static IR drop at the virus power, worst rail
     - 0.45% (5.34 mV)
     - 0.45% (5.34 mV)
     - 0.45% (5.34 mV)
     - 0.39% (4.66 mV)
     - 0.50% (6.01 mV)
     - 0.50% (5.99 mV)
   * - drop at clock buffers and gates, per rail
     - 4.28 / 5.34 mV
     - 4.28 / 5.34 mV
     - 4.28 / 5.34 mV
     - 4.06 / 4.48 mV
     - 4.61 / 4.94 mV
     - 4.59 / 4.92 mV
   * - virus power, sign-off ``power_mw``, typical corner
     - 106.1 mW
     - 106.1 mW
     - 106.1 mW
     - 104.9 mW
     - 115.3 mW
     - 114.8 mW
   * - workload power, power script
     - 72.53 mW
     - 72.55 mW
     - 72.53 mW
     - 71.56 mW
     - 83.12 mW
     - not measured
   * - idle power, power script
     - 7.03 mW
     - 7.05 mW
     - 7.03 mW
     - 6.47 mW
     - 24.67 mW
     - not measured
   * - frame average, 96 / 30 fps
     - 66.8 / 25.7 mW
     - 66.8 / 25.7 mW
     - 66.8 / 25.7 mW
     - 65.9 / 25.0 mW
     - 78.0 / 41.3 mW
     - not measured
   * - clock latency at slow, ``clk_pix`` / ``clk_link``
     - 2.71 / 1.96 ns
     - 2.70 / 1.96 ns
     - 2.70 / 1.96 ns
     - 2.57 / 1.98 ns
     - 2.17 / 1.72 ns
     - 2.17 / 1.72 ns
   * - clock skew, worst clock
     - 0.223 ns
     - 0.229 ns
     - 0.229 ns
     - 0.246 ns
     - 0.284 ns
     - 0.234 ns
   * - DRC (main rules), LVS, antennas, routing
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - DRC, the kit's extra rules
     - clean, 862 rules (``runs/release_1_3_2.rst``)
     - clean, 862 rules (``runs/release_1_3_1.rst``)
     - clean, 862 rules (``runs/release_1_3.rst``)
     - clean, 862 rules (``runs/drc_extra.rst``)
     - not run on the 1.1 GDS
     - clean (``runs/drc_extra.rst``)
   * - abstract equal to release 1.0's in size, pins and obstructions
     - pass
     - pass
     - pass
     - pass
     - pass
     -
   * - timing models against the full block
     - 0.23% slow, 0.47% fast, functional and shift
     - 0.23% slow, 0.48% fast, functional and shift
     - 0.23% slow, 0.47% fast, functional and shift
     - 0.25% slow, 0.44% fast
     - 0.38% slow, 0.70% fast
     - 0.28% slow, 0.49% fast
   * - scan shift through all 8 chains, final netlist
     - pass, every register, 2 spare flops in use
     - pass, every register but the 2 new ones and the 112 spare flops
     - pass, every register and the 112 spare flops
     - pass, every register
     - pass (38 new registers unscanned)
     - pass
   * - four-state reset check, RTL and netlist
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

Rebuilding a release
--------------------

You rebuild a release by checking out its tag into an empty build folder
and running the targets that the README's releases table gives for it. At
the tags ``v1.3.1`` and ``v1.3.2``, ``make signoff`` signs off release 1.3
and then the ECO of that release, from the patches and configurations that
the tag holds.

When releases 1.2 to 1.3.2 were made, the lock also held release 1.1's
bench and cases, so a rebuild of release 1.0 or 1.1 then failed its lock
check and nothing else (51 of the 63 locked files changed on a checkout of
``v1.1``). For release 1.4 the lock holds the limits file alone, which every
release from 1.0 carries unchanged; a rebuild of an older release beside it
was not run.

Views of each release
---------------------

``make handoff`` builds the views and checks them against one another and
the final database: the GDS, the LEF abstract, Liberty timing models of the
functional and shift modes at the slow and fast corners, the final netlist
with and without physical cells, SPEF at both corners, the SDC of each mode
and the per-instance IR map at the virus power. The check also holds the
abstract to release 1.0's (``views/release-1.0/rawc.lef``), whose size, pins
and obstructions every release keeps. ``make views`` copies the abstract and
the timing models to ``views/``, and ``[[rebuilt]]`` in the sign-off
configuration holds the committed copies to the built ones. Every model is
held to the full block's port timing in its own mode, and the functional
models also to the block in BIST mode.

The committed views in ``views/`` and ``doc/images/rawc_ir_drop.png`` are
release 1.4's. Release 1.3's views are in ``views/release-1.3/``, and those
of its ECOs in ``views/release-1.3.1/`` and ``views/release-1.3.2/``, each
built at its own release commit. *Integration* gives the power budget.
