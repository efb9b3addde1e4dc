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

# Power target of release 1.2 at the virus (Floorplan, Power targets)
[[goal]]
figure = "power_mw"
max = 108.0
