# Extraction of the routed design before its repairs, which the repair stage
# balances the clock leaves by

include = ["signoff/rawc.limits.toml", "signoff/rawc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/rawc.v"
def = "build/pnr_back/9_route.def"
