# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, handed over as one flat hard macro, `rawc`, of 2,324.64 x 1,462.86 um
in IHP SG13G2. Four slices of 1024 columns take eight 12-bit pixels per
cycle of the 120 MHz pixel clock from the column readout on the south edge,
code them with a median edge predictor, a power-of-two quantizer and a group
entropy coder, and send four 16-bit lanes north on the 125 MHz link clock,
every slice row in exactly its budget of 4 to 8 bits per pixel. The block
holds 16 SRAM macros, 51 clock gates, 35,988 synthesized standard cells
(release 1.4) and 1,244 spare cells.

<img src="doc/images/rawc_routed.png" alt="Routed layout" width="480">

The routed layout of release 1.4, from the sign-off run of 2d7b55b.

## Targets

| target | bar | 1.4 | 1.3.2 |
|---|---|---|---|
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 | 8.0 |
| bench runs on the RTL and on both netlists | all pass | 12 of 12 | 12 of 12 |
| mutants caught, all and control | 85% and 70% | 93.3% and 85% | 93.3% and 85% |
| RTL coverage, lines and branches | 90% | 98.1% and 97.2% | 98.0% and 97.2% |
| synthesized cells | 60,000 at most (plan 30,000) | 35,988 | 36,103 (the layout adds none) |
| die area (goal at RTL freeze) | 3,398,000 to 3,403,000 um2 | 3,400,622.87 um2 | 3,400,622.87 um2 |
| setup slack, every mode, slow corner | 0 or more | +0.408 ns | +0.141 ns |
| hold slack, every mode, every corner | 0 or more | +0.100 ns | +0.074 ns |
| static IR drop at the virus power, worst rail | 1.6% | 0.38% (4.58 mV) | 0.45% (5.34 mV) |
| drop at clock buffers and gates, per rail | 1.2% (14.4 mV) | 4.20 / 4.54 mV | 4.28 / 5.34 mV |
| virus power, sign-off `power_mw`, typical corner | 108.0 mW at most from 1.2 (estimate 125 mW) | 106.7 mW | 106.1 mW |
| workload power, power script | 78.96 mW at most (5% below 1.1) | 73.23 mW | 72.53 mW |
| idle power, power script | 12.33 mW at most (half of 1.1) | 7.22 mW | 7.03 mW |
| frame average, 96 / 30 fps | | 67.5 / 26.0 mW | 66.8 / 25.7 mW |
| clock latency at slow, `clk_pix` / `clk_link` | about 2.5 ns or less | 2.42 / 2.09 ns | 2.71 / 1.96 ns |
| clock skew, worst clock | 0.25 ns or less | 0.212 ns | 0.223 ns |
| transitions, every net | 1.0 ns at most | pass | pass |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean |
| DRC, the kit's extra rules | clean | clean, 862 rules | clean, 862 rules |
| abstract equal to release 1.0's in size, pins and obstructions | pass | pass | pass |
| timing models against the full block | within 1% | 0.15% slow, 0.33% fast at the ports, functional and shift (insertion 0.27% / 0.49%) | 0.23% slow, 0.47% fast, functional and shift |
| scan shift through all 8 chains, final netlist | pass | pass, every register and the 136 spare flops | pass, every register, 2 spare flops in use |
| four-state reset check, RTL and netlist | no unknown control output | pass | pass |
| memory BIST on all 16 macros, final netlist | pass | pass | pass |

The 1.4 figures come from the whole sign-off of 2d7b55b's layout with
`--record`, its extra DRC rules, checks and power cases, at `clk_pix`
8.333 ns and `clk_link` 8.0 ns (`runs/release_1_4.rst`); the release run
of a clean checkout of 141f55e rebuilt that layout byte for byte and ended
in `SIGNOFF PASS` with `--release`, the extra DRC rules, the project's
checks and the power cases passing. The 1.3.2 figures come from the whole
sign-off of 9d8682c's layout (`runs/eco_row_rules_metal.rst`). *Release
notes* gives those of earlier releases and the frame averages' basis.

## Releases

To rebuild a release, check out its tag (`git checkout v1.3.2`), or the
release commit that the table names where your clone lacks the tag, into an
empty build folder and run its targets. Since release 1.4 the main line
carries H4 bit 11 itself, so the patches and sign-off configurations of
releases 1.3.1 and 1.3.2 stand only at their own commits.

