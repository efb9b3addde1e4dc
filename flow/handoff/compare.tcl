# rawc timing model in place of the block

source flow/settings.tcl
source flow/handoff/port_timing.tcl
set_thread_count 4
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner $::env(MODEL_CORNER)
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]

# Take the mode's own model, or the functional one for BIST
# BIST runs at the functional clocks and has no model of its own, so its port
# timing is held to the functional model.
set model [expr {$mode eq "shift" ? "shift_$corner" : $corner}]
set table [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# Read the model with the cells that the constraints name as drivers
if {$corner eq "slow"} {
    read_liberty $cell_lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
}
read_liberty $handoff_dir/rawc_$model.lib

# Wrap one instance of the model, port for port
set widths {}
set directions {}
foreach pin [get_lib_pins */rawc/*] {
    set name [get_full_name $pin]
    set name [string range $name [string last / $name]+1 end]
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "cannot read model pin $name"
    }
    set bit [expr {$bit eq "" ? -1 : $bit}]
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
        dict set widths $base $bit
    }
    dict set directions $base [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {base top} $widths {
    set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
}
set file [open $handoff_dir/rawc_${model}_wrapper.v w]
puts $file "module rawc_wrapper ([join [dict keys $widths] {, }]);"
puts $file [join $declarations \n]
puts $file "  rawc block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $handoff_dir/rawc_${model}_wrapper.v
link_design rawc_wrapper
puts "compare: [llength [get_ports *]] ports around the $model model, $mode mode"

# Time the ports against the hand-off constraints
# The derates act on the model's delay arcs, as on the block's cells, and
# leave its checks alone, which hold the block's own derates.
set bounds [expr {$mode eq "shift" ? 0 : 1}]
read_port_constraints $handoff_dir/rawc_$mode.sdc $handoff_dir/ports_${table}_model.sdc $bounds
set_propagated_clock [all_clocks]
port_table $handoff_dir/ports_${table}_model.txt [sta::cmd_scene]
latency_table $handoff_dir/latency_${table}_model.txt -include_internal_latency
puts "compare: $table port table written"
