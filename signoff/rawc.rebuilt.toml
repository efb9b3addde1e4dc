# Hand-off views of release 1.0, against those that make handoff-1.0 builds
# from the frozen final database. Release 1.1 keeps the same abstract.

[[rebuilt]]
committed = "views/rawc.lef"
built = "build/handoff/rawc.lef"

[[rebuilt]]
committed = "views/release-1.0/rawc_slow.lib"
built = "build/handoff/rawc_slow.lib"

[[rebuilt]]
committed = "views/release-1.0/rawc_fast.lib"
built = "build/handoff/rawc_fast.lib"
