# Release 1.3.1: H4 bit 11 flags a frame whose rows broke the row rules, laid
# into release 1.3's final layout by the functional ECO stage, since no
# mapping onto the spare cells met the transition limit (runs/eco_row_rules.rst)
include = ["signoff/rawc.limits.toml", "signoff/rawc.common.toml", "signoff/rawc-row-rules.faults.toml",
           "signoff/rawc-row-rules.frozen.toml", "signoff/rawc-row-rules.rebuilt.toml"]
name = "rawc-row-rules"
design = "build/eco_row_rules/design.json"
patience = 4

# The patched copy's synthesis, which the ECO's cones come from
[files]
synth = "build/eco_row_rules/synth/rawc.v"
def = "build/eco_row_rules/pnr/final.def"
gds = "build/eco_row_rules/pnr/final.gds"

[[extra_bench]]
top = "rawc_tb"
files = ["build/eco_row_rules/src/tb/rawc_tb.sv", "build/eco_row_rules/src/tb/rawc_memory_fault.sv"]
plusargs = ["+test=memfault"]

# Power target of release 1.2 at the virus, kept by every later release
[[goal]]
figure = "power_mw"
max = 108.0

# Targets of the ECO from the cone search, before its layout run (runs/
# eco_row_rules.rst): 33 cone cells, 2 registers and 2 ties, twice over for
# repairs; no cell is swept, since every old next state stays in use
[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Twice the 94 nets that the change touches: the 37 new cells' outputs, 40
# boundary nets, the 15 changed registers' old data inputs and 2 clock leaves
[[goal]]
figure = "nets_rerouted"
max = 188
