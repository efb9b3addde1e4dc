# The kit's extra DRC rules on release 1.3.2's layout, run on their own as
# for release 1.3 (signoff/rawc-extra.toml), with an --out of their own
include = "signoff/rawc.limits.toml"
name = "rawc-row-rules-metal-extra"
design = "build/eco_row_rules/design.json"
patience = 4

[files]
synth = "build/eco_row_rules/synth/rawc.v"
def = "build/eco_row_rules/metal/final.def"
gds = "build/eco_row_rules/metal/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
