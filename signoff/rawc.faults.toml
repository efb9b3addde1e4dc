# Faults of the project's own checks

# The bench's own faults name its runs, whose names carry each grade's
# plusargs, so they stand in each grade's configuration.

# The scan inputs of the first flops of chains 0 and 1 exchanged in the final
# netlist, which the fault's copy of the build holds
[[fault]]
name = "swapped_scan_link"
build = "tclsh tests/faults/swap_scan_link.tcl build/pnr_back/final.v build/pnr/reports/scan_chains.txt"
command = "make scan-shift SCAN_NETLIST=build/pnr_back/final.v"
says = "carries the input of chain 1"
needs = ["build/pnr_back/final.v"]

# A voltage cut short in the IR results of the clock-cell drop. A whole
# sign-off run empties its own IR folder first, so the check reads stand-in
# results with no drop, which its command writes where the build has not.
[[fault]]
name = "unparsed_ir_line"
build = "python3 tests/faults/ir_stand_in --unparsed-line"
command = "python3 tests/faults/ir_stand_in && make clock-cell-drop FINAL_DIR=build/faults/clock_cell_drop"
says = "cannot parse voltage"

# A pin of the abstract moved by one track against release 1.0's, whose size,
# pins and obstructions the block keeps for the chip
[[fault]]
name = "moved_abstract_pin"
build = "python3 tests/faults/move_lef_pin build/handoff/rawc.lef"
command = "python3 scripts/check_views --handoff build/handoff --frozen-lef views/release-1.0/rawc.lef --frozen-only"
says = "FAIL  every pin keeps its direction, use and shapes"
needs = ["build/handoff/rawc.lef"]

# One output arc of the slow shift model made 2% slower, which the comparison
# with the block's own port timing must catch. The comparison runs on the
# views as they stand, so nothing is remade.
[[fault]]
name = "scaled_shift_model_arc"
build = "python3 tests/faults/scale_model_arc build/handoff/rawc_shift_slow.lib 'scan_out[7]' 1.02"
command = "make compare-model COMPARISON=shift_slow"
says = "figures differ by more than 1%"
needs = ["build/handoff/rawc_shift_slow.lib", "build/handoff/rawc_shift.sdc", "build/handoff/ports_shift_slow_block.txt",
         "build/handoff/latency_shift_slow_block.txt"]

# The idle case of the power script without its activity file, and with the
# nets of slice 0 missing from it. The helper measures the case once into
# build/faults/power and leaves a damaged file in place.
[[fault]]
name = "missing_power_activity"
build = "python3 tests/faults/power_activity --remove"
command = "python3 tests/faults/power_activity && make power-measure POWER_CASES=idle POWER_OUT=build/faults/power POWER_SPEF=build/handoff/rawc_slow.spef"
says = "no activity file build/faults/power/idle/activity.saif"
needs = ["build/pnr_back/final.odb", "build/pnr_back/final.v", "build/handoff/rawc_slow.spef"]

[[fault]]
name = "unannotated_power_pins"
build = "python3 tests/faults/power_activity --drop 'g_slice[0].'"
command = "python3 tests/faults/power_activity && make power-measure POWER_CASES=idle POWER_OUT=build/faults/power POWER_SPEF=build/handoff/rawc_slow.spef"
says = "pins have no activity"
needs = ["build/pnr_back/final.odb", "build/pnr_back/final.v", "build/handoff/rawc_slow.spef"]

# One spare group taken out of the placed DEF, which the floorplan check must
# miss by name, by reach and on the chains
[[fault]]
name = "missing_spare_group"
build = "python3 tests/faults/drop_spare_group build/pnr/6_detail_place.def link_1"
command = "python3 scripts/check_floorplan build/pnr/6_detail_place.def flow/settings.tcl"
says = "FAIL  spare group link_1: 0 spares"
needs = ["build/pnr/6_detail_place.def"]

# Every status group moved out of the status set's way in the placed DEF:
# the west and east groups 600 um apart and the further ones 900 um north,
# which leaves the cone's cells short of XOR-type spares within their reach.
# In release 1.6's layout the status set has five groups, and the further
# ones alone still cover the cone when only the west and east groups move.
[[fault]]
name = "spare_group_out_of_reach"
build = "python3 tests/faults/move_spare_group build/pnr/6_detail_place.def status_west -600 0 status_east 600 0 status_0 0 900 status_1 0 900 status_2 0 900"
command = "python3 scripts/check_floorplan build/pnr/6_detail_place.def flow/settings.tcl"
says = "FAIL  status set: at least 12 spare xor2 or xnor2 within reach of each"
needs = ["build/pnr/6_detail_place.def"]

# Chain 1's first flop swapped in the placed DEF with the synchronizer first
# stage nearest to it on the chain, one of slice 1's rate buffer, so that the
# chain begins on that stage, as the stitch's earlier loop could leave it
[[fault]]
name = "first_stage_at_chain_start"
build = "python3 tests/faults/first_stage_at_chain_start build/pnr/6_detail_place.def flow/settings.tcl 1"
command = "python3 scripts/check_floorplan build/pnr/6_detail_place.def flow/settings.tcl"
says = "FAIL  chain 1: begins on"
needs = ["build/pnr/6_detail_place.def"]

# One XNOR of the header CRC, named by synthesis, moved to the south-west
# corner of the die, where no XOR-type spare lies within its reach. The check
# must find it in the status set through the CRC registers' fan-in cone.
[[fault]]
name = "status_cell_out_of_reach"
build = "python3 tests/faults/move_status_cell build/pnr/6_detail_place.def 20 20"
command = "python3 scripts/check_floorplan build/pnr/6_detail_place.def flow/settings.tcl"
says = "FAIL  status set: at least 12 spare xor2 or xnor2 within reach of each"
needs = ["build/pnr/6_detail_place.def"]
