# Hand-off views of release 1.3.2, against those that make eco-handoff builds
# from the ECO's database

[[rebuilt]]
committed = "views/release-1.3.2/rawc.lef"
built = "build/eco_row_rules/metal/handoff/rawc.lef"

[[rebuilt]]
committed = "views/release-1.3.2/rawc_slow.lib"
built = "build/eco_row_rules/metal/handoff/rawc_slow.lib"

[[rebuilt]]
committed = "views/release-1.3.2/rawc_fast.lib"
built = "build/eco_row_rules/metal/handoff/rawc_fast.lib"

[[rebuilt]]
committed = "views/release-1.3.2/rawc_shift_slow.lib"
built = "build/eco_row_rules/metal/handoff/rawc_shift_slow.lib"

[[rebuilt]]
committed = "views/release-1.3.2/rawc_shift_fast.lib"
built = "build/eco_row_rules/metal/handoff/rawc_shift_fast.lib"
