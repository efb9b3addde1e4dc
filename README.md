# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, in IHP SG13G2. It takes eight 12-bit pixels per cycle of the 120 MHz
pixel clock from the column readout on its south edge, codes them in four
slices of 1024 columns with a median edge predictor, a power-of-two
quantizer and a group entropy coder, and sends four 16-bit lanes north on
the 125 MHz link clock. Every slice row leaves as exactly its budget of 4 to
8 bits per pixel. The block is flat, one level named `rawc`, with 16 SRAM
macros and about 37,000 standard cells.

![Placed layout](doc/images/rawc_placed.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the testbench in `tb/`, the reference model in `model/`, the constraints in
`constraints/`, the layout's scripts in `flow/`, and the run records in
`runs/`. Everything that names the synthesis, layout, simulation and
equivalence tools stands in `tools/`, whose README gives their versions and
the step that each one runs.

## Status

The design is not signed off. The RTL is complete at full size and passes
every bench run; the layout has reached detailed placement. The clock trees,
routing, GDS and the whole sign-off run are open, and the RTL is not frozen.

| target | bar | measured | from |
|---|---|---|---|
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 | bench, commit 12fd3c4 |
| bench runs on the RTL | all pass | 9 of 9 | bench, commit 12fd3c4 |
| mutants caught, all and control | 85% and 70% | 96.7% and 85% | sign-off mutants, commit 12fd3c4 |
| RTL coverage, lines and branches | 90% | 98.4% and 97.8% | sign-off coverage, commit 12fd3c4 |
| synthesized cells | 60,000 at most (plan 30,000) | 36,841 | `runs/synthesis.rst`, commit 8ebcf42 |
| utilization of the free core area | 52% | 52.1% trial, 55.5% placed | `runs/placement.rst`, commit 8ebcf42 |
| region density (R1) | 65% at most | 59.1% worst stripe | `runs/placement.rst`, commit 8ebcf42 |
| placed setup WNS, clk_pix | -0.42 ns or better | +0.434 ns | `runs/placement.rst`, commit 8ebcf42 |
| placed setup WNS, clk_link | -0.40 ns or better | +0.164 ns | `runs/placement.rst`, commit 8ebcf42 |
| placed netlist equal to the RTL | proved | proved | `make equivalence`, commit 8ebcf42 |
| setup and hold in every mode, routed | closed | not run | open |
| static IR drop at the virus power | 1.6% per rail | not run | open |
| drop at clock buffers and gates | 1.2% per rail | not run | open |
| memory BIST on the final netlist | all 16 pass | not run (passes on the RTL) | open |
| DRC and LVS | clean | not run | open |

Closed: the specification, the reference model, the full RTL, the
testbench, the mutants, `GROUP_SIZE` (2, the size nearest 30,000 cells), the
constraints, and the flow through detailed placement with equivalence, early
sign-off and the floorplan check. Open: clock trees, routing, GDS, the whole
sign-off run, the scan shift simulation, the four-state reset check, the
clock-cell drop script, and RTL freeze with the final outline. Misses are
listed in `tb/pending` and `signoff/pending`.

## Running

The test command is `make ci`. It runs the model's tests, the unit benches,
the sign-off command's lock, design, bench, coverage and mutant checks, and the flow
from synthesis through detailed placement with equivalence, early sign-off
and the floorplan check. `make ci-flow` runs the flow part alone.

The project needs the sign-off command `signoff`, the four tools listed in
`tools/README.rst`, Verilator, OpenROAD (for the pictures), Python 3 with
pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. Keep `build/` as a link to a
folder outside the checkout, so that every run starts from an empty tree.
