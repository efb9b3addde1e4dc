# The 144 MHz grade: clk_pix at 6.944 ns and clk_link at 6.667 ns, signed off
# on the same layout as the 120 MHz grade (Architecture, Speed grades)
include = ["signoff/rawc-144.limits.toml", "signoff/rawc.common.toml", "signoff/rawc.faults.toml", "signoff/rawc-144.rebuilt.toml"]
design = "design-144.json"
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
plusargs = ["+test=memfault +link_period_ns=6.667"]

# The 144 MHz grade's modes (Architecture, Speed grades): the constraints
# take the functional periods from these variables
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIX_PERIOD_NS = "6.944", LINK_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PIX_PERIOD_NS = "6.944", LINK_PERIOD_NS = "6.667" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { PIX_PERIOD_NS = "6.944", LINK_PERIOD_NS = "6.667" }

# Rate-buffer accesses that the virus asks for and the design cannot make at
# 8 bpp, half of each port's cycles, added as macro power (Floorplan, Power
# virus): the 120 MHz grade's 4.79 mW scaled by 144 / 120. The figure rests on
# the typical corner alone.
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 5.75

# Power target of the 144 MHz grade at the virus, release 1.2's 108.0 mW
# scaled by 144 / 120, the same energy a pixel (Floorplan, Power targets)
[[goal]]
figure = "power_mw"
max = 129.6

# A stuck cell in a row buffer during the bist run, which expects every
# memory to pass
[[fault]]
name = "bist_stuck_cell"
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench:run/test=bist,link_period_ns=6.667"

# H4 bit 11 never set, which the rowrules run must catch
[[fault]]
name = "row_rules_never_set"
patch = "tests/faults/row_rules_never_set.patch"
fails = "bench:run/test=rowrules,link_period_ns=6.667"
