# rawc clock trees

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
read_stage $placed_dir/6_detail_place.odb func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Rename nets that share a name with an instance
# The scan enable tree names each buffer and its output net alike, which the
# final Verilog netlist cannot hold, since a module keeps one name space for
# both.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "clock tree: $renamed nets renamed apart from their drivers"

# Buffer the ports
# Every signal port gets a buffer of its own between the pin and the logic,
# except the clocks, which the tree drives. The constraints find a scan
# port's flop through its buffer.
set buffered 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output}} continue
    if {[string match clk_* $name]} continue
    set net [$block findNet $name]
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net $name -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $port] -buffer_name port_buffer -net_name port_net
    }
    incr buffered
}
detailed_placement
puts "clock tree: $buffered ports buffered"

# Ask for the early macro clock
# The tree builder takes a negative latency on a macro clock pin as skew to
# build, so the macros are clocked ahead of the registers by the lead that the
# floorplan derives from the macros' input hold. The latency is removed once
# the tree stands.
set row_lead 1.15
set rate_lead 1.17
set_clock_latency -$row_lead [get_pins *u_row_buffer.*u_macro/*CLK]
set_clock_latency -$rate_lead [get_pins *u_rate_buffer.*u_macro/*CLK]

# Build both trees through the slice clock gates
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay at
# eight sinks. The skew bound keeps the tree builder from spending skew on
# timing beyond the macro lead. Tree wires are cut at 300 um, because the early
# branches to the macros otherwise leave the root unbuffered and detour round
# the macros once routed, which took 0.9 ns of the lead at the rate buffers.
set tree_skew 0.15
set tree_wire 300
clock_tree_synthesis -sink_clustering_size 8 -max_skew $tree_skew -apply_ndr none \
    -distance_between_buffers $tree_wire {*}[clock_tree_tool_options]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock tree: [llength $gates] slice clock gates kept"
if {[llength $gates] != 4} {
    error "clock tree: expected 4 slice clock gates, found [llength $gates]"
}

# Time the ports against the built tree
follow_tree
estimate_parasitics -placement
slack_table cts
macro_hold cts

# Repair setup, then hold, with more hold margin at the macros and inputs
set hold_margin 0.05
hold_guard 1
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
puts "clock tree: hold repair added $hold_buffers cells"
detailed_placement
check_placement
estimate_parasitics -placement
hold_guard 0
slack_table cts_repaired
macro_hold cts_repaired

# Check the port registers against the clock window
# Sign-off holds every register on a port path to 3% of the period or 500 ps
# of its clock's mean arrival, since the block has macros.
set window [open $report_dir/port_window_cts.txt w]
foreach {clock ports period} {clk_pix {pix_*} 8.333 clk_link {link_*} 8.0} {
    set limit [expr {max(0.03 * $period, 0.5)}]
    set flops {}
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
        catch {lappend flops [get_full_name [get_cells -of_objects $pin]]}
    }
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only] {
        catch {lappend flops [get_full_name [get_cells -of_objects $pin]]}
    }
    dict for {scene latencies} [::clock_arrival::sinks $clock] {
        set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
        set worst 0.0
        dict for {pin latency} $latencies {
            if {[get_full_name [get_cells -of_objects $pin]] in $flops} {
                set worst [expr {max($worst, abs($latency - $mean))}]
            }
        }
        set line [format "%-9s %-11s mean %.3f ns, port registers within %.3f ns (limit %.3f)" $clock $scene $mean $worst $limit]
        puts $window $line
        puts "port window: $line"
    }
}
close $window

set cells_after [llength [$block getInsts]]
puts "clock tree: [expr {$cells_after - $cells_before}] cells added, $cells_after in all"
save_stage 7_cts
