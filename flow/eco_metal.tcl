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

# Count the layout's spares against the free spares
set listed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
        incr listed
    }
}
puts "eco metal: [llength $eco_free_spares] of the $listed spares in the layout are free"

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

# Write the site of the change for the choice of spares
# Each free spare with its place and clock branch, each boundary net with its
# driver and loads, and each changed register with its place, in um.
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_point {point} {
    format {[%.3f, %.3f]} [expr {[lindex $point 0] / double([dbu])}] [expr {[lindex $point 1] / double([dbu])}]
}
proc term_entry {term} {
    set inst [$term getInst]
    format {{"inst": %s, "master": %s, "pin": %s, "point": %s}} [json_string [plain_name [$inst getName]]] \
        [json_string [[$inst getMaster] getName]] [json_string [[$term getMTerm] getName]] [json_point [centre $inst]]
}
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]

# Time the start from placement, as the changed nets will be judged
# Each boundary driver's input transition and each changed register's setup
# slack at slow go into the site.
estimate_parasitics -placement
proc sta_pin {inst pin} {
    get_pins -quiet [$inst getName]/$pin
}
proc input_slew {inst} {
    set slew 0.0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin [sta_pin $inst [[$term getMTerm] getName]]
        if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}
proc setup_slack {pins} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -to $pins -scenes func_slow -group_path_count 1000 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set spare_entries {}
foreach entry $eco_free_spares {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco metal: free spare $name is not in the start database"
    }
    set branch ""
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set branch [tree_root [$clock getNet]]
    }
    # A spare flop's output already continues its scan chain
    set output ""
    set loads {}
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
        set output [[$q getNet] getName]
        foreach term [[$q getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [term_entry $term]
            }
        }
    }
    lappend spare_entries [format {{"name": %s, "master": %s, "x": %.3f, "y": %.3f, "branch": %s, "q_net": %s, "loads": [%s]}} \
        [json_string $name] [json_string $master] {*}[lmap v [centre $inst] { expr {$v / double([dbu])} }] \
        [json_string $branch] [json_string $output] [join $loads ", "]]
}
set key_entries {}
dict for {key net} $net_of {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            set driver [format {{"master": %s, "point": %s, "slew": %.4f}} [json_string [[$inst getMaster] getName]] \
                [json_point [centre $inst]] [input_slew $inst]]
        } elseif {[$term isInputSignal]} {
            lappend loads [term_entry $term]
        }
    }
    if {$driver eq ""} {
        set point [driver_point $net]
        set driver [format {{"master": "port", "point": %s}} [json_point $point]]
    }
    lappend key_entries [format {%s: {"net": %s, "driver": %s, "loads": [%s]}} [json_string $key] \
        [json_string [$net getName]] $driver [join $loads ", "]]
}
dict for {key level} $constants {
    lappend key_entries [format {%s: {"constant": %s}} [json_string $key] [json_string $level]]
}
set register_entries {}
set start_slack {}
foreach entry $eco_changed_registers {
    lassign $entry name pins
    set inst [dict get $registers $name]
    set slack [setup_slack [sta_pin $inst D]]
    dict set start_slack $name $slack
    lappend register_entries [format {%s: {"master": %s, "point": %s, "slack": %.4f}} [json_string $name] \
        [json_string [[$inst getMaster] getName]] [json_point [centre $inst]] $slack]
}
set branch_entries {}
foreach entry $eco_new_registers {
    lassign $entry name pins sibling
    set clock [[[dict get $registers $sibling] findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "eco metal: frozen register $sibling, clocked like $name, has no clock net"
    }
    lappend branch_entries [format {%s: %s} [json_string $name] [json_string [tree_root $clock]]]
}
set file [open $result_dir/site.json w]
puts $file "\{\"spares\": \[[join $spare_entries ",\n "]\],"
puts $file "\"keys\": \{[join $key_entries ",\n "]\},"
puts $file "\"registers\": \{[join $register_entries ",\n "]\},"
puts $file "\"branches\": \{[join $branch_entries ",\n "]\}\}"
close $file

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
# Each connection is recorded, so that a round of the choice can be undone.
set undo {}
set created {}
proc attach {term key} {
    global net_of constants tie_nets block undo created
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
        lappend created $net
        dict set net_of $key $net
    }
    set old [$term getNet]
    if {$old eq $net} {
        return
    }
    lappend undo [list $term $old]
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    touch $net
    $term connect $net
}

