# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, in IHP SG13G2. It takes eight 12-bit pixels per cycle of the 120 MHz
pixel clock from the column readout on its south edge, codes them in four
slices of 1024 columns with a median edge predictor, a power-of-two
quantizer and a group entropy coder, and sends four 16-bit lanes north on
the 125 MHz link clock. Every slice row leaves as exactly its budget of 4 to
8 bits per pixel. The block is flat, one level named `rawc`, with 16 SRAM
macros and 36,841 synthesized standard cells.

![Routed layout](doc/images/rawc_routed.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the testbench in `tb/`, the reference model in `model/`, the constraints in
`constraints/`, the layout's scripts in `flow/`, and the run records in
`runs/`. Everything that names the synthesis, layout, simulation and
equivalence tools stands in `tools/`, whose README gives their versions and
the step that each one runs.

## Status

The block is signed off: the whole run of the sign-off command on the final
layout ends in `SIGNOFF PASS rawc` (30 checks passed, none open), and the
project's own checks on it pass. Its verdict lines stand at the end of
`runs/backend.rst`.

The RTL is frozen as of commit 12fd3c4; a later RTL change needs a reason
from a report, a review or a failing test, written in its commit. The
outline was fixed at freeze from the frozen netlist's placed cell area
(797,908 um2) by the 52% rule at 1.6:1:

| figure | value |
|---|---|
| die | 2,324.64 x 1,462.86 um, die_area_um2 = 3,400,622.87 |
| core | 2,304.48 x 1,440.18 um, offset (10.08, 11.34) um |
| VDD taps (TopMetal1, um) | (10.08, 251.37), (10.08, 731.43), (10.08, 1211.49), (2270.56, 251.37), (2270.56, 731.43), (2270.56, 1211.49) |
| VSS taps (TopMetal1, um) | (34.08, 251.37), (34.08, 731.43), (34.08, 1211.49), (2294.56, 251.37), (2294.56, 731.43), (2294.56, 1211.49) |

The figures below, from commit 6f0fb0f, come from the whole sign-off run of
a clean rebuild at the frozen outline (`make` from an empty build folder to GDS, then the sign-off
command and `make final-checks`), recorded in `runs/backend.rst` and
`runs/signoff.csv`. The committed flow rebuilds that final DEF byte for byte.

| target | bar | measured |
|---|---|---|
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 |
| bench runs on the RTL and on both netlists | all pass | 9 of 9, gate-level from four starts |
| memory BIST on the final netlist | all 16 pass | pass (`test=bist` in gate simulation) |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% |
| RTL coverage, lines and branches | 90% | 98.0% and 97.3% |
| synthesized cells | 60,000 at most (plan 30,000) | 36,841 at `GROUP_SIZE` 2 |
| setup slack, every mode, slow corner | 0 or more | +0.237 ns |
| hold slack, every mode, every corner | 0 or more | +0.094 ns (fast) |
| static IR drop at the virus power, per rail | 1.6% (19.2 mV) | 0.49% VDD, 0.42% VSS |
| drop at clock buffers and gates, per rail | 1.2% (14.4 mV) | 4.72 mV VDD, 5.05 mV VSS (9.62 mV both rails) |
| virus power, typical corner | estimate 125 mW | 121.3 mW |
| early macro clock (R4), mean per macro, slow and fast | 0.9 to 1.0 ns, 0.35 ns or more | 0.84 to 1.00 ns, 0.34 to 0.42 ns; least hold slack into a macro +0.23 ns, no hold buffer into a macro |
| DRC (main rules), LVS, antennas, routing | clean | clean |
| scan shift through all 8 chains, final netlist | pass | pass |
| four-state reset check, RTL and netlist | no unknown control output | pass |
| placed netlist equal to the RTL | proved | proved |

Open, and written down in `runs/` and `doc/verification.rst`:

- The kit's extra DRC rules were not run (`[decks] extra_rules = false`),
  nor the density rules, and no metal fill is drawn.
- One mutant, an inverted write enable of one slice's row-buffer BIST port,
  survives: only a bench with a faulty memory model at the top level would
  show it (`doc/verification.rst`, Mutants).
- The clock trees are deep (3.96 ns of latency at the slow corner, 30 levels
  on clk_pix), the price of the early macro clock as the tree builder gives
  it.

## Running

The test command is `make ci`. It runs the model's tests, the unit benches,
the sign-off command's lock, design, bench, coverage and mutant checks, the
flow from synthesis through detailed placement with equivalence, early
sign-off and the floorplan check, the scan shift simulation on the placed
netlist and the four-state reset check. `make` with the targets `cts route eco
finish` continues to GDS, and `make signoff` runs the whole sign-off and the
project's own checks on the final layout.

The project needs the sign-off command `signoff`, the four tools listed in
`tools/README.rst`, Verilator, OpenROAD and KLayout (for the pictures and the
GDS merge), Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. Keep
`build/` as a link to a folder outside the checkout, so that every run starts
from an empty tree.
