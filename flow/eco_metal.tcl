# rawc metal-only ECO

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
set result_dir $::env(ECO_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set stage_start [clock seconds]
set eco_start [clock seconds]

read_stage $::env(ECO_START)
follow_tree
set db [ord::get_db]
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# Record the cell list of the start database, fill included
proc cell_list {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set start_cells [cell_list $block]
puts "eco metal: [dict size $start_cells] cells and [llength [$block getNets]] nets in the start database"

# Time the start database as routed
extract_parasitics {*}$extraction -for_timing
slack_table eco_metal_start

# Open an incremental route
set_global_routing_layer_adjustment Metal2-Metal5 0
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Read the mapped cones and the free spares
source $::env(ECO_SPARES)
puts "eco metal: [llength $eco_spare_cells] spare cells, [llength $eco_new_registers] new and\
    [llength $eco_changed_registers] changed registers, [llength $eco_free_spares] free spares"

# Count the spare set of the settings against the free spares
if {[info exists spare_kinds]} {
    set listed [expr {[llength $spare_groups] * [tcl::mathop::+ {*}[lmap {kind master count} $spare_kinds { set count }]]}]
    puts "eco metal: [llength $eco_free_spares] of the $listed spares of the spare set are free"
}

# Index the frozen registers by their RTL name
# The database escapes the brackets of names, which the netlists do not.
proc plain_name {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {}
}
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    dict set registers [plain_name [$inst getName]] $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [centre [$term getInst]]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# Map each boundary net of the cones onto the database
# A port is taken behind its port buffer. Constants are taken from the
# spares' tie nets.
set net_of {}
set constants {}
foreach entry $eco_boundary {
    lassign $entry key kind first second
    switch $kind {
        pin {
            if {[dict exists $registers $first]} {
                set inst [dict get $registers $first]
            } else {
                set inst [$block findInst [db_name $first]]
            }
            if {$inst eq "NULL" || $inst eq ""} {
                error "eco metal: boundary cell $first of $key is not in the start database"
            }
            set net [[$inst findITerm $second] getNet]
            if {$net eq "NULL"} {
                error "eco metal: boundary pin $first/$second of $key has no net"
            }
            dict set net_of $key $net
        }
        port {
            set net [[$block findBTerm $first] getNet]
            foreach term [$net getITerms] {
                set master [[$term getInst] getMaster]
                if {[$term isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                    set net [[[$term getInst] findITerm X] getNet]
                    break
                }
            }
            dict set net_of $key $net
        }
        net {
            set net [$block findNet [db_name $first]]
            if {$net eq "NULL"} {
                error "eco metal: reused net $first of $key is not in the start database"
            }
            dict set net_of $key $net
        }
        constant {
            dict set constants $key $first
        }
        default {
            error "eco metal: unknown boundary kind $kind of $key"
        }
    }
}

# List the spares' tie nets by level
set tie_nets {1 {} 0 {}}
foreach inst [$block getInsts] {
    if {![string match spare_*_tie_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set level [expr {$master eq "sg13g2_tiehi" ? 1 : 0}]
    set pin [expr {$level ? "L_HI" : "L_LO"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
        dict lappend tie_nets $level [list $net {*}[centre $inst]]
    }
}

# Find the clock gate or root port above a clock net
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [lindex [lmap port [$net getBTerms] { $port getName }] 0]
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Collect the objects to lay in: mapped cells and new registers
# Each is a name, its pins and keys, the masters that may take it, and for a
# register the branch of its clock. A spare flop keeps its clock, so it can
# only serve a register of the gate or root that already clocks it.
set objects {}
foreach entry $eco_spare_cells {
    lassign $entry name master pins
    dict set objects $name [list $pins $master {}]
}
foreach entry $eco_new_registers {
    lassign $entry name pins sibling
    set clock [[[dict get $registers $sibling] findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "eco metal: frozen register $sibling, clocked like $name, has no clock net"
    }
    dict set objects $name [list $pins sg13g2_sdfrbpq_* [tree_root $clock]]
}
set fixed_points {}
foreach entry $eco_changed_registers {
    lassign $entry name pins
    set inst [dict get $registers $name]
    dict for {pin key} $pins {
        dict lappend fixed_points $key [centre $inst]
    }
}
dict for {key net} $net_of {
    set point [driver_point $net]
    if {[llength $point]} {
        dict lappend fixed_points $key $point
    }
}
set users {}
dict for {name object} $objects {
    dict for {pin key} [lindex $object 0] {
        dict lappend users $key $name
    }
}

# Find the centre of what an object joins
# Boundary drivers and changed registers are fixed. Other objects count at
# their spare once one is taken, and at their estimate before.
proc target_point {name positions} {
    global objects fixed_points users
    set xs {}
    set ys {}
    dict for {pin key} [lindex [dict get $objects $name] 0] {
        if {[dict exists $fixed_points $key]} {
            foreach point [dict get $fixed_points $key] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        foreach other [dict get $users $key] {
            if {$other ne $name && [dict exists $positions $other]} {
                lassign [dict get $positions $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Estimate where each object belongs
set estimates {}
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name object} $objects {
        set point [target_point $name $estimates]
        if {[llength $point]} {
            dict set estimates $name $point
        }
    }
}
if {[dict size $estimates] < [dict size $objects]} {
    error "eco metal: [expr {[dict size $objects] - [dict size $estimates]}] objects join nothing placed"
}

# Take the nearest free spare of each object's master
# The pairs are taken shortest first. A second round measures each object
# again from the spares that its neighbours took in the first.
set free {}
foreach entry $eco_free_spares {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco metal: free spare $name is not in the start database"
    }
    set branch {}
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set branch [tree_root [$clock getNet]]
    }
    dict set free $name [list $master {*}[centre $inst] $branch]
}
proc take_spares {points} {
    global objects free
    set pairs {}
    dict for {name object} $objects {
        lassign [dict get $points $name] x y
        lassign $object pins pattern branch
        dict for {spare entry} $free {
            lassign $entry master spare_x spare_y spare_branch
            if {![string match $pattern $master]} continue
            if {$branch ne "" && $spare_branch ne $branch} continue
            lappend pairs [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $name $spare]
        }
    }
    set taken {}
    set used {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance name spare
        if {[dict exists $taken $name] || [dict exists $used $spare]} continue
        dict set taken $name [list $spare $distance]
        dict set used $spare $name
    }
    dict for {name object} $objects {
        if {[dict exists $taken $name]} continue
        if {[lindex $object 2] ne ""} {
            error "eco metal: no free spare flop on [lindex $object 2] for $name"
        }
        error "eco metal: no free spare of [lindex $object 1] is left for $name"
    }
    return $taken
}
set taken [take_spares $estimates]
set positions {}
dict for {name entry} $taken {
    dict set positions $name [lrange [dict get $free [lindex $entry 0]] 1 2]
}
set refined {}
dict for {name object} $objects {
    dict set refined $name [target_point $name $positions]
}
set taken [take_spares $refined]

# Refuse a spare beyond the reach of the spare set
# The floorplan places a spare of every kind within this distance of every
# cell, so a longer one means the change sits where the spares ran out.
# The plan alone lists each such spare and goes on.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set reach [expr {round($spare_reach * [dbu])}]
set beyond 0
dict for {name entry} $taken {
    lassign $entry spare distance
    if {$distance > $reach} {
        set message [format "eco metal: spare %s for %s is %.1f um from its place, beyond the reach of %g um" \
            $spare $name [expr {$distance / double([dbu])}] $spare_reach]
        if {!$plan_only} {
            error $message
        }
        puts $message
        incr beyond
    }
}

# Free the spares, registers and nets that change
# Spares are kept from change in the start database, and the database
# refuses to connect a pin of such a cell. Each keeps its setting afterwards.
set held {}
proc release {object} {
    global held
    if {![dict exists $held $object]} {
        dict set held $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
}
set touched {}
proc touch {net} {
    global touched
    release $net
    dict set touched [$net getName] $net
}

# Connect a pin to the net of a key
proc attach {term key} {
    global net_of constants tie_nets block
    if {[dict exists $constants $key]} {
        lassign [centre [$term getInst]] x y
        set best ""
        set best_distance 1e18
        foreach tie [dict get $tie_nets [dict get $constants $key]] {
            lassign $tie net tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco metal: no spare tie cell gives [dict get $constants $key] for $key"
        }
        set net $best
    } elseif {[dict exists $net_of $key]} {
        set net [dict get $net_of $key]
    } else {
        if {[$block findNet [db_name $key]] ne "NULL"} {
            error "eco metal: new net $key is already in the start database"
        }
        set net [odb::dbNet_create $block [db_name $key]]
        dict set net_of $key $net
    }
    set old [$term getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    touch $net
    $term connect $net
}

# Wire the outputs first
# An output of a spare that already has a net keeps it, since a spare flop's
# output may continue its scan chain.
set spare_lines {}
dict for {name entry} $taken {
    lassign $entry spare distance
    set inst [$block findInst $spare]
    release $inst
    lassign [dict get $objects $name] pins
    dict for {pin key} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "eco metal: spare $spare has no pin $pin"
        }
        if {![$term isOutputSignal]} continue
        if {[dict exists $net_of $key]} {
            error "eco metal: $key has two drivers"
        }
        if {[$term getNet] ne "NULL"} {
            dict set net_of $key [$term getNet]
            touch [$term getNet]
        } else {
            attach $term $key
        }
    }
    lassign [centre $inst] x y
    lappend spare_lines [format "%-36s %-18s %-28s %9.2f %9.2f %8.1f" $spare [[$inst getMaster] getName] $name \
        [expr {$x / double([dbu])}] [expr {$y / double([dbu])}] [expr {$distance / double([dbu])}]]
}

# Then the inputs of the spares and the changed registers
dict for {name entry} $taken {
    set inst [$block findInst [lindex $entry 0]]
    dict for {pin key} [lindex [dict get $objects $name] 0] {
        set term [$inst findITerm $pin]
        if {[$term isOutputSignal]} continue
        attach $term $key
    }
}
foreach entry $eco_changed_registers {
    lassign $entry name pins
    set inst [dict get $registers $name]
    release $inst
    dict for {pin key} $pins {
        attach [$inst findITerm $pin] $key
    }
}

# Judge the changed nets from placement
# The spares' drivers are small and nothing may be added, so a net that
# misses the transition limit here needs a spare buffer in the change.
estimate_parasitics -placement
set slew_limit 1.0
set plan_lines {}
set slow_nets 0
dict for {name net} $touched {
    set driver ""
    set xs {}
    set ys {}
    set slew 0.0
    foreach term [$net getITerms] {
        lassign [centre [$term getInst]] x y
        lappend xs $x
        lappend ys $y
        if {[$term isOutputSignal]} {
            set driver [[[$term getInst] getMaster] getName]
            continue
        }
        set pin [get_pins -quiet [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
        if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([dbu])}]
    if {$slew > $slew_limit} {
        incr slow_nets
    }
    lappend plan_lines [list $slew [format "%-44s %-18s %5d %9.1f %7.3f" $name $driver [expr {[llength $xs] - 1}] \
        $length $slew]]
}
set file [open $report_dir/eco_metal_plan.txt w]
puts $file [format "%-44s %-18s %5s %9s %7s" net driver loads "hpwl um" "slew ns"]
foreach line [lsort -real -decreasing -index 0 $plan_lines] {
    puts $file [lindex $line 1]
}
close $file
puts "eco metal: $slow_nets of [llength $plan_lines] touched nets over the transition limit of $slew_limit ns\
    from placement"
if {$plan_only} {
    set file [open $report_dir/eco_metal_spares.txt w]
    puts $file [format "%-36s %-18s %-28s %9s %9s %8s" spare master role x y distance]
    puts $file [join $spare_lines \n]
    close $file
    puts "eco metal: plan written, [dict size $taken] spares, $beyond beyond the reach, nothing routed"
    exit
}

# Record the clock of each new register
# The spare flop was chosen on the register's own branch and keeps its leaf,
# so its place on the scan chain stays as it was.
proc clock_sinks {net} {
    llength [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
}
set clock_lines {}
foreach entry $eco_new_registers {
    lassign $entry name pins sibling
    set inst [$block findInst [lindex [dict get $taken $name] 0]]
    set clock [[$inst findITerm CLK] getNet]
    lappend clock_lines [format "%-36s %-36s %-40s %3d" [$inst getName] [lindex [dict get $objects $name] 2] \
        [$clock getName] [clock_sinks $clock]]
}
set file [open $report_dir/eco_metal_clock.txt w]
puts $file [join $clock_lines \n]
close $file

set file [open $report_dir/eco_metal_spares.txt w]
puts $file [format "%-36s %-18s %-28s %9s %9s %8s" spare master role x y distance]
puts $file [join $spare_lines \n]
close $file
puts [join $spare_lines \n]
puts "eco metal: [dict size $taken] spares taken, [dict size $touched] nets touched"

# Route the touched nets again
# Every touched net loses its wires, so that no old segment stays on a pin
# that has left it.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_metal_drc.rpt -verbose 1
set route_violations 0
if {[file exists $report_dir/eco_metal_drc.rpt]} {
    set route_violations [llength [lsearch -all [split [read [set file [open $report_dir/eco_metal_drc.rpt]]] \n] "violation type:*"]]
    close $file
}
set antennas [check_antennas -report_file $report_dir/eco_metal_antenna.rpt]
puts "eco metal: [dict size $touched] nets routed again, $route_violations route violations, $antennas antenna violations"

# Check the routes of the whole block
# The router judges only the region that it routed again, and the moved
# neighbours of a touched net can lie outside it.
file delete -force $report_dir/eco_metal_check_drc.rpt
check_routes $report_dir/eco_metal_check_drc.rpt
set violations 0
if {[file exists $report_dir/eco_metal_check_drc.rpt]} {
    set violations [llength [lsearch -all [split [read [set file [open $report_dir/eco_metal_check_drc.rpt]]] \n] "violation type:*"]]
    close $file
}
puts "eco metal: $violations route violations in the whole block"
set file [open $report_dir/eco_metal_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Stop on any route or antenna violation
# Spares carry no antenna diodes of their own and nothing may be added, so
# a violation must be mended by another choice of spares or layers.
if {$route_violations || $violations || $antennas} {
    write_def $result_dir/failed.def
    error "eco metal: $route_violations route violations in the rerouted region, $violations in the whole block and\
        $antennas antenna violations, see $report_dir"
}

# Restore the settings of the freed objects
dict for {object setting} $held {
    $object setDoNotTouch $setting
}

# Check the cell list against the start database
# Names, masters, locations and orientations must all be as they were, fill
# included, since a metal-only change leaves every base layer alone.
set end_cells [cell_list $block]
set differences {}
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $end_cells $name] ne $entry} {
        lappend differences "$name was $entry, is [dict get $end_cells $name]"
    }
}
dict for {name entry} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend differences "$name added as $entry"
    }
}
set file [open $report_dir/eco_metal_cells.txt w]
puts $file [join $differences \n]
close $file
if {[llength $differences]} {
    puts [join [lrange $differences 0 19] \n]
    error "eco metal: the cell list differs from the start database in [llength $differences] cells"
}
puts "eco metal: cell list unchanged, [dict size $end_cells] cells with their names, masters, locations and\
    orientations, in [expr {[clock seconds] - $eco_start}] s"

# Write the final database, DEF and netlist
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v
puts "eco metal: final views written"

extract_parasitics {*}$extraction -for_timing
slack_table eco_metal_final
