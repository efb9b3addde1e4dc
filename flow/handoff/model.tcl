# rawc timing model at one corner

source flow/settings.tcl
source flow/handoff/port_timing.tcl
set_thread_count 4
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner $::env(MODEL_CORNER)
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "no timing model is written for mode $mode"
}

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

# Read the mode's constraints on the built tree
# The copy has no set_driving_cell, whose slew would enter every arc.
set ::clock_tree_built 1
read_sdc -mode $mode $handoff_dir/model_$mode.sdc
define_scene $mode -mode $mode -liberty $libs -spef block
set_propagated_clock [all_clocks]

# Write the model and the block's leakage
# The functional model keeps the names of earlier releases, and the other
# modes' models carry the mode in theirs.
set model [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set library [expr {$mode eq "func" ? "rawc_$corner_name" : "rawc_${mode}_$corner_name"}]
write_timing_model -scene $mode -library_name $library -cell_name rawc $handoff_dir/rawc_$model.raw.lib
puts "model: $model written"
with_output_to_variable power { report_power -scene $mode -digits 6 }
puts $power
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "report_power gave no total leakage"
}
set file [open $handoff_dir/rawc_$model.leakage w]
puts $file "leakage_w $leakage"
close $file
puts "model: $model leakage $leakage W"

# Time the ports of the block against the hand-off constraints
# The functional session also times the ports in BIST mode, which runs at the
# functional clocks, so that the functional model can be held to that mode
# too.
set port_modes [expr {$mode eq "func" ? {func bist} : $mode}]
foreach port_mode $port_modes {
    set table [expr {$port_mode eq "func" ? $corner : "${port_mode}_$corner"}]
    set bounds [expr {$port_mode eq "shift" ? 0 : 1}]
    read_port_constraints $handoff_dir/rawc_$port_mode.sdc $handoff_dir/ports_${table}_block.sdc $bounds \
        -mode ports_$port_mode
    define_scene ports_$port_mode -mode ports_$port_mode -liberty $libs -spef block
    set_mode ports_$port_mode
    set_propagated_clock [all_clocks]

    # Select the memories' BIST ports, as the block's BIST constraints do
    # The hand-off constraints leave out this case on the macros' pins, which
    # the chip cannot see.
    if {$port_mode eq "bist"} {
        set_case_analysis 1 [get_pins */A_BIST_EN]
        set_case_analysis 1 [get_pins */B_BIST_EN]
    }
    port_table $handoff_dir/ports_${table}_block.txt ports_$port_mode

    # Take the derates off for the insertion delay, which the model gives without
    unset_timing_derate
    latency_table $handoff_dir/latency_${table}_block.txt -scenes ports_$port_mode
    puts "model: $table port table written"
}