# Take a choice back: the old connections, and no new net
proc undo_choice {} {
    global undo created touched net_of boundary_nets held
    foreach entry [lreverse $undo] {
        lassign $entry term old
        $term disconnect
        if {$old ne "NULL"} {
            $term connect $old
        }
    }
    foreach net $created {
        dict unset held $net
        odb::dbNet_destroy $net
    }
    set undo {}
    set created {}
    set touched {}
    set net_of $boundary_nets
}

# Lay in a choice: the spares' outputs first, then their inputs and the
# changed registers' pins
# An output of a spare that already has a net keeps it, since a spare flop's
# output may continue its scan chain.
proc apply_choice {} {
    global eco_taken eco_changed_registers eco_free_spares block net_of registers spare_lines
    set spare_lines {}
    set free_names [lmap entry $eco_free_spares { lindex $entry 0 }]
    foreach entry $eco_taken {
        lassign $entry name spare master pins
        set inst [$block findInst $spare]
        if {$inst eq "NULL" || [lsearch -exact $free_names $spare] < 0} {
            error "eco metal: $spare for $name is no free spare"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "eco metal: $spare for $name is a [[$inst getMaster] getName], not a $master"
        }
        release $inst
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
        lappend spare_lines [format "%-36s %-18s %-36s %9.2f %9.2f" $spare $master $name \
            [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]
    }
    foreach entry $eco_taken {
        lassign $entry name spare master pins
        set inst [$block findInst $spare]
        dict for {pin key} $pins {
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
}

# Time every touched net, from placement unless told otherwise; return the
# lines of the table
proc judge_nets {{placement 1}} {
    global touched
    if {$placement} {
        estimate_parasitics -placement
    }
    set lines {}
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
            set pin [sta_pin [$term getInst] [[$term getMTerm] getName]]
            if {[llength $pin]} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        if {![llength $xs]} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([dbu])}]
        lappend lines [list $slew $name $driver [expr {[llength $xs] - 1}] $length]
    }
    lsort -real -decreasing -index 0 $lines
}

# Write the timed nets as a table
proc write_net_table {path lines} {
    set file [open $path w]
    puts $file [format "%-44s %-18s %5s %9s %7s" net driver loads "hpwl um" "slew ns"]
    foreach line $lines {
        lassign $line slew name driver loads length
        puts $file [format "%-44s %-18s %5d %9.1f %7.3f" $name $driver $loads $length $slew]
    }
    close $file
}

# Choose the spares by place and drive, lay them in and time them
# Polarity, composite XOR gates, spare buffers on long nets, reach by drive
# and spare flops on the registers' own branches (Floorplan, Choice of
# spares). A net timed over the routing margin is handed back to the choice,
# which buffers it in the next round.
set seed {}
if {[info exists ::env(ECO_SEED)] && $::env(ECO_SEED) ne ""} {
    set seed [list --seed $::env(ECO_SEED)]
}
set boundary_nets $net_of
set slew_limit 1.0
set route_margin 0.9
set rounds 3
set late {}
set late_file $result_dir/late_nets.txt
file delete -force $late_file
for {set round 1} {1} {incr round} {
    set late_option [expr {[llength $late] ? [list --late $late_file] : {}}]
    if {[catch {exec python3 flow/eco_spares.py --change $::env(ECO_CHANGE) --site $result_dir/site.json \
            --lib $cell_lib --rc $platform/setRC.tcl --prefix $::env(ECO_PREFIX) {*}$seed {*}$late_option \
            --out $result_dir/choice.tcl --plan $report_dir/eco_metal_choice.txt \
            --reach $report_dir/eco_metal_reach.txt 2>@1} output]} {
        puts $output
        error "eco metal: the choice of spares failed"
    }
    puts $output
    source $result_dir/choice.tcl
    apply_choice
    set plan_lines [judge_nets]
    set over_margin [lmap line $plan_lines { if {[lindex $line 0] <= $route_margin} continue; lindex $line 1 }]
    puts "eco metal: round $round, [llength $over_margin] of [llength $plan_lines] touched nets over the routing\
        margin of $route_margin ns from placement[expr {[llength $over_margin] ? ": [join $over_margin { }]" : ""}]"
    if {![llength $over_margin] || $round == $rounds} break
    lappend late {*}$over_margin
    set file [open $late_file w]
    puts $file [join $late \n]
    close $file
    undo_choice
}
set slow_nets [llength [lmap line $plan_lines { if {[lindex $line 0] <= $slew_limit} continue; set line }]]
write_net_table $report_dir/eco_metal_plan.txt $plan_lines
puts "eco metal: $slow_nets of [llength $plan_lines] touched nets over the transition limit of $slew_limit ns\
    from placement, [llength $over_margin] over the routing margin of $route_margin ns"

