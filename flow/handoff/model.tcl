# rawc timing model at one corner

source flow/settings.tcl
source flow/handoff/port_timing.tcl
set_thread_count 4
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner $::env(MODEL_CORNER)

# Read the corner's libraries alone
# With a second corner in the session, the model takes clock-to-output
# figures from the slower one. The model's nominal conditions are those of the
# last library read, so the cells come last: the kit's fast SRAM views are at
# -55 C, the cells' at -40 C.
if {$corner eq "slow"} {
    set corner_name slow_1p08V_125C
    set libs [list {*}$macro_libs $cell_lib]
} else {
    set corner_name fast_1p32V_m40C
    set libs {}
    foreach macro [list $row_buffer $rate_buffer] {
        lappend libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
    lappend libs $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/pnr_back/final.odb"}]
read_spef -name block $handoff_dir/rawc_$corner.spef

# Read the functional constraints on the built tree
# The copy has no set_driving_cell, whose slew would enter every arc.
set ::clock_tree_built 1
read_sdc -mode func $handoff_dir/model_func.sdc
define_scene func -mode func -liberty $libs -spef block
set_propagated_clock [all_clocks]

# Write the model and the block's leakage
write_timing_model -scene func -library_name rawc_$corner_name -cell_name rawc $handoff_dir/rawc_$corner.raw.lib
puts "model: $corner written"
with_output_to_variable power { report_power -scene func -digits 6 }
puts $power
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "report_power gave no total leakage"
}
set file [open $handoff_dir/rawc_$corner.leakage w]
puts $file "leakage_w $leakage"
close $file
puts "model: $corner leakage $leakage W"

# Time the ports of the block against the hand-off constraints
read_port_constraints $handoff_dir/rawc_func.sdc $handoff_dir/ports_${corner}_block.sdc -mode ports
define_scene ports -mode ports -liberty $libs -spef block
set_mode ports
set_propagated_clock [all_clocks]
port_table $handoff_dir/ports_${corner}_block.txt ports

# Take the derates off for the insertion delay, which the model gives without
unset_timing_derate
latency_table $handoff_dir/latency_${corner}_block.txt -scenes ports
puts "model: $corner port table written"
