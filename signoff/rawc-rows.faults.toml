# Faults of the project's own checks on release 1.1

# The scan inputs of the first flops of chains 0 and 1 exchanged in the ECO's
# netlist, which the fault's copy of the build holds
[[fault]]
name = "swapped_scan_link"
build = "tclsh tests/faults/swap_scan_link.tcl build/eco_rows/pnr/final.v build/pnr/reports/scan_chains.txt"
command = "make scan-shift SCAN_NETLIST=build/eco_rows/pnr/final.v"
says = "carries the input of chain 1"
needs = ["build/eco_rows/pnr/final.v"]

# A voltage cut short in the IR results of the clock-cell drop, read from
# stand-in results as for release 1.0
[[fault]]
name = "unparsed_ir_line"
build = "python3 tests/faults/ir_stand_in --unparsed-line"
command = "python3 tests/faults/ir_stand_in && make clock-cell-drop FINAL_DIR=build/faults/clock_cell_drop"
says = "cannot parse voltage"

# A pin of release 1.1's abstract moved by one track against release 1.0's
[[fault]]
name = "moved_abstract_pin"
build = "python3 tests/faults/move_lef_pin build/eco_rows/handoff/rawc.lef"
command = "python3 scripts/check_views --handoff build/eco_rows/handoff --frozen-lef build/handoff/rawc.lef --frozen-only"
says = "FAIL  every pin keeps its direction, use and shapes"
needs = ["build/eco_rows/handoff/rawc.lef", "build/handoff/rawc.lef"]
