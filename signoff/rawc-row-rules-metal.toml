# Release 1.3.2: release 1.3.1's function, H4 bit 11 for a frame whose rows
# broke the row rules, laid into release 1.3's final layout in metal alone,
# on the spare cells, by the metal-only ECO stage (runs/eco_row_rules_metal.rst)
include = ["signoff/rawc.limits.toml", "signoff/rawc.common.toml", "signoff/rawc-row-rules-metal.faults.toml",
           "signoff/rawc-row-rules-metal.rebuilt.toml"]
name = "rawc-row-rules-metal"
design = "build/eco_row_rules/design.json"
patience = 4

# The patched copy's synthesis, which the ECO's cones come from
[files]
synth = "build/eco_row_rules/synth/rawc.v"
def = "build/eco_row_rules/metal/final.def"
gds = "build/eco_row_rules/metal/final.gds"

[[extra_bench]]
top = "rawc_tb"
files = ["build/eco_row_rules/src/tb/rawc_tb.sv", "build/eco_row_rules/src/tb/rawc_memory_fault.sv"]
plusargs = ["+test=memfault"]

# Release 1.3's final layout, which make finish rebuilds byte for byte: the
# change takes free spares and rewires them, so every cell of the start keeps
# its master, place and orientation, the new registers are spare flops that
# the clock tree already reaches, and no exception is needed
[frozen]
start = "build/pnr_back/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# Power target of release 1.2 at the virus, kept by every later release
[[goal]]
figure = "power_mw"
max = 108.0

# Targets of the change from the stage's plan, before its layout run (runs/
# eco_row_rules_metal.rst): no cell added, removed, moved or resized, and at
# most twice the 124 nets that the plan touches rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 248
