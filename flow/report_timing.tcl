# rawc placed timing

source flow/settings.tcl
source flow/procs.tcl
set mode $::env(MODE)
read_design 6_detail_place $mode
estimate_parasitics -placement

# Stop on an unconstrained endpoint
set unconstrained [with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }]
if {[string length [string trim $text]]} {
    puts $text
    error "timing: unconstrained endpoints in mode $mode"
}

# Write slack per clock, and for the bounded crossings and resets
set report $report_dir/timing_$mode.txt
set summary [open $report_dir/slack_$mode.txt w]
puts $summary [format "%-6s %-10s %9s %9s %9s %9s" mode group setup_wns setup_tns hold_wns hold_tns]
foreach group {clk_pix clk_link {path delay}} {
    set figures {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
            lappend figures - -
            continue
        }
        set worst 1e9
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        lappend figures [format %.3f $worst] [format %.3f $total]
    }
    set label [expr {$group eq "path delay" ? "crossings" : $group}]
    puts $summary [format "%-6s %-10s %9s %9s %9s %9s" $mode $label {*}$figures]
    puts "timing $mode $label: setup wns [lindex $figures 0] tns [lindex $figures 1], hold wns [lindex $figures 2] tns [lindex $figures 3]"
}
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report

# Write the worst paths between flops, which the macros' read paths hide above
set flop_clocks [get_pins -of_objects [all_registers -cells] -filter "name == CLK"]
report_checks -path_delay max -from $flop_clocks -group_path_count 20 -format end >> $report
report_checks -path_delay max -from $flop_clocks -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
