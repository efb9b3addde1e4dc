# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, handed over as one flat hard macro, `rawc`, of 2,324.64 x 1,462.86 um
in IHP SG13G2. Four slices of 1024 columns take eight 12-bit pixels per
cycle of the pixel clock from the column readout on the south edge, code
them with a median edge predictor, a power-of-two quantizer and a group
entropy coder, and send four 16-bit lanes north on the link clock, every
slice row in exactly its budget of 4 to 8 bits per pixel. The block comes in
two speed grades on one layout: 120 MHz pixel and 125 MHz link clocks, or
144 and 150 MHz, which carries 4096 x 2160 at about 115 frames per second.
It holds 16 SRAM macros, 55 clock gates, 38,563 synthesized standard cells
(releases 1.6 and 1.7) and 1,294 spare cells.

<img src="doc/images/rawc_routed.png" alt="Routed layout" width="480">

The routed layout of release 1.7, from the build of 2e66de4.

## Targets

Both grades sign off the same final database, each with its own
configuration (`signoff/rawc.toml` and `signoff/rawc-144.toml`) at its own
clock pair (*Architecture*, section Speed grades). Release 1.7 is signed
off in full at both grades: the sign-off command passes at each, and so do
the grade checks, the project's checks of the final layout and scan shift.

| target | bar, 120 MHz grade | bar, 144 MHz grade | 1.7, 120 MHz | 1.7, 144 MHz |
|---|---|---|---|---|
| clock pair, `clk_pix` / `clk_link` | 8.333 / 8.0 ns | 6.944 / 6.667 ns | | |
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 pixels per cycle | 8.0 | 8.0 |
| bench runs on the RTL and on both netlists | all pass | all pass | 12 of 12 | 12 of 12 |
| mutants caught, all and control | 85% and 70% | 85% and 70% | 93.3% and 95.0% | 93.3% and 95.0% |
| RTL coverage, lines and branches | 90% | 90% | 98.1% and 97.2% | 98.1% and 97.2% |
| synthesized cells | 60,000 at most | 60,000 at most | 38,563 | 38,563 |
| die area (goal at RTL freeze) | 3,398,000 to 3,403,000 um2 | the same | 3,400,622.87 um2 | 3,400,622.87 um2 |
| setup slack, every mode, slow corner | 0 or more | 0 or more | +0.533 ns | +0.039 ns |
| hold slack, every mode, every corner | 0 or more | 0 or more | +0.050 ns | +0.050 ns |
| static IR drop at the grade's virus power, worst rail | 1.6% | 1.6% | 0.38% (4.59 mV) | 0.46% (5.51 mV) |
| drop at clock buffers and gates, per rail | 14.4 mV | 14.4 mV | 4.34 / 4.59 mV | 5.21 / 5.51 mV |
| virus power, sign-off `power_mw`, typical corner | 108.0 mW at most | 129.6 mW at most | 105.83 mW | 127.00 mW |
| workload power, power script | 78.96 mW at most | 94.75 mW at most | 72.55 mW | 87.06 mW |
| idle power, power script | 12.33 mW at most | 14.80 mW at most | 7.21 mW | 8.65 mW |
| frame average | | | 66.83 mW at 96 fps, 25.84 mW at 30 fps | 80.06 mW at 115 fps, 27.28 mW at 30 fps |
| clock skew, worst clock, sign-off | 0.25 ns or less | 0.25 ns or less | 0.222 ns | the same layout |
| clock latency at slow, `clk_pix` / `clk_link` | about 2.5 ns or less | the same | 2.31 / 2.04 ns, register means | the same |
| transitions, every net | 1.0 ns at most | 1.0 ns at most | pass | pass |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | clean | clean, 862 rules | the same GDS |
| abstract equal to release 1.0's in size, pins and obstructions | pass | pass | pass | pass |
| timing models against the full block | within 1% | within 1% | 0.17% slow, 0.38% fast at the ports, functional, BIST and shift (insertion 0.54%) | the same |
| scan shift through all 8 chains, final netlist | pass | pass | pass, every register and the 152 spare flops | the same (shift runs at 40 ns in both grades) |
| four-state reset check, RTL and netlist | pass | pass | pass | pass |
| clock gate probe, RTL and final netlist | all gates closed in every idle | the same | pass, 55 gates | pass, 55 gates |
| memory BIST on all 16 macros, final netlist | pass | pass | pass | pass |
| spare reach and chains, final layout | pass | pass | pass | pass |
| cell fill of the free area, final layout | 60% at most, 65% per band | the same | 59.0% with the spares (904,878 um2), middle band 62.7% | the same layout |

