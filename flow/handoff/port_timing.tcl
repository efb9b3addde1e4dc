# rawc port timing table

# Read the hand-off constraints without the bound on the resets
# The bound ignores clock latency, which the model's setup arcs hold, so the
# resets are compared on their plain setup checks instead. Shift mode times
# the resets as ordinary inputs and has no bound, so the caller gives the
# number of bounds that the mode has. The clocks are kept apart, so that a
# reset is checked against each clock on its own.
proc read_port_constraints {sdc copy bounds args} {
    set in [open $sdc]
    set out [open $copy w]
    set dropped 0
    foreach line [split [read $in] \n] {
        if {[string match "set_max_delay *" $line]} {
            incr dropped
            continue
        }
        puts $out $line
    }
    puts $out "set_clock_groups -asynchronous -group clk_pix -group clk_link"
    close $in
    close $out
    if {$dropped != $bounds} {
        error "expected $bounds bounds on the resets in $sdc, found $dropped"
    }
    read_sdc {*}$args $copy
}

# Write the worst slack of every port check, by port, check and clock
# The arc is the figure that the model stands for: for an input, the setup
# or hold requirement against the clock port, and for an output, the time
# from the clock port to the port. The span is the sum of the delays that
# the arc combines, the data path and the clock insertion.
proc port_table {file scene} {
    set out [open $file w]
    puts $out [format "%-16s %-6s %-9s %10s %10s %10s" port check clock slack arc span]
    foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        set direction [get_property [get_ports $port] direction]
        foreach {check side} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $scene \
                    -group_path_count 1000 -endpoint_path_count 4]
            } else {
                set paths [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $scene \
                    -group_path_count 1000 -endpoint_path_count 4]
            }
            set worst {}
            foreach path $paths {
                set clock [get_property $path endpoint_clock]
                if {$clock eq ""} {
                    error "a $check path from $port ends on no clock"
                }
                set clock [get_property $clock full_name]
                set slack [get_property $path slack]
                set arrival [get_property $path arrival]
                if {$direction eq "input"} {
                    set inside [expr {$arrival - [get_property [lindex [get_property $path points] 0] arrival]}]
                    set margin [expr {[$path margin] * 1e9}]
                    set latency [expr {[$path target_clk_delay] * 1e9}]
                    set arc [expr {$side eq "max" ? $inside + $margin - $latency : $margin + $latency - $inside}]
                    set span [expr {abs($inside) + abs($latency)}]
                } else {
                    set arc $arrival
                    set span [expr {abs($arrival)}]
                }
                if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $slack $arc $span]
                }
            }
            dict for {clock figures} $worst {
                puts $out [format "%-16s %-6s %-9s %10.4f %10.4f %10.4f" $port $check $clock {*}$figures]
            }
        }
    }
    close $out
}

# Write the earliest and latest clock arrival at the registers, by edge
proc latency_table {file args} {
    with_output_to_variable text { report_clock_latency -digits 4 {*}$args }
    set out [open $file w]
    puts $out [format "%-9s %-5s %10s %10s" clock edge early late]
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            continue
        }
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            puts $out [format "%-9s %-5s %10.4f %10.4f" $clock $edge $early $late]
        }
    }
    close $out
}