| release | commit | what it is | sign-off | rebuild |
|---|---|---|---|---|
| 1.4 | tag `v1.4`, release run on a clean checkout of 141f55e | a full layout from the RTL with H4 bit 11 in the main line, H4 bit 28 for a frame start after a vertical blanking under 64 cycles, spares placed by drive reach, six-buffer slice clock chains and a bench for any clock pair | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.3.2 | tag `v1.3.2`, release run on a clean checkout of 7ac814d | release 1.3.1's function laid into release 1.3's final database in metal alone, on 60 of its spare cells, with release 1.3's base layers | `signoff run signoff/rawc-row-rules-metal.toml --release`: `SIGNOFF PASS rawc-row-rules-metal: 33 passed; not applicable: levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.3 and then lays in, hands off and signs off the metal-only change (`make eco-signoff ECO=row_rules ECO_LAYOUT=metal` alone for 1.3.2) |
| 1.3.1 | tag `v1.3.1`, release run on a clean checkout of 6b1b267 | release 1.3 with H4 bit 11, set when the frame before broke the row rules, laid into 1.3's final database by a functional ECO (the metal-only stage refused it) | `signoff run signoff/rawc-row-rules.toml --release`: `SIGNOFF PASS rawc-row-rules: 33 passed; not applicable: levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.3 and then builds, hands off and signs off the ECO (`make eco-signoff ECO=row_rules` alone for 1.3.1) |
| 1.3 | tag `v1.3`, release run on a clean checkout of eb79bf8 | release 1.2's function built again with spare cells, a metal-only ECO stage, shift-mode timing models, the long-idle bench run and a transition limit of 1.0 ns on every net | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.2 | tag `v1.2`, release run on a clean checkout of 3e6256b | release 1.1's function with its power taken down by clock gates in every unit that idles, built again from the RTL with every register scanned | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.1 | tag `v1.1`, release run on a clean checkout of 93a3cf0 | the rows of the last frame in H4 bits 27:16, laid in as an ECO on the 1.0 database | `signoff run signoff/rawc-rows.toml --release`: `SIGNOFF PASS rawc-rows: 33 passed; not applicable: levels` | `make finish`, `make eco-layout`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` |
| 1.0 | tag `v1.0` (6c24e47), with the flow, RTL and sign-off configuration of aa2e8c4 | the block | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` (release 1.1's run), `SIGNOFF PASS rawc: 31 passed` (release 1.0's run) | `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |

## Open

- H4 bit 11 is lost with an unsent header, is not specified after a frame
  start in a link reset's first two cycles, and misses the rest of a frame
  after a link reset or an overflow of every slice (design review B3, B4).
- A frame start in the cycle in which the status unit loads H4 for the
  header before drops that header's notes of bits 6, 7, 9 and 10 (design
  review N7); no bench case covers it.
- With six chain buffers the row buffers' clock lead at fast is under the
  derived need on 9 of 12 macros; their least hold slack is 0.221 ns, which
  is what sign-off judges (N5). `clk_link` sits at 2.09 ns, over the plan's
  first 1.5 ns.
- Registers behind 45 of the 51 clock gates have no spare flop of their
  own branch, and those of the slice gates and both roots can be farther
  than a flop's reach from one (S4, *Floorplan*, section Spare cells).
- The idle power bench, the gate probe and the reset check run at the
  default clock pair only, and no netlist simulation ran at the other pair.
- Scan cannot see a gate cell's own enable pin or latch (P2), and three
  mutants survive (*Verification*, section Mutants).
- The frame averages rest on the workload run's 66-cycle row blanking.
- No density rules were run and no metal fill is drawn, and the
  faulty-memory run's catch does not count at a release.

## Running

The test command is `make ci`, which runs the model's tests, the unit
benches and tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the flow through detailed placement with equivalence, early
sign-off and the floorplan check, the scan shift simulation, the four-state
reset check and the clock gate probe (`make gate-idle`), and prints the
result of each. `make finish` continues to GDS, `make handoff` builds the
views, and `make signoff` runs the whole sign-off with the kit's extra DRC
rules, the project's checks, the power cases (`make power-cases`) and the
clock arrival by gate branch (`make clock-branches`). *Floorplan* describes
the ECO targets, and *Integration* guides the chip integrator.

You need the sign-off command `signoff`, the four tools in
`tools/README.rst`, Verilator, OpenROAD and KLayout (pictures, GDS merge,
hand-off, and power reports, where the layout tool's figure was seen 15% off
sign-off's), Python 3 with pytest and the IHP SG13G2 PDK in `$PDK_ROOT`.
Keep `build/` as a link to a folder outside the checkout, so that every run
starts from an empty tree.
