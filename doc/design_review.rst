Design review
=============

Before design work the plan was worked through with concrete cases: areas and
pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below has a failing case that can be shown, and the specification carries its
fix. Rows R1 to R14 come from the first reading, rows C1 and C2 from a
second reading of the rate control, rows K1 to K8 from a reading of the
clock structure (*Floorplan*, section Clock structure) against the
requirements alone, and rows F1 to F6 from a reading of release 1.1's rows
field (*Interface*, section Rows of the last frame) against the
requirements alone. Row F7 was found by the bench while that field was
tested. Rows P1 to P7 come from a reading of release 1.2's clock gates
(*Architecture*, section Clock gating) and of the power analysis that led to
them (``runs/power.rst``) against the requirements alone, and row P8 from the
sign-off run of the first gated layout. Rows P9 to P11 come from a reading of
release 1.2's sign-off record (``runs/release_1_2.rst``). Rows S1 to S7 come
from a reading of release 1.3's spare cells and metal-only ECO stage
(*Floorplan*, sections Spare cells and Metal-only ECO) against the
requirements alone, with six cases worked through on the layout, and row S8
from the stage's rehearsal on release 1.3's database. Rows S9 to S11 come
from fitting release 1.3.1's change (H4 bit 11) into the spares
(``runs/eco_row_rules.rst``), rows B1 to B7 from a reading of that
change against the requirements alone, and rows M1 and up from a reading
of release 1.3.2's metal-only stage and its derivation against *Floorplan*
and the row rules. Rows N1 to N6 come from a reading of release 1.4's
fold of H4 bit 11, its vertical blanking rule (H4 bit 28) and its spare set
by drive reach against the requirements and the plan, row N7 from the RTL
work on bit 28, and row N8 from the sign-off run of release 1.4's first
layout. Rows G1 to G12 come from a reading of the 144 MHz grade's
derivation and of the plan to sign off one layout at both grades
(*Architecture*, section Speed grades, and *Floorplan*, section Speed grade
timing) against the requirements, with the bench run at both pairs. Rows
H1 to H3 are faults found in release 1.5's RTL and flow, and rows H4 to H7
come from a reading of their fixes (*Codec and bitstream*, section Rate
control, *Interface*, section Lanes, and *Architecture*, section Scan)
against the requirements, with the reference model. No requirement was
relaxed.

