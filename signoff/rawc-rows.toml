# Release 1.1: the rows of the last frame in H4, as an ECO on the frozen
# layout of release 1.0
include = ["signoff/rawc.limits.toml", "signoff/rawc.common.toml", "signoff/rawc-rows.faults.toml", "signoff/rawc-rows.frozen.toml",
           "signoff/rawc-rows.rebuilt.toml"]
name = "rawc-rows"
design = "build/eco_rows/design.json"
patience = 4

# The patched copy's synthesis, which the ECO's cones come from
[files]
synth = "build/eco_rows/synth/rawc.v"
def = "build/eco_rows/pnr/final.def"
gds = "build/eco_rows/pnr/final.gds"

[[extra_bench]]
top = "rawc_tb"
files = ["build/eco_rows/src/tb/rawc_tb.sv", "build/eco_rows/src/tb/rawc_memory_fault.sv"]
plusargs = ["+test=memfault"]

# The frozen layout of release 1.0 stands in signoff/rawc-rows.frozen.toml,
# with the swept cells and the new registers as its exceptions (Floorplan,
# Functional ECO).

# Targets of the ECO, from the patch's synthesized size (Floorplan,
# Functional ECO): 698 cone cells, 38 registers and their 38 ties, 351
# boundary nets, 80 changed registers, and 988 cells in the old cones of the
# changed registers
[[goal]]
figure = "cells_added"
max = 1548

[[goal]]
figure = "cells_removed"
max = 988

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3474
