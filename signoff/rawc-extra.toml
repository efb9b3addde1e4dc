# The kit's extra DRC rules on the final layout, run on their own: the
# whole-block configuration (rawc) keeps them off, since they run on one core
# for over an hour on this die and a release of over 10,000 cells leaves them
# out as well. Run with --only drc and an --out of its own; runs/drc_extra.rst
# records the last run.
include = "signoff/rawc.limits.toml"
name = "rawc-extra"
design = "design.json"
patience = 4

[files]
synth = "build/synth/rawc.v"
def = "build/pnr_back/final.def"
gds = "build/pnr_back/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
