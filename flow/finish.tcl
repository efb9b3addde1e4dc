# rawc finish

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
set routed [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "10_eco"}]
read_stage $result_dir/$routed.odb
follow_tree

# Fill the gaps that an ECO left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Count cells, area and fill
set block [ord::get_db_block]
set cells 0
set fill 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match sg13g2_fill_* [$master getName]]} {
        incr fill
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([dbu]) / [dbu]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([dbu]) / [dbu]}]
puts [format "finish: %d cells, %.0f um2, %d fill cells, core %.2f x %.2f um" $cells $area $fill \
    [expr {[$core dx] / double([dbu])}] [expr {[$core dy] / double([dbu])}]]

# Write the final database, DEF and netlist
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v
puts "finish: final views written from $routed"

# Time the final layout from extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
slack_table final
macro_hold final
clock_report final
