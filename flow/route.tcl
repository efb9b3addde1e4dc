# rawc routing

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
read_stage $result_dir/7_cts.odb
follow_tree
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Centre the supply taps on their collectors
# pdngen centres each TopMetal1 collector on its offset, while the power grid
# stage draws the taps from that offset eastward, so every tap hangs half off
# its collector and onto the other rail's. Each tap moves onto the nearest
# collector of its own net, at the same height.
set dbu [dbu]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set collectors {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape getTechLayer] eq $topmetal1 && [$shape getDX] == round($collector_width * $dbu)} {
                lappend collectors [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [lindex [$pin getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set half [expr {([$box xMax] - [$box xMin]) / 2}]
            set centre [lindex $collectors 0]
            foreach candidate $collectors {
                if {abs($candidate - $x) < abs($centre - $x)} {
                    set centre $candidate
                }
            }
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $term]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $topmetal1 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
            puts [format "tap %s TopMetal1 %.2f %.2f" $net_name [expr {double($centre) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
    }
}

# Repair hold in every mode
# The clock tree stage repairs the functional mode only. Shift mode adds the
# scan paths from Q to SCD, which are short and miss hold first at the fast
# corner.
estimate_parasitics -placement
slack_table cts_modes
hold_guard 1
repair_timing -hold -hold_margin $hold_target
detailed_placement
check_placement

# Route globally on Metal2 to Metal5
# The cells' pins crowd Metal2, so it keeps the smallest share of its
# capacity. The router stops on any overflow, since none is accepted.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Judge the global route by its timing
estimate_parasitics -global_routing
slack_table groute
macro_hold groute
# The incremental route after hold repair can reroute a net round the
# congestion and break the transition limit on it, so a second round follows.
for {set round 1} {$round <= 3 && ($worst_setup < 0 || $worst_hold < 0)} {incr round} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $hold_target
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    slack_table groute_repaired_$round
}
hold_guard 0
if {$worst_setup < -0.1 || $worst_hold < -0.05} {
    error "routing: global route misses timing (setup $worst_setup ns, hold $worst_hold ns), detailed routing not started"
}

# Repair antennas on the global routes
# The scan input nets are dont_touch, so that repair leaves them free of
# buffers, but the long ones from the west edge need diodes. They are freed
# until the detailed route has cured its antennas.
set scan_nets [lmap port [get_ports scan_in*] { $block findNet [get_full_name $port] }]
foreach net $scan_nets {
    $net setDoNotTouch 0
}
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
puts "routing: [llength $diodes] antenna diodes"
global_connect

save_stage 8_global_route

# Fill the rows before detailed routing
# Decap cells are left out, because they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [llength [lsearch -all [split [read [set file [open $report_dir/route_drc.rpt]]] \n] "violation type:*"]]
close $file
puts "routing: $violations violations after detailed routing"
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "routing: $antennas antenna violations"

foreach net $scan_nets {
    $net setDoNotTouch 1
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 9_route

# Time the routed design from extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
slack_table route
macro_hold route
