# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, in IHP SG13G2, handed over as one hard macro, `rawc`, of
2,324.64 x 1,462.86 um. It takes eight 12-bit pixels per cycle of the 120 MHz
pixel clock from the column readout on its south edge, codes them in four
slices of 1024 columns with a median edge predictor, a power-of-two
quantizer and a group entropy coder, and sends four 16-bit lanes north on
the 125 MHz link clock. Every slice row leaves as exactly its budget of 4 to
8 bits per pixel. The block is flat, with 16 SRAM macros and 36,841
synthesized standard cells.

![Routed layout](doc/images/rawc_routed.png)

## Release 1.0

Release 1.0 is commit `v1.0`, whose flow, RTL and sign-off configuration are those of aa2e8c4. From a clean checkout of aa2e8c4 and an empty build folder, `make finish` and `make handoff` rebuilt the final database byte for byte, and `signoff run signoff/rawc.toml --release` ended in `SIGNOFF PASS rawc: 31 passed; not applicable: lock, frozen, levels`; `make final-checks` and the views' check passed on the same database. The run, its
verdict lines and its times are in `runs/release.rst`.

| target | bar | measured (release run) |
|---|---|---|
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 |
| bench runs on the RTL and on both netlists | all pass | 9 of 9, gate-level from four starts |
| faulty-memory run (`test=memfault`, 24 BISTs) | each fault reported on its own macro | pass |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (main bench alone) |
| RTL coverage, lines and branches | 90% | 97.97% and 97.31% |
| synthesized cells | 60,000 at most (plan 30,000) | 36,841 |
| die area (goal at RTL freeze) | 3,398,000 to 3,403,000 um2 | 3,400,622.87 um2 |
| setup slack, every mode, slow corner | 0 or more | +0.231 ns |
| hold slack, every mode, every corner | 0 or more | +0.107 ns |
| static IR drop at the virus power, per rail | 1.6% | 0.50% VDD (5.99 mV), 0.41% VSS (4.92 mV) |
| drop at clock buffers and gates, per rail | 1.2% (14.4 mV) | 4.59 mV VDD, 4.92 mV VSS (9.36 mV both rails) |
| virus power, typical corner | estimate 125 mW | 114.8 mW |
| clock latency at slow, `clk_pix` / `clk_link` | about 2.5 ns or less | 2.17 / 1.72 ns, 19 / 12 levels |
| clock skew, worst clock | 0.25 ns or less | 0.234 ns |
| macro clock lead, slow / fast (R4) | 0.9 to 1.0 ns / 0.35 ns or more | 1.02 to 1.64 ns / 0.47 to 0.70 ns |
| DRC (main rules), LVS, antennas, routing | clean | clean |
| DRC, the kit's extra rules | clean | clean, 862 rules, run apart (`runs/drc_extra.rst`) |
| timing models against the full block | within 1% | 0.28% slow, 0.49% fast (worst arc) |
| scan shift through all 8 chains, final netlist | pass | pass |
| four-state reset check, RTL and netlist | no unknown control output | pass |

## Views

`make handoff` builds every view from the final database into
`build/handoff/` and checks them against one another and the database: the
GDS, the LEF abstract, Liberty timing models at the slow and fast corners,
the final netlist with and without physical cells, SPEF at both corners, the
SDC of each mode and the per-instance IR map at the virus power. The LEF and
the two Liberty files are committed in `views/` as generated files, and
sign-off holds them to the rebuilt ones. `doc/integration.rst` is the chip
integrator's guide.

## Closed and open

Closed in this release: the outline and the six TopMetal1 taps per rail are
locked limits; the clock structure is specified, reviewed (design review
K1 to K8) and built, with the register latency at slow down from 3.96 to
2.17 ns and the hold cells from 4,134 to 1,138 (`runs/clock_structure.rst`);
the clock-crossing bounds cover only the 92 synchronizer first stages; the
kit's extra DRC rules ran whole (`runs/drc_extra.rst`); the faulty-memory run
catches the last surviving mutant, and the project's own faults stand as
`[[fault]]` entries.

Open:

- The row buffers' third tier is the tight case at the fast corner: its lead
  (0.47 ns) only just meets the derived need, and about 50 of its pins get
  hold buffers from the clock-tree stage's repair (design review K1).
- The release run read no `../shared/lock` beside its clean checkout, so its
  lock check had nothing to compare; `signoff lock` and CI's lock check pass
  on the project.
- The density rules were not run and no metal fill is drawn; the chip's fill
  and density check cover the block.
- The power with the clocks running and no pixels was not measured; the
  virus power rests on the typical corner alone.
- The faulty-memory run is an extra bench of the sign-off, so it runs on the
  RTL only and its catch does not count at a release.

## Running

The test command is `make ci`. It runs the model's tests, the unit benches,
the sign-off command's lock, design, bench, coverage and mutant checks, the
flow from synthesis through detailed placement with equivalence, early
sign-off and the floorplan check, the scan shift simulation on the placed
netlist and the four-state reset check. `make finish` continues to GDS,
`make handoff` builds the views, and `make signoff` runs the whole sign-off
and the project's own checks on the final layout (`make final-checks`).

The project needs the sign-off command `signoff`, the four tools listed in
`tools/README.rst`, Verilator, OpenROAD and KLayout (for the pictures, the
GDS merge and the hand-off), Python 3 with pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`. Keep `build/` as a link to a folder outside the checkout, so
that every run starts from an empty tree.
