# Faults of the project's own checks on release 1.3.2

# H4 bit 11 never set in the patched RTL, which the rowrules run must catch
# The change is made in the built copy, since the patched sources live in the
# build folder
[[fault]]
name = "row_rules_never_set"
build = "python3 tests/faults/row_rules_never_set"
fails = "bench:run/test=rowrules"

# The scan inputs of the first flops of chains 0 and 1 exchanged in the ECO's
# netlist, which the fault's copy of the build holds
[[fault]]
name = "swapped_scan_link"
build = "tclsh tests/faults/swap_scan_link.tcl build/eco_row_rules/metal/final.v build/pnr/reports/scan_chains.txt"
command = "make scan-shift SCAN_NETLIST=build/eco_row_rules/metal/final.v"
says = "carries the input of chain 1"
needs = ["build/eco_row_rules/metal/final.v"]

# A voltage cut short in the IR results of the clock-cell drop, read from
# stand-in results as for release 1.3
[[fault]]
name = "unparsed_ir_line"
build = "python3 tests/faults/ir_stand_in --unparsed-line"
command = "python3 tests/faults/ir_stand_in && make clock-cell-drop FINAL_DIR=build/faults/clock_cell_drop"
says = "cannot parse voltage"

# A pin of release 1.3.2's abstract moved by one track against release 1.0's
[[fault]]
name = "moved_abstract_pin"
build = "python3 tests/faults/move_lef_pin build/eco_row_rules/metal/handoff/rawc.lef"
command = "python3 scripts/check_views --handoff build/eco_row_rules/metal/handoff --frozen-lef views/release-1.0/rawc.lef --frozen-only"
says = "FAIL  every pin keeps its direction, use and shapes"
needs = ["build/eco_row_rules/metal/handoff/rawc.lef"]

# One output arc of release 1.3.2's slow shift model made 2% slower
[[fault]]
name = "scaled_shift_model_arc"
build = "python3 tests/faults/scale_model_arc build/eco_row_rules/metal/handoff/rawc_shift_slow.lib 'scan_out[7]' 1.02"
command = "make compare-model COMPARISON=shift_slow HANDOFF_DIR=build/eco_row_rules/metal/handoff HANDOFF_FINAL=build/eco_row_rules/metal/final"
says = "figures differ by more than 1%"
needs = ["build/eco_row_rules/metal/handoff/rawc_shift_slow.lib", "build/eco_row_rules/metal/handoff/rawc_shift.sdc",
         "build/eco_row_rules/metal/handoff/ports_shift_slow_block.txt",
         "build/eco_row_rules/metal/handoff/latency_shift_slow_block.txt"]
