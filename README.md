# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, in IHP SG13G2, handed over as one hard macro, `rawc`, of
2,324.64 x 1,462.86 um. It takes eight 12-bit pixels per cycle of the 120 MHz
pixel clock from the column readout on its south edge, codes them in four
slices of 1024 columns with a median edge predictor, a power-of-two
quantizer and a group entropy coder, and sends four 16-bit lanes north on
the 125 MHz link clock. Every slice row leaves as exactly its budget of 4 to
8 bits per pixel. The block is flat, with 16 SRAM macros and 37,020
synthesized standard cells (release 1.1).

![Routed layout](doc/images/rawc_routed.png)

## Releases

| release | commit | what it is | signed off by |
|---|---|---|---|
| 1.1 | tag `v1.1`; release run on a clean checkout of 93a3cf0 | the rows of the last frame in H4 bits 27:16, laid in as an ECO on the 1.0 database | `signoff run signoff/rawc-rows.toml --release`: `SIGNOFF PASS rawc-rows: 33 passed; not applicable: levels` |
| 1.0 | tag `v1.0` (6c24e47); flow, RTL and sign-off configuration of aa2e8c4 | the block | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` (release 1.1's run), `SIGNOFF PASS rawc: 31 passed` (release 1.0's run) |

The main line now carries release 1.1's function in its own sources: the
patches of 1.1 are applied to `rtl/`, `model/`, `tb/`, `tests/`,
`design.json` and the reset check, the bench and its twelve case folders
equal the locked copies, and the block is built again from the RTL with
every register in the scan chains. Work toward release 1.2 (power recovery)
is under way on it and is not yet signed off.

To rebuild an earlier release, check out its commit into an empty build
folder and run its own targets:

| release | rebuild |
|---|---|
| 1.0 | `git checkout v1.0`, then `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.1 | `git checkout v1.1`, then `make finish`, `make eco-layout`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` |

Beside today's locked limits, a rebuild of 1.0 or 1.1 fails its lock check
and nothing else, because the locked bench is now release 1.1's bench,
which release 1.0 does not carry and release 1.1 keeps as a patch.

| target | bar | 1.0 (release 1.0 run) | 1.1 (release 1.1 run) |
|---|---|---|---|
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 | 8.0 |
| bench runs on the RTL and on both netlists | all pass | 9 of 9 | 11 of 11 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% | 96.7% and 95% |
| RTL coverage, lines and branches | 90% | 97.97% and 97.31% | 98.02% and 97.38% |
| synthesized cells | 60,000 at most (plan 30,000) | 36,841 | 37,020 |
| die area (goal at RTL freeze) | 3,398,000 to 3,403,000 um2 | 3,400,622.87 um2 | the same |
| setup slack, every mode, slow corner | 0 or more | +0.231 ns | +0.228 ns |
| hold slack, every mode, every corner | 0 or more | +0.107 ns | +0.074 ns |
| static IR drop at the virus power, worst rail | 1.6% | 0.50% (5.99 mV) | 0.50% (6.01 mV) |
| drop at clock buffers and gates, per rail | 1.2% (14.4 mV) | 4.59 / 4.92 mV | 4.61 / 4.94 mV |
| virus power, typical corner | estimate 125 mW | 114.8 mW | 115.3 mW |
| clock latency at slow, `clk_pix` / `clk_link` | about 2.5 ns or less | 2.17 / 1.72 ns | 2.17 / 1.72 ns |
| clock skew, worst clock | 0.25 ns or less | 0.234 ns | 0.284 ns |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean |
| DRC, the kit's extra rules | clean | clean (`runs/drc_extra.rst`) | not run on the 1.1 GDS |
| ECO: cells added / removed / moved / resized | 1,548 / 988 / 0 / 0 at most | | 1,378 / 634 / 0 / 0 |
| ECO: nets rerouted | 3,474 at most | | 3,172 |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but listed exceptions | | pass |
| timing models against the full block | within 1% | 0.28% slow, 0.49% fast | 0.38% slow, 0.70% fast |
| scan shift through all 8 chains, final netlist | pass | pass | pass (38 new registers unscanned) |
| four-state reset check, RTL and netlist | no unknown control output | pass | pass |

The 1.1 figures come from the release 1.1 run (`runs/release_1_1.rst`), and
the ECO's record is `runs/eco_rows.rst`. The clock skew of 1.1 is over the plan's 0.25 ns,
which is no sign-off limit; it was not traced to its paths.

![ECO cells of release 1.1 (red) on the 1.0 layout](doc/images/rawc_eco_rows.png)

## Views

`make handoff` builds the views and checks them against one another and the
final database: the GDS, the LEF abstract, Liberty timing models at the slow
and fast corners, the final netlist with and without physical cells, SPEF at
both corners, the SDC of each mode and the per-instance IR map at the virus
power. The check also holds the abstract to release 1.0's
(`views/release-1.0/rawc.lef`), whose size, pins and obstructions every
release keeps. `make views` copies the abstract and the timing models to
`views/`, and `[[rebuilt]]` in the sign-off configuration holds the
committed copies to the built ones. The committed views and
`doc/images/rawc_ir_drop.png` are release 1.1's until release 1.2 is signed
off. `doc/integration.rst` is the chip integrator's guide.

## Closed and open

Closed in release 1.1: the rows field is specified with every case decided,
read by a fresh reviewer (design review F1 to F6, and F7 from the bench),
patched into the model, bench and RTL, tested at the ports by two new bench
runs, laid in by the ECO stage with the 1.0 layout frozen, and signed off
with its own configuration. The lock check of the release run compared the
project with the locked limits.

Open:

- In release 1.1, the 38 new registers are not in the scan chains, so
  their faults are covered by the functional bench alone (*Floorplan*,
  section Functional ECO). The main line, built from the RTL, scans them;
  that layout is not yet signed off.
- The ECO is no quicker than a rebuild of this block (297 s against about
  300 s); it keeps the 1.0 layout, and 741 untouched nets still had their
  wires moved by the router.
- The bound on nets rerouted was raised once, after a trial run, to count
  the swept cells' nets (`runs/eco_rows.rst`).
- The sign-off's mutant draw holds no mutant of the new logic; a hand sweep
  of 34 changes caught 29, and the 5 others change no port
  (`runs/rows_field.rst`). Saturation is tested with marks in every cycle
  of a disabled frame, not with a real 4,095-row frame.
- The kit's extra DRC rules were not run on the 1.1 GDS.
- From release 1.0: the row buffers' third tier is the tight case at the
  fast corner (design review K1); the density rules were not run and no
  metal fill is drawn; the power with the clocks running and no pixels was
  not measured; the faulty-memory run is an extra bench, so its catch does
  not count at a release.

## Running

The test command is `make ci`. It runs the model's tests, the unit benches,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow from
synthesis through detailed placement with equivalence, early sign-off and
the floorplan check, the scan shift simulation on the placed netlist and the
four-state reset check. `make finish` continues to GDS, `make handoff`
builds the views, and `make signoff` runs the whole sign-off and the
project's own checks on the final layout. `make eco-layout ECO=NAME` lays a
functional change from `eco/NAME/` into a frozen database (*Floorplan*,
section Functional ECO).

The project needs the sign-off command `signoff`, the four tools listed in
`tools/README.rst`, Verilator, OpenROAD and KLayout (for the pictures, the
GDS merge and the hand-off), Python 3 with pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`. Keep `build/` as a link to a folder outside the checkout, so
that every run starts from an empty tree.