# Time the changed registers from placement
# Setup at slow and hold at fast in every mode, into the data pins of the
# changed registers and of the spare flops that took the new ones.
set end_pins {}
foreach entry $eco_changed_registers {
    lappend end_pins [string map {\\ {}} [[dict get $registers [lindex $entry 0]] getName]]/D
}
foreach entry $eco_taken {
    lassign $entry name spare master
    if {[string match sg13g2_sdfrbpq_* $master]} {
        lappend end_pins $spare/D
    }
}
set timing_lines {}
foreach mode $::modes {
    foreach {side scene} [list max ${mode}_slow min ${mode}_fast] {
        set paths [find_timing_paths -path_delay $side -to [get_pins $end_pins] -scenes $scene \
            -group_path_count 1000 -endpoint_path_count 1]
        set worst 1e9
        set endpoint ""
        foreach path $paths {
            if {[get_property $path slack] < $worst} {
                set worst [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        lappend timing_lines [format "%-10s %-4s %8.3f  %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $endpoint]
    }
}
set file [open $report_dir/eco_metal_timing.txt w]
puts $file [format "%-10s %-4s %8s  %s" scene check slack endpoint]
puts $file [join $timing_lines \n]
puts $file ""
puts $file [format "%-40s %9s %9s" "changed register, func_slow setup" start change]
foreach entry $eco_changed_registers {
    set name [lindex $entry 0]
    puts $file [format "%-40s %9.3f %9.3f" $name [dict get $start_slack $name] \
        [setup_slack [sta_pin [dict get $registers $name] D]]]
}
puts $file ""
with_output_to_variable text { report_checks -path_delay max -to [get_pins $end_pins] -scenes func_slow -format full_clock -digits 3 }
puts $file $text
close $file
puts [join $timing_lines \n]
set timing_misses [llength [lmap line $timing_lines { if {[lindex $line 2] >= 0} continue; set line }]]

# Record the clock of each new register
# The spare flop was chosen on the register's own branch and keeps its leaf,
# so its place on the scan chain stays as it was.
proc clock_sinks {net} {
    llength [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
}
set clock_lines {}
foreach entry $eco_taken {
    lassign $entry name spare master
    if {![string match sg13g2_sdfrbpq_* $master]} continue
    set inst [$block findInst $spare]
    set clock [[$inst findITerm CLK] getNet]
    lappend clock_lines [format "%-36s %-36s %-40s %3d" $spare $name [$clock getName] [clock_sinks $clock]]
}
set file [open $report_dir/eco_metal_clock.txt w]
puts $file [join $clock_lines \n]
close $file

set file [open $report_dir/eco_metal_spares.txt w]
puts $file [format "%-36s %-18s %-36s %9s %9s" spare master object x y]
puts $file [join $spare_lines \n]
close $file
puts "eco metal: [llength $eco_taken] spares taken, [dict size $touched] nets touched"
if {$plan_only} {
    puts "eco metal: plan written, [llength $eco_taken] spares, $slow_nets nets over the limit and\
        [llength $over_margin] over the routing margin, nothing routed"
    exit
}

# The plan's timed transition is the bar: every touched net within the
# routing margin, which the routes of release 1.3.2 showed to be needed
if {[llength $over_margin]} {
    error "eco metal: [llength $over_margin] touched nets over the routing margin of $route_margin ns from\
        placement after $rounds rounds, see $report_dir/eco_metal_plan.txt"
}

# Stop on a changed register that misses setup or hold from placement
if {$timing_misses} {
    error "eco metal: $timing_misses mode and corner pairs miss setup or hold into the changed registers from\
        placement, see $report_dir/eco_metal_timing.txt"
}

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

# Check the touched nets as routed
# Sign-off's slow corner takes the wire capacitance 12% above this nominal
# extraction, so the routed nets must leave that much below the limit.
set routed_limit 0.92
set routed_lines [judge_nets 0]
write_net_table $report_dir/eco_metal_routed.txt $routed_lines
set routed_over [lmap line $routed_lines { if {[lindex $line 0] <= $routed_limit} continue; lindex $line 1 }]
puts "eco metal: [llength $routed_over] of [llength $routed_lines] touched nets over $routed_limit ns as routed,\
    worst [format %.3f [lindex $routed_lines 0 0]] ns"
if {[llength $routed_over]} {
    error "eco metal: touched nets over $routed_limit ns as routed: [join $routed_over { }]"
}
