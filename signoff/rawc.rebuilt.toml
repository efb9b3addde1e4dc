# Hand-off views, against those that make handoff builds from the final
# database

[[rebuilt]]
committed = "views/rawc.lef"
built = "build/handoff/rawc.lef"

[[rebuilt]]
committed = "views/rawc_slow.lib"
built = "build/handoff/rawc_slow.lib"

[[rebuilt]]
committed = "views/rawc_fast.lib"
built = "build/handoff/rawc_fast.lib"

[[rebuilt]]
committed = "views/rawc_shift_slow.lib"
built = "build/handoff/rawc_shift_slow.lib"

[[rebuilt]]
committed = "views/rawc_shift_fast.lib"
built = "build/handoff/rawc_shift_fast.lib"
