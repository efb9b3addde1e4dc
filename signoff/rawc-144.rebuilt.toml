# Hand-off views of the 144 MHz grade, against those that make handoff
# GRADE=144 builds from the final database. The abstract is the 120 MHz
# grade's, since both grades share the layout.

[[rebuilt]]
committed = "views/rawc.lef"
built = "build/handoff-144/rawc.lef"

[[rebuilt]]
committed = "views/grade-144/rawc_slow.lib"
built = "build/handoff-144/rawc_slow.lib"

[[rebuilt]]
committed = "views/grade-144/rawc_fast.lib"
built = "build/handoff-144/rawc_fast.lib"

[[rebuilt]]
committed = "views/grade-144/rawc_shift_slow.lib"
built = "build/handoff-144/rawc_shift_slow.lib"

[[rebuilt]]
committed = "views/grade-144/rawc_shift_fast.lib"
built = "build/handoff-144/rawc_shift_fast.lib"