The figures come from the whole sign-off of 2e66de4's layout with
`--record`, one run a grade, with the project's checks and power cases at
each grade's pair and the layout's own checks and scan shift on the same
build; the release run on a clean checkout of 087987e rebuilt the same layout
and signed it off with `--release` at both grades, with the kit's extra DRC
rules beside. `runs/release_1_7.rst` gives the causes of
release 1.6's misses of the cell fill and the clock skew, the layout runs
that mend them and the sign-off against release 1.6, and *Release notes*
gives those of earlier releases.

## Releases

To rebuild a release, check out its tag (`git checkout v1.7`), or the
release commit that the table names where your clone lacks the tag, into an
empty build folder and run its targets. Since release 1.4 the main line
carries H4 bit 11 itself, so the patches and sign-off configurations of
releases 1.3.1 and 1.3.2 stand only at their own commits. The lock beside
the project holds release 1.4's bench, the drive scripts of every case but
the hold run, and both grades' limits. The expected lane files and the hold
run's script are the project's own from release 1.6, made by its model. The
lock check of release 1.3.2 or any earlier release fails when you rebuild it
beside today's lock, because their bench differs. Their sign-off lines below
came from their own release runs.

| release | commit | what it is | sign-off | rebuild |
|---|---|---|---|---|
| 1.7 | tag `v1.7`, release run on a clean checkout of 087987e | release 1.6's RTL in a new layout within the plan's cell fill and clock skew, signed off at both grades | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels`; `signoff run signoff/rawc-144.toml --release`: `SIGNOFF PASS rawc-144: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds each grade's views first |
| 1.6 | tag `v1.6`, release run on a clean checkout of b2f8a17 | release 1.5 with three faults mended (a 1,000-cycle hold that overflowed the rate buffer, status notes lost with a header cut before it left, and a scan stitch that moved a synchronizer first stage to a chain's start), in a new layout signed off at both grades | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels`; `signoff run signoff/rawc-144.toml --release`: `SIGNOFF PASS rawc-144: 32 passed; not applicable: frozen, levels`; the project's floorplan check of the final layout fails on the cell fill (`signoff/pending`) | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds each grade's views first and stops at that check, then `make scan-shift SCAN_NETLIST=build/pnr_back/final.v` |
| 1.5 | tag `v1.5`, release run on a clean checkout of 73954df | release 1.4's RTL in one layout built at the 144 MHz grade's periods and signed off at both grades, 120 / 125 MHz and 144 / 150 MHz | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels`; `signoff run signoff/rawc-144.toml --release`: `SIGNOFF PASS rawc-144: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds each grade's views first |
| 1.4 | tag `v1.4`, release run on a clean checkout of 141f55e | a full layout from the RTL with H4 bit 11 in the main line, H4 bit 28 for a frame start after a vertical blanking under 64 cycles, spares placed by drive reach, six-buffer slice clock chains and a bench for any clock pair | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.3.2 | tag `v1.3.2`, release run on a clean checkout of 7ac814d | release 1.3.1's function laid into release 1.3's final database in metal alone, on 60 of its spare cells, with release 1.3's base layers | `signoff run signoff/rawc-row-rules-metal.toml --release`: `SIGNOFF PASS rawc-row-rules-metal: 33 passed; not applicable: levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.3 and then lays in, hands off and signs off the metal-only change (`make eco-signoff ECO=row_rules ECO_LAYOUT=metal` alone for 1.3.2) |
| 1.3.1 | tag `v1.3.1`, release run on a clean checkout of 6b1b267 | release 1.3 with H4 bit 11, set when the frame before broke the row rules, laid into 1.3's final database by a functional ECO (the metal-only stage refused it) | `signoff run signoff/rawc-row-rules.toml --release`: `SIGNOFF PASS rawc-row-rules: 33 passed; not applicable: levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.3 and then builds, hands off and signs off the ECO (`make eco-signoff ECO=row_rules` alone for 1.3.1) |
| 1.3 | tag `v1.3`, release run on a clean checkout of eb79bf8 | release 1.2's function built again with spare cells, a metal-only ECO stage, shift-mode timing models, the long-idle bench run and a transition limit of 1.0 ns on every net | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.2 | tag `v1.2`, release run on a clean checkout of 3e6256b | release 1.1's function with its power taken down by clock gates in every unit that idles, built again from the RTL with every register scanned | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.1 | tag `v1.1`, release run on a clean checkout of 93a3cf0 | the rows of the last frame in H4 bits 27:16, laid in as an ECO on the 1.0 database | `signoff run signoff/rawc-rows.toml --release`: `SIGNOFF PASS rawc-rows: 33 passed; not applicable: levels` | `make finish`, `make eco-layout`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` |
| 1.0 | tag `v1.0` (6c24e47), with the flow, RTL and sign-off configuration of aa2e8c4 | the block | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` (release 1.1's run), `SIGNOFF PASS rawc: 31 passed` (release 1.0's run) | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |

## Open

- The 144 MHz grade keeps +0.039 ns of setup, on slice 3's
  reconstruct loop, and +0.067 ns on `link_hold` into the lane output
  registers. Much of the north edge's loss is the 5% derate on the whole
  `clk_link` path, which sign-off does not credit back at a port (design
  review G7, *Floorplan*, section Speed grade timing).
- The worst hold slack is +0.050 ns, over the constraints' 0.05 ns of
  uncertainty. The layout's hold repairs aim 0.02 ns past that uncertainty
  and pad no end against crosstalk, which sign-off does not time, so a
  coupled early edge could take part of that margin.
- The routed ECO balances the clocks on sign-off's extraction of the routed
  design, and its own repairs then move the spread: by up to 0.03 ns in the
  layout runs, against the 0.028 ns that the released layout leaves under
  the plan's 0.25 ns (`runs/release_1_7.rst`).
- The kit's macro views give no minimum cycle time, so the two-port macro's
  read port at 6.667 ns rests on its datasheet's one-cycle access (G5).
- H4 bit 11 is lost with an unsent header, is not specified after a frame
  start in the cycle of a link reset's fall or in the two after it, and
  misses the rest of a frame after a link reset or an overflow of every
  slice (design review B3, B4).
- When the last link word of a header moves within 5 `clk_link` cycles of a
  fall of `rst_link_n`, the next header may carry that header's notes
  (H4 bits 6 to 10 and 28) again (*Interface*, section Lanes). The fix of
  a note stalled by a skipped sent count (design review H5) rests on
  reading the RTL, since no simulation skews the pointer's bits.
- The row buffers' clock lead at fast is under the derived need on several
  macros, and sign-off judges their hold, which passes (N5). `clk_link`
  sits at 2.04 ns, over the plan's first 1.5 ns.
- Registers behind most clock gates have no spare flop of their own branch
  (45 of release 1.5's 51 gates, not counted again for the four note
  gates), and those of the slice gates and both roots can be farther than a
  flop's reach from one (S4, *Floorplan*, section Spare cells).
- Scan cannot see a gate cell's own enable pin or latch (P2), and three
  mutants survive (*Verification*, section Mutants).
- The frame averages rest on the workload run's 66-cycle row blanking.
- No density rules were run and no metal fill is drawn, and the
  faulty-memory run's catch does not count at a release.

## Running

The test command is `make ci`, which runs the model's tests, the unit
benches and tests, the sign-off command's lock, design, bench, coverage and
mutant checks (and lock, design and bench for the 144 MHz grade), the flow
through detailed placement with equivalence, early sign-off at both grades
and the floorplan check, the scan shift simulation, the four-state reset
check and the clock gate probe at both grades' pairs, and prints the result
of each. `make finish` continues to GDS, `make handoff` (`GRADE=144` for the
faster grade) builds the views, and `make signoff` runs, for each grade, its
views, its whole sign-off, its checks and power cases (`make grade-checks`)
and its clock arrival by gate branch, then the layout's own checks, with
the kit's extra DRC rules beside. *Floorplan* describes the ECO targets,
and *Integration* guides the chip integrator.

You need the sign-off command `signoff`, the four tools in
`tools/README.rst`, Verilator, OpenROAD and KLayout (pictures, GDS merge,
hand-off, and power reports, where the layout tool's figure was seen 15% off
sign-off's), Python 3 with pytest, tclsh and the IHP SG13G2 PDK in
`$PDK_ROOT`.
Keep `build/` as a link to a folder outside the checkout, so that every run
starts from an empty tree.
