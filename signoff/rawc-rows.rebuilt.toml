# Hand-off views of release 1.1, against those that make handoff builds from
# the ECO database

[[rebuilt]]
committed = "views/rawc.lef"
built = "build/eco_rows/handoff/rawc.lef"

[[rebuilt]]
committed = "views/rawc_slow.lib"
built = "build/eco_rows/handoff/rawc_slow.lib"

[[rebuilt]]
committed = "views/rawc_fast.lib"
built = "build/eco_rows/handoff/rawc_fast.lib"