A serious finding would break a requirement or lose data, and a minor one
would fail in a corner case or cost a redesign later. Every change to the
architecture is checked in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The middle band was too thin. 1,345 - 675 - 500 left 170 um, about
       320,000 um2, for about 365,000 um2 of coders, packers, predictors and
       shared logic, and the stated outline was 46.9% utilized, not 52%.
     - serious
     - Logic spread over the gaps and channels of the macro bands, with a
       cell-area budget of 65% of each region's free area. Outline from the
       trial netlist.
     - Trial placement density map per stripe, floorplan check of the
       utilization per region
   * - R2
     - Row-end padding could not be written. A flat row at 8 bpp left 248 pad
       words against 66 cycles of row blanking, and the bus cannot stall.
     - serious
     - Padding spread through the row by a rule that the decoder replays.
     - ``test=flatnoise``
   * - R3
     - A closed slice clock gate blocked the synchronous reset and BIST. A
       reset in blanking left the write pointer at 300 while the read pointer
       cleared, so stale words were sent, and the collar got no clock.
     - serious
     - Gate enable includes both synchronized resets and BIST. Write pointer,
       synchronizers and collar on ungated branches. Gate latency counted in
       the reset length. Since release 1.2 the write pointer and the collar
       have gates of their own, opened by the same resets and by BIST, and
       only the synchronizers stay ungated (P1 to P7).
     - ``test=resets``, four-state reset simulation
   * - R4
     - An early macro clock of 0.6 ns missed the macro input hold by 0.09 to
       0.22 ns at slow and 0.02 ns at fast, which would need 750 to 1,650 delay
       cells.
     - serious
     - Lead derived from the Liberty hold at the tree's slew, the derates and
       a 0.1 ns margin (*Floorplan*, section Early macro clock). Remaining hold
       buffers counted and given room.
     - Clock-tree run with the macro lead and hold slack at slow and fast,
       timing sign-off
   * - R5
     - With 16% of Metal5 per rail the mid-die drop was 13.4 to 15 mV against
       14.4 mV for clock cells, and local straps recover under 1 mV.
     - serious
     - 22 to 24% of Metal5 per rail across the full width. Limits per rail,
       with the sum reported.
     - IR run at the virus power with the six taps as sources, clock-cell drop
       script
   * - R6
     - An overflow cut a frame with no mark on the link. With ``link_hold``
       high from row 1000, a receiver counting words took the next header as
       row data and never resynchronized.
     - serious
     - Header with a sync word and a CRC. Longest hold stated. After an
       overflow nothing is written until the next frame start.
     - ``test=hold``, whose hold of 1,000 ``clk_link`` cycles on noise at
       8 bpp with the zero table covers the stated hold (see H1)
   * - R7
     - A legal table whose coarsest step is 8 needs at least 6.25 bpp on
       noise, so at 4.00 bpp the reserve exceeded the budget.
     - serious
     - Reserve at the zero step, which rate control forces whatever the table
       says when the reserve binds (see C1).
     - ``test=budgets``
   * - R8
     - A row-buffer read launched two cycles ahead gave pairs 0 and 1 a stale
       *b* and *c*, and the error spread down the rows.
     - serious
     - Read of word *k* launched by the arrival of pair *k*, and *x* delayed
       to meet *b*.
     - ``test=workload`` and every bench run, each word compared with the
       model
   * - R9
     - The first rows and columns depended on the previous frame, on BIST or
       on power-up contents.
     - minor
     - Substitute neighbours and a zero context (*Codec and bitstream*).
     - ``test=bist``, ``test=resetsweep``
   * - R10
     - Eight chains balanced within 5% conflicted with no clock mixing, unless
       the link domain held one eighth of the flops.
     - minor
     - Chains counted per clock from its flops and balanced within 5% per
       clock.
     - Floorplan and scan check, scan shift simulation through every chain
   * - R11
     - BIST done and fail through separate synchronizers could resolve a
       cycle apart and record a pass for a failing read port.
     - minor
     - Fail crosses as qualified data, sampled on the synchronized done.
     - BIST unit test with a faulty read port in ``tests/unit/``,
       ``test=bist``
   * - R12
     - A one-entry output skid lost words when ``link_hold`` rose with up to
       five half-words in flight.
     - minor
     - Skid as deep as the words in flight.
     - ``test=hold``
   * - R13
     - A pointer bound of one destination period let the read pointer take
       8.333 ns, longer than the 8.0 ns link period.
     - minor
     - 8.0 ns bound, the shorter period, on both pointers.
     - Timing sign-off in func (constrained endpoints and exceptions)
   * - R14
     - 520,000 um2 for 30,000 cells is probably low. 570,000 to 620,000 um2 is
       likely with scan flops.
     - minor
     - Cell area taken from the trial synthesis, and the outline fixed at RTL
       freeze.
     - Trial synthesis area in the first run record, trial placement density
       map
   * - C1
     - Step 12 does not make every residual zero. At 4 bpp with an all-zero
       table and lanes alternating 0 and 4095, e = 4095 gives
       (4095 + 2048) >> 12 = 1, so the reserve does not hold and the row
       overruns (by 594 bits at ``GROUP_SIZE`` 4 in the model).
     - serious
     - Zero step 13 with h = 4096 (*Codec and bitstream*).
     - ``test=budgets``, the model's ``test_alternating_row_*`` tests
   * - C2
     - A fullness that leaves out the padding spends the padded budget twice.
       At 8 bpp, 256 flat pairs are padded up to the line, rate control still
       counts that budget as free, and the 256 noise pairs after them overrun
       the row (by 2,646 bits at ``GROUP_SIZE`` 4 in the model).
     - serious
     - Every committed bit, padding included, counts in *W*. The padding is
       computed once for rate control and the packer.
     - ``test=budgets``, the model's ``test_flat_then_noise_row_*`` tests
   * - K1
     - The lead is taken against the clock's mean register latency, but a
       macro input's hold sees the register that launches into it. At fast a
       row buffer with 0.47 ns of lead, a need of 0.471 ns and a launching
       register 0.125 ns below the mean keeps -0.02 ns. The clock-tree stage
       showed the like on the third tier: -0.045 ns at fast on 18 pins of
       slice 1 before repair.
     - serious
     - The per-pin hold report at both corners is the check, with the skew
       term written into *Floorplan*, section Clock structure. Pins under
       0.1 ns get hold buffers from the stage's repair. An eighth chain buffer
       would add 0.045 ns of lead at fast at the cost of a 20th level.
     - ``macro_hold`` reports of the clock-tree and final stages, timing
       sign-off
   * - K2
     - The plan's floor of 0.35 ns of lead at fast lies under every need
       derived here: at 0.35 ns a row-buffer address pin keeps -0.027 ns and a
       ``clk_pix`` rate-buffer pin -0.058 ns.
     - moderate
     - The derived need of each kind of macro governs, and the floor is
       named as the plan's only.
     - Lead table in *Floorplan*, section Early macro clock
   * - K3
     - The section said the chains' latency costs the north ports nothing
       but did not say why. Counted against the 5.2 ns output budget, the
       1.5 ns of ``clk_link`` latency would leave about 0.6 ns for the route.
     - moderate
     - Stated that port budgets are timed from the clock at the registers
       and that the chip balances the insertion delay, which the timing
       models give.
     - Port budget check of the timing sign-off, insertion delays in the
       hand-off models
   * - K4
     - The section did not say where the BIST clock pins go, and counted the
       clock pins' loads as nine buffers each, over the fanout limit of 8.
     - moderate
     - Each port's functional and BIST clock pins share one branch, so each
       clock pin drives five loads.
     - Fanout check of the timing sign-off
   * - K5
     - The macros' Liberty measures slew from 30 to 70%, the cells' from 20
       to 80%. Read at the converted slew, ``A_ADDR`` needs 0.958 ns of hold
       at slow and 0.416 ns at fast, up to 0.025 ns more than the table.
     - minor
     - Convention stated, and the per-pin report named as the figure that
       counts.
     - ``macro_hold`` reports
   * - K6
     - The read-path table kept the leads and ``D_reg`` of the old tree, so
       its gain and the margin left were stale (0.85 for 0.815 ns).
     - minor
     - Table worked again at the least lead built on each kind.
     - *Floorplan*, section Early macro clock
   * - K7
     - The levels in the table added up to 21 against the bound of 20.
     - minor
     - Basis restated. The final layout has 19 levels on ``clk_pix``.
     - ``clock_report`` of the final stage
   * - K8
     - Shift paths between the two roots, unbalanced by the chains, would
       miss hold if a scan chain crossed them (-0.12 ns at fast).
     - minor
     - Stated that each chain stays within one clock, as the stitching does.
     - Scan shift simulation, timing sign-off in the shift mode
   * - F1
     - A frame start during a link reset could be read as accepted, because
       the row count reads the bus during that reset. A start at cycle
       t0 + 5 of a link reset from t0 to t0 + 8 then gives the next header
       either that frame's rows or the frame before's.
     - serious
     - The pixel bus section lists every reason to refuse a start, the
       resets and the cycles after them included. Only a frame accepted
       before a link reset goes on being counted, and where the outcome of
       a start is free the field follows it.
     - test=rows (start ignored just after a link reset)
   * - F2
     - "First header after a pixel reset: 0" and "a frame with every slice
       disabled is counted" disagree when the first frame after the reset
       has every slice disabled and the second is the first to send a
       header.
     - serious
     - The rule is stated by frame: the first frame accepted after a pixel
       reset carries 0, and every later one the rows of the frame whose H1
       count is one less.
     - test=rowlimit (disabled frames before enabled ones)
   * - F3
     - The field was said to show frames cut short by a reset, but a link
       reset or an overflow leaves the sensor's full count in it, and a
       pixel reset leaves 0.
     - serious
     - The field is said to show frames that the sensor ended early, and a
       cut in the block is shown by H4 bits 7 to 9.
     - test=rows (link reset mid-frame, pixel reset mid-frame)
   * - F4
     - A frame start after an accepted BIST packet but before the test
       starts (rate buffers not yet empty) was neither refused nor
       accepted by the text.
     - moderate
     - The test counts as requested from the cycle after its accepted
       packet, and frame starts are refused from then on.
     - test=rowlimit (frame refused by BIST), test=bist
   * - F5
     - "Always in the header of the next accepted frame" fails after a
       pixel reset in the blanking, or when a disabled frame comes between.
     - minor
     - Replaced by the rule of F2, tied to the frame count in H1.
     - test=rows (pixel reset in blanking)
   * - F6
     - "Whose own cycle counts as row 0" can be read as a row index, which
       gives N - 1 for a frame of N rows and 0 for a frame of one row.
     - minor
     - Stated that a frame of N line marks gives N, and that 0 means no
       count is available.
     - Model tests of the row counter, test=rows
   * - F7
     - A frame whose ``pix_frame`` is high for three cycles or fewer has
       ended before its own H4 is loaded, and carried its own count.
     - minor
     - The status unit holds the count at each frame start for that
       frame's header.
     - test=rowlimit (frame of one cycle)
   * - P1
     - ``test_mode`` reached 51 gates' test enables through a string of
       buffers and ``sg13g2_inv_1`` that placement had built, and seven test
       enables saw up to 3.37 ns of slew against the limit of 2.507 ns, in
       every mode of the electrical check.
     - serious
     - ``test_mode`` is buffered as a tree beside the scan enable's, eight
       gates to a buffer, in the scan stitch step. The routed repairs also
       keep 15% of margin on capacitance for sign-off's maximum RC.
     - Sign-off electrical check
   * - P2
     - Scan could not see the gate enables. With the test enable on
       ``test_mode`` every gate is open in shift and capture, and 163 cells
       fed only gate enables. With slice 0's read-gate enable stuck at 0 the
       chains still shifted and BIST passed, while the lane sent nothing in
       functional use.
     - serious
     - Each ``rawc_clock_gate`` registers its enable on the gate's input
       clock, and the register joins a scan chain, so a capture reads every
       enable. The gate cell's own enable pin and latch are still not seen by
       scan, since the test enable stays on ``test_mode`` as the architecture
       requires. The register is clocked in every cycle of its branch, closed
       or not. The 51 registers take 0.29 mW at the virus, 0.27 mW in the
       workload and 0.12 mW in idle (``runs/power.rst``).
     - Scan shift through all chains, which hold the 51 registers;
       floorplan check (every scan flop on a chain)
   * - P3
     - The units table gave 4 clock gates on ``clk_pix``, and the clock
       structure table described only the slice gates' placement.
     - minor
     - Both tables list the 51 gates and where the unit gates stand.
     - Reading of *Architecture* and *Floorplan*
   * - P4
     - R3's fix still put the write pointer and the collar on ungated
       branches, which release 1.2 gates.
     - minor
     - R3 says which units have gates of their own since release 1.2.
     - Reading of this table
   * - P5
     - The unit benches' commands in their README and in the tool notes
       failed to build, without the gate wrapper and its cell model.
     - minor
     - Both give ``rtl/rawc_clock_gate.sv`` and the cell model
       ``tests/unit/sg13g2_slgcp_1.sv``, as CI does.
     - CI's unit bench steps
   * - P6
     - *Architecture*, *Integration* and the bench README still said that
       release 1.1's 38 registers are in no chain, with release 1.0's chain
       lengths, where the main line scans every register.
     - minor
     - The three documents give the chains of the release 1.2 layout.
     - Scan shift check on the final netlist
   * - P7
     - The power script named no root for the 28 gates that hang below
       another gate.
     - minor
     - The walk stops at the gate above and names it.
     - ``make power-cases`` report
   * - P8
     - The first gated RTL wrote the skid entries and capture words as
       arrays from one process per entry, and the sign-off's RTL reader made
       a memory of them that no library holds, so the rtl check could not
       run.
     - moderate
     - Each entry is a register in its gate's generate block, joined into a
       packed net for the read select.
     - Sign-off rtl check
   * - P9
     - Each mode's constraints gave a scan port the clock of the first flop
       that a walk of up to 64 cells found from the port, and ``clk_pix``
       when it found none. In the first build of release 1.2 that default
       timed ``scan_in[7]`` against ``clk_pix`` and setup missed by 6.2 ns.
     - moderate
     - The scan architecture fixes each chain's clock before stitching
       (chains 0 to 5 on ``clk_pix``, 6 and 7 on ``clk_link``). Each mode's
       constraints time a scan port against its chain's clock and stop with
       an error on a scan port that no chain claims, and the stitch step
       stops when its chain clocks differ from the constraints'.
     - Constraints read with a chain missing from the list (error on
       ``scan_in[7]``); scan report of the final layout
   * - P10
     - Row P2 said that each enable register runs on its gate's own gated
       clock and costs nothing while the gate is closed. Since 3d37377 it
       runs on the gate's input clock, and is clocked in every cycle.
     - minor
     - Row P2 gives the clock and the 51 registers' power.
     - Power cases of the 1.2 release run, summed over the 51 registers
   * - P11
     - Data transitions were bounded only by the Liberty's 2.507 ns, and the
       worst read 2.41 ns at slow. The worst internal ``clk_pix`` path of
       release 1.2 spent 3.4 ns in three cells driving long wires, an
       ``sg13g2_a221oi_1`` into 104 fF at 2.07 ns and two small inverters
       into 136 and 137 fF.
     - moderate
     - Every mode's constraints hold every net to 1.0 ns, which *Floorplan*,
       section Data transitions, derives, and every repair works to it.
     - Sign-off electrical check at 1.0 ns in every mode
   * - S1
     - The metal-only stage chose a spare flop by distance alone and then
       moved its clock pin to the new register's branch, even onto the other
       clock. For 433 of slice 0's gated registers the nearest spare flop is
       a ``clk_link`` flop of a link group.
     - serious
     - A new register takes a spare flop only from its own branch (the same
       slice gate, or the same root) and the flop's clock never moves. The
       stage stops with "no free spare flop on" the branch when none is free.
     - Trial run with the branch's flops struck from the free list (refused)
   * - S2
     - A ``clk_link`` fix could take a ``clk_pix`` spare flop and leave a
       chain that mixes clocks, and no scan check ran on the ECO's result.
     - serious
     - Fixed by S1, and the stage runs the floorplan check's chain checks on
       its final DEF.
     - Chain check on a DEF with one spare flop moved to the other root
       (fails with "one clock")
   * - S3
     - The stage accepted a spare at any distance, and counted route and
       antenna violations without failing.
     - moderate
     - A spare beyond the spare reach of 500 um is refused by name and
       distance, and any route or antenna violation stops the stage.
     - Trial run with only a far group free (refused)
   * - S4
     - Only the 4 slice gates and the two roots have spare flops. The 2,916
       registers behind the other 47 gates, among them the header's status
       registers, cannot get a new register in metal, and the reach to a
       spare flop of a register's own branch is up to 830 um on the slice
       gates and 1,323 um on the ``clk_pix`` root.
     - moderate
     - Stated in *Floorplan*, section Spare cells, with the reach by branch.
       Such a fix needs a functional ECO. Not changed in the spare set.
     - Open
   * - S5
     - The base-layer check took the layers below Metal1 from the order of
       the kit's layer map, which leaves out front-end layers listed after
       Metal1.
     - minor
     - The check compares a fixed list of 33 front-end layers and fails on a
       name that the map does not define.
     - Base-layer check with an unknown layer name (refused)
   * - S6
     - *Floorplan* said that a clocked spare can take the place of any
       register of its region, that the spare buffers drive long wires, and
       that only ``D`` and the loads of ``Q`` change.
     - minor
     - The sections say what the stage does: branch-only flops, no inserted
       drivers, and ``D``, ``RESET_B`` and the loads of ``Q`` changed.
     - Reading of *Floorplan*
   * - S7
     - The functional ECO stage puts every new register on the ``clk_pix``
       root tree, whatever its clock, so a ``clk_link`` or gated register
       added that way would be clocked wrongly without an error.
     - serious
     - After release 1.3, the stage clocks each new register on the branch of
       a frozen register that shares its clock net in the patched netlist,
       on a leaf with room or on a new leaf driver beside a full one, and
       stops when no register shares the clock (*Floorplan*, section
       Functional ECO). Release 1.3 itself carries the old stage.
     - Trial change with a register behind each slice's rate-buffer read
       gate on ``clk_link``, laid into release 1.3's database: each register
       on its own gate's branch, three new leaf drivers, equivalence with the
       patched RTL passes (``runs/release_1_3.rst``)
   * - S8
     - The ECO cone search reused a net of the frozen layout wherever its
       values matched a net of the changed netlist in 3,072 random patterns.
       In the rehearsal on release 1.3's database the pixel reset matched a
       net that is the reset or'ed with a rarely true AND of other
       registers, the mapped flag's reset was wrong, and the equivalence
       check failed at the rate buffer's data input. Both ECO stages use the
       search.
     - serious
     - A net is reused only when it depends on the same register outputs and
       ports, at most 18 of them, and equals the new net on every value of
       them; otherwise the next candidate is tried or the cone grows.
     - Unit test of the proof (two of four tests fail without it); the
       rehearsal's equivalence check, which passes with the proof
   * - S9
     - The cone search tried a reused net in full up to 18 register outputs
       and ports and refused wider ones. Release 1.3.1's CRC term joins the
       old next state of 11 CRC bits, which depends on up to 131 of them, so
       the search rebuilt the CRC's XOR trees: 230 cone cells, 180 of them
       XOR or XNOR, for a change of 11 XORs. It also refused a net whose
       old twin named an input that cancels out (``x ^ y ^ y``).
     - moderate
     - Wider nets are proven on binary decision diagrams of both nets, up to
       256 inputs and 400,000 nodes, over the inputs that either depends on.
       The patch keeps the old next state as a net of its own. The cones
       fell to 33 cells.
     - Unit tests of the diagram proof (a wide XOR proven, a wide net with
       a rare AND refused, an input that cancels out, the node limit); the
       ECO's equivalence check
   * - S10
     - The spare plan gives every cell a spare of each kind within 500 um,
       but an x1 spare gate drives only about 350 to 600 um within the
       transition limit. By the status unit, whose header and CRC take most
       header changes, 8 XOR cells stand within that distance (two xor2 and
       two xnor2 in each of ``shared_middle`` and ``s2_rate``). Release
       1.3.1 needs 11, which fit only with three XORs made of other gates.
     - moderate
     - Stated in *Floorplan*, section Spare cells, with the drive reach of
       each kind. Release 1.3.1 was laid in by the functional ECO. Release
       1.3.2 made the same change in metal with the 8 XOR-type cells in
       both polarities and three XNORs of nand2 and o21ai pairs of
       ``shared_middle`` (S11), which took 3 of that group's 5 nand2 and all
       3 of its o21ai. The spare set of a released layout is not changed.
       The next full layout places its groups by a reach rule by drive
       rather than the fixed 500 um, with an XOR-rich group by the status
       unit whose x1 kinds stand within their reach of every driver of the
       status unit's data inputs (*Floorplan*, section Spare cells).
     - Open for the spare set, which is left to the next full layout;
       release 1.3.2's change fits (``runs/eco_row_rules_metal.rst``)
   * - S11
     - The metal-only stage maps XOR logic onto xor2 alone, without taking an
       xnor2 with the other polarity where that is nearer, and it has no
       input for a buffer added by hand, which *Floorplan* asks for on every
       long net. A change that needs either cannot be tried in metal.
     - moderate
     - ``make eco-metal-plan`` shows each net over the transition limit
       before any routing. The stage now chooses spares by place and drive
       (*Floorplan*, section Choice of spares): an XOR-type cell takes either
       polarity, or a nor2/a21oi or nand2/o21ai pair of one group where no
       XOR-type spare is within reach; a net that misses the margin gets
       spare buf_4 or inv_2 pairs; the fixed 500 um gives way to each
       spare's reach by drive; a seed file may steer the choice and is
       checked entry by entry. The plan's timed transition is the bar of the
       layout run.
     - Closed for release 1.3.2: unit tests of each rule, each seen failing
       without its rule (``tests/unit/eco_spares_without``); release 1.3.2's
       layout and sign-off (``runs/eco_row_rules_metal.rst``)
   * - B1
     - When the change was read, the patched copy had the RTL and the
       specification but not the model, so the bench failed on the new bit
       (``rowlimit``: expected ``0020f100``, received ``0020f900``), and the
       rowrules run and the ECO's sign-off configuration did not yet exist.
     - serious
     - The model follows the row rules per slice and bus cycle, the case
       generator refuses a script whose bit would rest on an overflow's cycle
       or on a reset's first cycles, and rowrules takes rowlimit's place in
       the copy's bench, since the sign-off takes at most 12 runs.
     - rowrules fails on release 1.3's RTL and on two hand mutants (bit
       never set, bit kept into the next frame); 11 more hand mutants caught
       (``runs/eco_row_rules.rst``)
   * - B2
     - A line mark with ``pix_valid`` low, a row without a mark, or a short
       blanking breaks the bus rules but does not set bit 11, while the text
       said that the bit finds a frame whose timing went wrong.
     - moderate
     - The rule is kept as the change defines it (the two breaks), and the
       text now says which faults the bit reports and that it does not
       report every fault of the bus timing.
     - Reading of *Interface*, section Row rules
   * - B3
     - A break is lost when the header that should carry it is not sent: the
       next frame has every slice disabled, or a link reset cuts that header.
       Bits 6 to 10 wait for the next header, bit 11 does not.
     - moderate
     - Stated in *Interface*, section Row rules. Bit 11 speaks of the frame
       before its header, as the rows field does, and is not changed.
     - Open
   * - B4
     - After a link reset, or after every slice has overflowed, the rest of
       the frame is not checked, while the rows field counts it in full.
     - minor
     - Stated in the case table of *Interface*, section Row rules. Not
       changed, since the slices' own row state is what the change reads.
     - Open
   * - B5
     - *Interface*, section Resets, said that the bus is ignored during a
       link reset, yet rows that start in the cycle of the fall and the one
       after are followed.
     - minor
     - The section names the rows that the slices still follow as an
       exception.
     - Reading; the rowrules run's marks one and three cycles after the fall
   * - B6
     - The Row rules table was introduced as the cases of the rows field,
       and the status unit's comment said that the change was laid in with
       spare cells.
     - minor
     - Both reworded.
     - Reading
   * - B7
     - The record concluded that no mapping onto the spares meets the
       transition limit. It showed only that the stage finds none: 8 xor2
       and xnor2 stand by the CRC registers, three more XORs can be made of a
       nor2 and an a21oi, and buf_4 stand at each slice's end, which fit by
       count and reach. Some figures were rounded into each other.
     - moderate
     - The record says that a mapping by hand may fit and was not tried,
       because the stage takes neither a chosen polarity nor a buffer by hand
       (S11), and gives the stage's own figures.
     - Reading of ``runs/eco_row_rules.rst``

   * - M1
     - Release 1.3.2's first layout failed sign-off's transition limit on
       the CRC term's enable (``eco_row_rules_net_63``, 1.008 ns at four
       pins), which the choice's estimate had at 0.863 ns and the timing
       from placement at 0.958 ns. The stage judged transitions only from
       placement, against the limit itself.
     - serious
     - Nets timed over a routing margin of 0.9 ns from placement go back
       to the choice, which buffers them, for up to three rounds. After
       routing, the stage stops on any touched net over 0.92 ns on its own
       nominal extraction, since sign-off's slow corner takes the wire
       capacitance 12% higher.
     - The layout run (``eco_row_rules_net_11`` buffered in round 2,
       worst routed net 0.816 ns); sign-off's electrical check. The routed
       check was not seen failing.
   * - M2
     - The drive model read 0.1 to 0.21 ns under the timing from
       placement: the flops' pins read 0 fF because the scan model inside
       their Liberty names the pins again without a capacitance, a new
       register's scan chain load was left out, the wire's Elmore term took
       10% to 90% where the kit's slews run 20% to 80%, the slow corner's
       wire capacitance was not applied, and input transitions stopped after
       four passes.
     - moderate
     - Each mended in *Floorplan*, section Choice of spares. A fixed driver
       keeps its input transition of the start, which is stated. The timed
       bars of M1 decide.
     - Unit tests of the flops' capacitance and the scan load, each seen
       failing without its rule
   * - M3
     - The harness that takes each rule out credited a test that failed
       with or without its rule, because it never ran the tests unchanged;
       the seed transition test failed on the module as it stood.
     - moderate
     - The harness first requires every test to pass on the module as it
       is. It found three of its own rules stale at the next run, and the
       seed tests were rewritten.
     - ``tests/unit/eco_spares_without``, 22 of 22 rules
   * - M4
     - A seed entry of an inverted XOR form, on a layout with no spare
       inverter left, was accepted without an inverter, so the change
       computed XNOR for XOR on every input.
     - serious
     - Refused, as the choice's own forms are.
     - Unit test, seen failing without the refusal
   * - M5
     - The seed checks let through a pair of two groups, a spare beyond a
       fixed driver's reach, a spare flop of any distance, a net over the
       margin that a seeded cell loads, an object named twice, and an
       object that the choice makes, which crashed the stage.
     - moderate
     - Each refused with its reason (*Floorplan*, section Choice of
       spares, Seed file).
     - A unit test of each, seen failing without its check
   * - M6
     - One polarity inverter served each enable net across both groups, so
       the inverted enables crossed 280 to 320 um twice, and the pair form
       won by 4 to 9 um with an inverter that stood in the other group.
       The record called the two pair forms equally near.
     - minor
     - One inverter for each operand net and group, taken in that group;
       the record is corrected.
     - Unit test, seen failing without the rule
   * - M7
     - Reach by drive bound only the XOR-type cells. Other cells and new
       registers took the nearest spare, and a fixed driver's reach left
       out the loads and wire that it keeps.
     - moderate
     - Other cells and new registers take the nearest spare among those
       beyond the fewest reaches, and buffers carry the rest; a fixed
       driver's reach counts what it keeps. Such a cell is not refused.
     - Unit test, seen failing without the rule
   * - M8
     - Setup and hold into the changed registers were reported but never
       stopped the stage.
     - moderate
     - The layout run stops on negative setup or hold in any mode from
       placement.
     - Seen failing on a seed that takes a nor2/a21oi pair for CRC bit 6
       (``tests/faults/eco_metal_setup.seed`` at release 1.3.2's commit:
       setup -0.116 ns)
   * - M9
     - The record quoted the base-layer check and the equivalence proof of
       an earlier layout run, and did not say that the first sign-off
       failed.
     - moderate
     - The record takes every figure from the released layout's own runs
       and lists the failure (``runs/eco_row_rules_metal.rst``).
     - Reading of the record against the run folders
   * - N1
     - A frame of one noise row with every slice enabled, then ENABLE 0xE
       in the first blanking cycle and the next frame one cycle later. The
       start flushes slice 0's pipeline, lane 0 loses the last 5 of 262
       words, and lane 0 sends no header for that frame. Its next header
       carries neither bit 28 nor any of bits 7 to 9, so the loss is
       silent. With ENABLE 0x0 every lane loses words the same way.
     - serious
     - Bit 28 is a note of each slice, kept until a header carries it, as
       bits 6 to 10 are (*Interface*, section Pixel bus).
     - rowrules run: both cases, with a later frame that carries the notes
   * - N2
     - A pixel reset with ``pix_frame`` high in the third cycle after
       ``rst_pix_n`` rises and a start in the fifth: the RTL set bit 28,
       while with ``pix_frame`` high in the first or second cycle it did
       not, because the synchronized reset still held the count at 64.
       The specification did not say which cycles count.
     - minor
     - ``pix_frame`` high clears the count in every cycle, also during a
       pixel reset, which sets 64 only in cycles with ``pix_frame`` low.
     - rowrules run: ``pix_frame`` high in cycles 1, 2 and 3 after the
       reset, each with a start in cycle 5
   * - N3
     - The spare check found the status unit by instance name, and
       synthesis gives its combinational cells generated names, so it saw
       the 215 flops and the header gate and 160 of about 1,493 cells of the
       status logic. A CRC cell moved to (268, 758) um, with 4 XOR-type
       spares in reach, passed.
     - moderate
     - The status set is the status registers with their fan-in cone and
       the drivers of their data inputs, in the flow and in the check
       (*Floorplan*, section Spare cells).
     - A fault that moves a CRC cell of a generated name out of reach
   * - N4
     - The reach check ran on the placed design only. On the final layout
       91 cells added after placement (67 hold buffers and 24 port buffers)
       stood beyond the o21ai reach, the worst 384 um from one.
     - moderate
     - The rule and its check on the final layout (*Floorplan*, section
       Spare cells).
     - The floorplan check on the final DEF in the project's final checks
   * - N5
     - With six chain buffers the row buffers' lead at fast was 0.418 to
       0.511 ns, under the 0.47 ns need on 6 of 12, while *Floorplan*
       argued from the plan's floor of 0.35 ns and its lead table still
       gave eight buffers' figures.
     - minor
     - *Floorplan* judges the lead by the per-pin hold slack, which is the
       check, and its table gives the built leads of release 1.4.
     - The clock-tree stage's per-pin hold report and sign-off's hold
       check on the final layout
   * - N6
     - The lane-tail record said that *Interface* expects a frame whole
       after 64 cycles of blanking when ``pix_frame`` fell inside its last
       row, which *Interface* excepts.
     - minor
     - The record is corrected.
     - Reading of the record
   * - N7
     - A frame start in the cycle in which the status unit loads H4 for the
       header before (a start 4 cycles after the one before) clears bits
       6, 7, 9 and 10 of that header's notes without sending them. Bit 28
       is set again by the start itself, but a refused packet or a link
       reset noted before it is lost.
     - minor
     - None in release 1.4. From release 1.6 a note waits until the
       header that carries it has left whole (see H2), which covers such a
       start.
     - ``test=hold``, starts 2 to 5 cycles after a one-cycle frame
   * - N8
     - The first sign-off of release 1.4's layout failed the transition
       limit at two far loads of the BIST command nets, 2,340 um long on
       an inv_4 (1.225 and 1.129 ns against 1.0). The flow's repair judged
       the slew at the driver (0.57 ns).
     - moderate
     - Placement buffers every wire over 1,000 um.
     - Sign-off's electrical check on the release layout
   * - G1
     - Nothing in the build signed off the 144 MHz grade. ``make signoff``,
       the hand-off and continuous integration ran the 120 MHz
       configuration alone, so the clock-cell limit was never checked at
       129.6 mW, and the hand-off's constraints were written at the
       build's 144 MHz periods under the 120 MHz grade's limits.
     - serious
     - ``make signoff`` runs both configurations, each with its own
       views, checks at its own pair and clock branches. Every hand-off
       session reads the constraints at its grade's periods, and the
       144 MHz grade's views stand in a folder of their own. Continuous
       integration runs the 144 MHz grade's bench, reset check and gate
       probe.
     - The release run's two verdicts and the views' check of each grade
   * - G2
     - The power cases could not run at the 144 MHz pair. The idle bench
       had fixed periods, no file held the grade's targets, and the power
       script's group session read the constraints at the build's periods
       while the activity ran at the 120 MHz pair.
     - serious
     - The idle bench takes the period arguments, the grade's targets
       stand in their own file, and every session of the power script
       reads the case's periods (*Verification*, section Speed grades).
     - ``make grade-checks GRADE=144`` and its faults with mismatched
       periods
   * - G3
     - *Interface* gave the longest ``link_hold`` as 8 us (1,000
       ``clk_link`` cycles). At 150 MHz, 8 us is 1,200 cycles, which would
       overflow a 512-word rate buffer.
     - moderate
     - *Interface* and *Integration* give the limit in ``clk_link``
       cycles, 8 us at 120 MHz and 6.67 us at 144 MHz.
     - ``test=hold`` at 6.944 / 6.667 ns, whose hold lasts 1,000
       ``clk_link`` cycles at that pair too
   * - G4
     - *Integration* gave the 120 MHz grade's budgets and clocks alone,
       and did not say that the 144 MHz grade needs both clocks scaled.
     - moderate
     - *Integration* gives both grades' budgets, clocks, power and views.
     - Reading of *Integration* against the grade's limits
   * - G5
     - The kit's macro views give no minimum cycle time, only a minimum
       pulse width of 0.4 ns. The two-port macro's slow access (6.45 to
       6.86 ns in its Liberty, 6.62 ns in its datasheet) is close to the
       6.667 ns ``clk_link`` period.
     - moderate
     - *Floorplan* states the datasheet's one-cycle access and its
       figures. Sign-off times every read path with the early macro clock,
       and the macros' own cycle time stays an estimate.
     - Open: the kit gives no figure to check against
   * - G6
     - The read-path estimate at 144 MHz took leads that the lead table
       does not give, and it lay about 0.56 ns above what release 1.4's
       layout measured.
     - minor
     - *Floorplan* gives the measured read paths of the grade's layout
       and keeps the estimate as a bound.
     - Sign-off's slack on the capture registers
   * - G7
     - The north edge was the thinnest class, and the reading took the
       0.21 ns between the budget's reference clock and the lane output
       registers' clock for skew between the read gates' subtrees.
     - moderate
     - Traced on the grade's layout, 0.206 of the 0.255 ns is the 5%
       derate on the whole clock path, which sign-off does not credit back
       at a port, and 0.049 ns is skew. A trial that brought port
       registers to their clock's mean found none to move. The class keeps
       +0.041 ns, and its causes stand in *Floorplan*, section Speed grade
       timing.
     - Open as a risk: sign-off's setup slack on ``link_data`` at 144 MHz
   * - G8
     - *Architecture* said that every budget of the 120 MHz grade is the
       144 MHz grade's stretched by 1.2. Uncertainty, setup and the macro
       lead are absolute, so the ports gain only 0.47 and 0.76 ns.
     - minor
     - *Architecture* argues from setup alone, which only gains at 120
       MHz, while hold, gating hold and the port windows do not depend on
       the period. The RTL has no falling-edge or multicycle path.
     - Both grades' sign-off reports, hold included
   * - G9
     - *Floorplan* said that a synchronized pointer is never more than one
       step behind. The sent pointer comes from the faster clock, and with
       its bits skewed up to the bound its synchronized copy can skip a
       step.
     - minor
     - The rule is that the bits of one pointer arrive within the shorter
       period of source and destination, so that the synchronized value
       is always one the pointer held.
     - Sign-off's crossings and exceptions checks at 6.667 ns
   * - G10
     - *Architecture* said that what you see at the ports is the same in
       cycles at both pairs. The bench's runs differ by one or two cycles
       between the pairs, while words, headers and flags match.
     - minor
     - *Architecture* claims the same words, headers and flags, with
       cycle positions that move within the crossing's uncertainty.
     - The rate buffer's unit bench with the 6.944 / 6.667 ns pair
   * - G11
     - The derivation pointed to a record that did not exist yet, and said
       that the loop would be fixed in the RTL while the plan changed no
       RTL.
     - minor
     - The grade's record gives each class before and after. No class
       needed an RTL change.
     - Reading of the record
   * - G12
     - The loop's budget of 5.5 ns did not follow from its figures (5.60
       ns), and its slack at 144 MHz was +0.07 ns in the trial layout.
     - minor
     - *Architecture* gives 5.6 ns, and the grade's record gives the
       loop's slack on each layout.
     - Sign-off's setup slack on ``u_predict`` at 144 MHz
   * - H1
     - A hold of 1,000 ``clk_link`` cycles from a frame start with empty
       rate buffers overflowed them at 8 bpp with the zero table on noise.
       Rate control let the committed bits run up to the reserve, so a
       slice wrote about 498 words in the hold and the next row's early
       burst filled the buffer. No test held the link that long with such
       content.
     - serious
     - An index above 15 takes the zero step, which bounds the lead over
       the budget line to 603 bits at 8 bpp (*Codec and bitstream*,
       section Rate control), and *Integration*, section Link hold,
       derives the hold from it (see H4).
     - ``test=hold`` and the model's hold test at every group size and
       budget
   * - H2
     - The notes of H4 (bits 6 to 10 and 28) were cleared when H4 was
       loaded, also when the header then did not leave whole: a link reset
       that cleared the rate buffer before H5 left, a header meeting a
       buffer that a held link kept full after an overflow, and a start 4
       or 5 cycles after the one before. The next header lost bits 8 to 10,
       or bit 7 of the overflow.
     - serious
     - A note is cleared only once the header that carries it has left
       whole. The rate buffer follows each note with the write pointer
       past its H5 and hands it back at a cut (*Architecture*, section
       Clocks and the crossing, and *Interface*, section Lanes).
     - ``test=hold``, its cuts of headers after both resets, and the rate
       buffer's unit bench
   * - H3
     - The scan stitch carried a synchronizer first stage from the end of
       a chain on to its start, where it drove the scan input of the
       chain's former first flop, and two stages at the end stopped the
       stitch with a false error. The floorplan check looked at chain ends
       alone.
     - moderate
     - A first stage at either end trades places once with the nearest
       flop inward that is not one, the stitch stops when that cannot be
       done (see H7), and the floorplan check fails a chain that begins or
       ends on one. Release 1.5's chains had none at either end.
     - The stitch's unit test and the floorplan check's fault
       ``first_stage_at_chain_start``
   * - H4
     - The 1,000-cycle hold was allowed with at most 8 words in the rate
       buffer, which a lane merger cannot see. At 8 bpp with the zero table
       the buffer holds more than 8 words in about half the cycles of a
       frame, and no test started a hold anywhere but at a frame start.
     - moderate
     - The condition is a lane that has run dry, with ``link_valid`` low
       while ``link_hold`` is low, and no hold since, and *Integration*
       derives about 503 words from it.
     - The model's hold test from every 11th cycle of eight rows after a
       dry lane, at every group size
   * - H5
     - The notes compared the synchronized sent count for equality with
       their pointer. With the pointer's bits skewed up to the crossing's
       bound the count can skip a value, and the note would then stay in
       flight for 1,024 words and come back at a later link reset.
       *Floorplan* also said that the sent pointer can move twice in one
       ``clk_pix`` cycle.
     - minor
     - A note is let go once the count has reached or passed its pointer
       (a distance under 512), and *Floorplan* says that the synchronized
       copy can skip a step.
     - Reading of the RTL; a simulation without delays cannot skew the
       pointer's bits
   * - H6
     - The H4 table still defined bits 6 to 10 and 28 against the last
       header, and bit 8 as the first header since a pixel reset, while a
       cut header now passes its notes on.
     - minor
     - *Codec and bitstream* defines them against the last header that
       left whole, and says that bit 8 can come with a frame count other
       than 0.
     - Reading of *Codec and bitstream*
   * - H7
     - A chain with one ordinary flop between two first stages kept a
       first stage at its start, and the stitch went on without an error,
       leaving it to the floorplan check.
     - minor
     - The stitch stops when either end of a chain is still a first
       stage.
     - The stitch's unit test, with the floorplan check behind it
