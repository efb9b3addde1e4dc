# rawc back-end design and scenes

source tools/layout_hooks.tcl

set result_dir build/pnr_back
set report_dir build/pnr_back/reports
set placed_dir build/pnr
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Read the libraries at the slow and fast corners
# The kit's fast SRAM views are at -55 C, the cells' at -40 C.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set slow_libs [list $cell_lib {*}$macro_libs]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro [list $row_buffer $rate_buffer] {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}

# Read a stage and time it in the given modes at both corners
proc read_stage {file {modes {func shift bist}}} {
    set ::modes $modes
    read_db $file
    foreach mode $::modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $::modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_mode func
    source $::platform/setRC.tcl
    cut_resistance
    read_estimate_rules $::platform/rcx_patterns.rules
}

# Give the cuts the resistance of the technology LEF
# The platform's wire values set every cut from Via1 to Via4 to 2 ohms, a
# tenth of the LEF's 20, which sign-off's extraction uses. A clock leaf's
# stack of cuts to each register then counted for little: on release 1.6's
# routed design, the flow's extraction read the spread of clk_link's
# registers 0.15 ns narrower than sign-off's. The estimates also read the
# platform's extraction rules. set_layer_rc takes kilohms, the libraries'
# unit.
proc cut_resistance {} {
    foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

# Read the constraints again, so that port budgets follow the built tree
proc follow_tree {} {
    set ::clock_tree_built 1
    foreach mode $::modes {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Write setup and hold per mode and clock, and return the table
proc slack_table {stage} {
    set lines [list [format "%-8s %-6s %-9s %9s %9s %9s %9s" stage mode clock setup_wns setup_tns hold_wns hold_tns]]
    set ::worst_setup 1e9
    set ::worst_hold 1e9
    foreach mode $::modes {
        foreach clock {clk_pix clk_link} {
            set figures {}
            foreach {side scene} [list max ${mode}_slow min ${mode}_fast min ${mode}_slow] {
                set paths [find_timing_paths -path_delay $side -path_group $clock -scenes $scene \
                    -group_path_count 100000 -endpoint_path_count 1]
                set worst 1e9
                set total 0.0
                foreach path $paths {
                    set slack [get_property $path slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                dict set figures $side$scene [list $worst $total]
            }
            lassign [dict get $figures max${mode}_slow] setup_wns setup_tns
            lassign [dict get $figures min${mode}_fast] fast_wns fast_tns
            lassign [dict get $figures min${mode}_slow] slow_wns slow_tns
            set hold_wns [expr {min($fast_wns, $slow_wns)}]
            set hold_tns [expr {min($fast_tns, $slow_tns)}]
            lappend lines [format "%-8s %-6s %-9s %9.3f %9.3f %9.3f %9.3f" $stage $mode $clock \
                $setup_wns $setup_tns $hold_wns $hold_tns]
            set ::worst_setup [expr {min($::worst_setup, $setup_wns)}]
            set ::worst_hold [expr {min($::worst_hold, $hold_wns)}]
        }
    }
    set file [open $::report_dir/slack_$stage.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# Write the macro clock lead and the hold slack into every macro input
# The lead of a path is its launch register's clock latency less that of the
# macro clock pin that captures it, read off the path with its derates.
proc macro_hold {stage} {
    set inputs [get_pins -filter "direction == input" *u_macro/*]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *CLK]
    set number {(-?[0-9.]+)}
    set pattern "^\\s*$number\\s+$number\\s+\[\\^v\] (\\S+) \\((\\S+)\\)"
    set file [open $::report_dir/macro_hold_$stage.txt w]
    puts $file [format "%-72s %-10s %8s %8s" pin scene slack lead]
    set summary {}
    foreach scene {func_slow func_fast} {
        with_output_to_variable text { report_checks -path_delay min -to [get_pins $inputs] \
            -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -format full_clock -digits 3 }
        foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
            set launch ""
            set capture ""
            set endpoint ""
            set slack ""
            foreach line [split $block \n] {
                if {[regexp $pattern $line -> delay time pin cell]} {
                    if {[string match RM_* $cell]} {
                        if {[string match *CLK $pin]} {
                            set capture $time
                        } else {
                            set endpoint $pin
                        }
                    } elseif {$launch eq "" && [string match */CLK $pin]} {
                        set launch $time
                    }
                } elseif {[regexp "^\\s*$number\\s+slack" $line -> value]} {
                    set slack $value
                }
            }
            if {$endpoint eq "" || $slack eq ""} continue
            set lead [expr {$launch ne "" && $capture ne "" ? $launch - $capture : "nan"}]
            puts $file [format "%-72s %-10s %8.3f %8s" $endpoint $scene $slack $lead]
            set macro [string range $endpoint 0 [string last / $endpoint]-1]
            dict lappend summary [list $macro $scene] [list $slack $lead]
        }
    }
    close $file

    set lines [list [format "%-58s %-10s %5s %9s %9s %9s %6s" macro scene pins min_slack min_lead mean_lead "<0.1"]]
    set short 0
    dict for {key values} $summary {
        lassign $key macro scene
        set slacks [lmap value $values { lindex $value 0 }]
        set leads [lsearch -all -inline -not [lmap value $values { lindex $value 1 }] nan]
        set under [llength [lsearch -all -inline -not [lmap slack $slacks { expr {$slack < 0.1} }] 0]]
        incr short $under
        lappend lines [format "%-58s %-10s %5d %9.3f %9.3f %9.3f %6d" [string map {g_slice slice .u_slice. . .u_macro ""} $macro] $scene \
            [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$leads] \
            [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] $under]
    }
    lappend lines "macro inputs under 0.1 ns of hold slack, both corners counted: $short"
    set file [open $::report_dir/macro_lead_$stage.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# Add hold margin as uncertainty, or take it away
# Every register gets hold_margin over the constraints' uncertainty, so that
# the repairs can aim at hold_target and pad no end that meets it: with a
# margin of 0.05 ns in the repair itself, the routed repair of release 1.6
# padded 1,052 such ends for crosstalk, which sign-off does not time, with
# 1,659 buffers.
# The macros get 0.1 ns more, because their Liberty hold is large and rests on
# abstract models. The registers behind the input ports get 0.15 ns more,
# because their hold is checked against a reference register far across a
# tree of some 3 ns, whose derates sign-off reads on different parasitics.
proc hold_guard {on} {
    set base 0.05
    set margin [expr {$on ? $::hold_margin : 0}]
    set inputs [get_pins -of_objects [get_cells -of_objects \
        [get_fanout -from [get_ports {pix_* link_hold scan_in*}] -endpoints_only]] -filter "name == CLK"]
    foreach mode $::modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$base + $margin}] [all_clocks]
        set_clock_uncertainty -hold [expr {$base + $margin + ($on ? 0.1 : 0)}] [get_pins *u_macro/*CLK]
        set_clock_uncertainty -hold [expr {$base + $margin + ($on ? 0.15 : 0)}] $inputs
    }
    set_mode func
}

# Write the clock latency, skew and depth of each tree, and each macro's lead
# The lead of a macro is its clock's mean register latency less the latency
# at the macro's clock pin.
proc clock_report {stage} {
    set block [ord::get_db_block]
    set lines [list [format "%-9s %-10s %6s %7s %7s %7s %6s %6s" clock scene levels min mean max skew macros]]
    set leads {}
    foreach clock {clk_pix clk_link} {
        set depth 0
        set stack [list [list [$block findNet $clock] 0]]
        while {[llength $stack]} {
            set stack [lassign $stack item]
            lassign $item net level
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] \
                        && ![string match *gcp* $master]} {
                    set depth [expr {max($depth, $level)}]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
        dict for {scene latencies} [::clock_arrival::sinks $clock] {
            set registers {}
            set macros {}
            dict for {pin latency} $latencies {
                if {[string match *u_macro/* [get_full_name $pin]]} {
                    dict set macros [get_full_name $pin] $latency
                } else {
                    lappend registers $latency
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            lappend lines [format "%-9s %-10s %6d %7.3f %7.3f %7.3f %6.3f %6d" $clock $scene $depth \
                $low $mean $high [expr {$high - $low}] [dict size $macros]]
            dict for {pin latency} $macros {
                dict set leads $pin $scene [format %.3f [expr {$mean - $latency}]]
            }
        }
    }
    lappend lines "" [format "%-72s %9s %9s" "macro clock pin" lead_slow lead_fast]
    dict for {pin scenes} $leads {
        lappend lines [format "%-72s %9s %9s" $pin [dict get $scenes func_slow] [dict get $scenes func_fast]]
    }
    set file [open $::report_dir/clock_tree_$stage.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join [lrange $lines 0 4] \n]
}
