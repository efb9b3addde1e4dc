# The 120 MHz grade: clk_pix at 8.333 ns and clk_link at 8.0 ns
include = ["signoff/rawc.limits.toml", "signoff/rawc.common.toml", "signoff/rawc.faults.toml", "signoff/rawc.rebuilt.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/rawc.v"
def = "build/pnr_back/final.def"
gds = "build/pnr_back/final.gds"

# The faulty-memory run plants faults in the kit's SRAM models through bind
# statements, which the main bench may not hold, so it runs as a bench of its
# own on the same bench module
[[extra_bench]]
top = "rawc_tb"
files = ["tb/rawc_tb.sv", "tb/rawc_memory_fault.sv"]
plusargs = ["+test=memfault"]

# The 120 MHz grade's modes (Architecture, Speed grades): the constraints
# take the functional periods from these variables
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIX_PERIOD_NS = "8.333", LINK_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PIX_PERIOD_NS = "8.333", LINK_PERIOD_NS = "8.0" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { PIX_PERIOD_NS = "8.333", LINK_PERIOD_NS = "8.0" }

# Rate-buffer accesses that the virus asks for and the design cannot make at
# 8 bpp, half of each port's cycles, added as macro power (Floorplan, Power
# virus). The figure rests on the typical corner alone.
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 4.79

# Power target of release 1.2 at the virus (Floorplan, Power targets)
[[goal]]
figure = "power_mw"
max = 108.0

# A stuck cell in a row buffer during the bist run, which expects every
# memory to pass
[[fault]]
name = "bist_stuck_cell"
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench:run/test=bist"

# H4 bit 11 never set, which the rowrules run must catch
[[fault]]
name = "row_rules_never_set"
patch = "tests/faults/row_rules_never_set.patch"
fails = "bench:run/test=rowrules"
