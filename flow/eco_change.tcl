# rawc functional ECO

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
source tools/eco_hooks.tcl
set eco_name $::env(ECO_NAME)
set result_dir $::env(ECO_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set stage_start [clock seconds]
set eco_start [clock seconds]

read_stage $::env(ECO_START)
follow_tree
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# Count the frozen design's cells
proc logic_insts {block} {
    lsearch -all -inline -not -glob [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }] {* sg13g2_fill_*}
}
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set frozen_nets [llength [$block getNets]]
puts "eco: [dict size $frozen_cells] cells and $frozen_nets nets in the frozen design"

# Time the frozen design as routed
extract_parasitics {*}$extraction -for_timing
slack_table eco_frozen

# Free the rows of fill and open an incremental route
# Every fill cell comes back in the fill step, named by its row and site, so
# only the gaps that new cells take change. The router counts the frozen wires
# against each edge's whole capacity, because an edge that it finds over a
# reduced capacity has it route the neighbours of the new nets again.
remove_fillers
set_global_routing_layer_adjustment Metal2-Metal5 0
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Read the new cones
source $::env(ECO_CONES)
puts "eco: [llength $eco_new_registers] new registers, [llength $eco_changed_registers] changed, [llength $eco_cells] cone cells"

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

# Map each boundary net of the cones onto the database
# A port is taken behind its port buffer, and a constant gets a tie cell for
# each pin that it feeds.
set net_of {}
set constants {}
set touched {}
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
                error "eco: boundary cell $first of $key is not in the frozen design"
            }
            set net [[$inst findITerm $second] getNet]
            if {$net eq "NULL"} {
                error "eco: boundary pin $first/$second of $key has no net"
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
                error "eco: reused net $first of $key is not in the frozen design"
            }
            dict set net_of $key $net
        }
        constant {
            dict set constants $key $first
        }
        default {
            error "eco: unknown boundary kind $kind of $key"
        }
    }
}

# Connect a pin of a new or changed cell to the net of a cones' net name
set tie_count 0
proc attach {term key} {
    global block db net_of constants tie_count eco_name touched
    if {[dict exists $constants $key]} {
        set master [expr {[dict get $constants $key] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {[dict get $constants $key] ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${eco_name}_tie_$tie_count]
        set net [odb::dbNet_create $block ${eco_name}_tie_net_$tie_count]
        [$tie findITerm $pin] connect $net
        incr tie_count
    } elseif {[dict exists $net_of $key]} {
        set net [dict get $net_of $key]
    } else {
        set net [odb::dbNet_create $block [db_name $key]]
        dict set net_of $key $net
    }
    $term connect $net
    dict set touched [$net getName] 1
}

# Create the new registers and cone cells, and wire them
set new_insts {}
foreach entry $eco_new_registers {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend new_insts $inst
    dict set registers [plain_name $name] $inst
    dict for {pin key} $pins {
        attach [$inst findITerm $pin] $key
    }
}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_insts $inst
    dict for {pin key} $pins {
        attach [$inst findITerm $pin] $key
    }
}

# Move the changed registers' pins onto the new cones
set old_nets {}
foreach entry $eco_changed_registers {
    lassign $entry name pins
    set inst [dict get $registers $name]
    dict for {pin key} $pins {
        set term [$inst findITerm $pin]
        set old [$term getNet]
        $term disconnect
        if {$old ne "NULL"} {
            lappend old_nets $old
            dict set touched [$old getName] 1
        }
        attach $term $key
    }
}

# Sweep the logic that drives nothing now
# A net is dead when no input pin but an antenna diode's and no port is on it.
# Its diodes go with it, and the sweep goes on through its driver's inputs.
# Registers, macros and clock cells are never swept.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set loads {}
    set diodes {}
    set driver ""
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$master getName] eq "sg13g2_antennanp"} {
            lappend diodes [$term getInst]
        } else {
            lappend loads $term
        }
    }
    if {[llength $loads]} continue
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend queue [$term getNet]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
set file [open $report_dir/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "eco: [llength $new_insts] cells and $tie_count ties added, [llength $removed] cells swept"
save_stage 11_eco_netlist

# Hold the frozen design
# Every cell that the ECO did not add is locked in place and kept from
# resizing, and every net that it did not touch is kept from buffering, so
# that placement and repairs work on the new logic and its nets alone.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} continue
    dict set held_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    dict set held_nets [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
}

# Place each new cell at the centre of the placed pins on its nets
# Cells that meet only other new cells take their place from them in later
# passes. Further passes then move every new cell to the centre of all its
# neighbours, new ones included, which draws each cone together round its
# frozen pins before legalization.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set ties [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${eco_name}_tie_*]
set placing [concat $new_insts [lmap name $ties { $block findInst $name }]]
for {set pass 0} {$pass < 8} {incr pass} {
    set waiting 0
    foreach inst $placing {
        if {[$inst getPlacementStatus] ne "NONE" && $pass > 0} continue
        set centre [pin_centre $inst]
        if {![llength $centre]} {
            incr waiting
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {!$waiting} break
}
if {$waiting} {
    error "eco: $waiting new cells have no placed neighbour"
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $placing {
        $inst setLocation {*}[pin_centre $inst]
    }
}

# Legalize the new cells with every other cell locked
proc legalize_new {} {
    detailed_placement
    check_placement
    set moved 0
    dict for {name entry} $::frozen_cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getLocation] ne [lindex $entry 1]} {
            incr moved
        }
    }
    puts "eco: $moved frozen cells moved"
    if {$moved} {
        error "eco: legalization moved $moved frozen cells"
    }
}
legalize_new

# Join the new registers to leaf nets of their own branch
# A leaf net drives register clock pins only. Each new register is clocked
# like its sibling, a frozen register on the same clock net in the changed
# netlist: it takes the nearest leaf net of the sibling's branch (the clock
# gate or clock port above the sibling's leaf) that still has room under the
# fanout limit of 8. A register behind a clock gate thus stays behind it, and
# one on clk_link on the clk_link tree.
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
proc new_leaf {inst root x y} {
    set nearest ""
    set nearest_distance 1e18
    dict for {leaf_name leaf} $::leaves {
        lassign $leaf net sinks leaf_x leaf_y leaf_root
        if {$leaf_root ne $root} continue
        set driver [net_driver $net]
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[llength [$parent getITerms]] > 8} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest [list [$driver getInst] $parent]
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "eco: no leaf net of $root has room for [$inst getName], and no leaf driver of it has room above"
    }
    lassign $nearest driver parent
    set master [$driver getMaster]
    set name ${::eco_name}_leaf_[incr ::new_leaves]
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    $parent setDoNotTouch 0
    [$buffer findITerm A] connect $parent
    [$buffer findITerm [expr {[string match sg13g2_buf_* [$master getName]] ? "X" : "Y"}]] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::touched [$parent getName] 1
    dict set ::leaves [$output getName] [list $output 0 $x $y $root]
    puts "eco: new leaf $name ([$master getName]) on [$parent getName], beside [$driver getName]"
    return [$output getName]
}
# A leaf cluster of the tree spans some 40 um, so a leaf with room further
# away than this would give the new register a clock wire of its own.
set leaf_reach 100
set new_leaves 0
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            lappend sinks $term
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set flops [lmap term $sinks { expr {[[$term getMTerm] getName] eq "CLK" && [string match *df* [[[$term getInst] getMaster] getName]]} }]
    if {[lsearch $flops 0] >= 0} continue
    dict set leaves [$net getName] [list $net [llength $sinks] {*}[$driver getLocation] [tree_root $net]]
}
puts "eco: [dict size $leaves] leaf nets of registers"
set clock_lines {}
foreach entry $eco_new_registers {
    lassign $entry name master pins sibling
    set inst [$block findInst [db_name $name]]
    if {![dict exists $registers $sibling]} {
        error "eco: the sibling $sibling of [$inst getName] is not in the database"
    }
    set root [tree_root [[[dict get $registers $sibling] findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {leaf_name leaf} $leaves {
        lassign $leaf net sinks leaf_x leaf_y leaf_root
        if {$sinks >= 8 || $leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_name
            set best_distance $distance
        }
    }
    # With every leaf of the branch full, or the nearest with room further
    # than leaf_reach, a new leaf driver of the nearest leaf's master hangs
    # on that leaf's own input net, beside the register
    if {$best eq "" || $best_distance > $leaf_reach * [dbu]} {
        if {[catch {new_leaf $inst $root $x $y} leaf]} {
            if {$best eq ""} {
                error $leaf
            }
        } else {
            set best $leaf
            set best_distance 0
        }
    }
    lassign [dict get $leaves $best] net sinks leaf_x leaf_y leaf_root
    $net setDoNotTouch 0
    [$inst findITerm CLK] connect $net
    dict set leaves $best [list $net [expr {$sinks + 1}] $leaf_x $leaf_y $leaf_root]
    dict set touched [$net getName] 1
    lappend clock_lines [format "%-48s %-32s %-40s %3d %8.1f" [$inst getName] $root $best [expr {$sinks + 1}] \
        [expr {$best_distance / double([dbu])}]]
}
if {$new_leaves} {
    legalize_new
}
set file [open $report_dir/eco_clock.txt w]
puts $file [join $clock_lines \n]
close $file
puts [join $clock_lines \n]

# Tie the new cells to the supplies
global_connect

# Repair the new logic from placement estimates
# Only new cells and touched nets are free, so the frozen paths keep their
# routed timing whatever the estimates say of them. The new cones sit where
# the rows are full, and their routes came out 0.9 ns slower than estimated,
# so setup is repaired with that margin.
estimate_parasitics -placement
slack_table eco_placed
eco_repair_effort
repair_design
repair_timing -setup -setup_margin 0.9 -repair_tns 100
hold_guard 1
repair_timing -hold -hold_margin 0.05
hold_guard 0
detailed_placement
check_placement
estimate_parasitics -placement
slack_table eco_placed_repaired

# Route the touched and new nets again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
save_stage 12_eco_placed

detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set violations 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
    set violations [llength [lsearch -all [split [read [set file [open $report_dir/eco_route_drc.rpt]]] \n] "violation type:*"]]
    close $file
}
puts "eco: $violations violations after detailed routing"
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $rerouted nets routed again, $antennas antenna violations"
save_stage 13_eco_routed

# Repair timing on the routed database
extract_parasitics {*}$extraction -for_timing
slack_table eco_routed
hold_guard 1
repair_routed_eco 0.3 0.05 $extraction 15 $report_dir/eco_repair_drc.rpt
hold_guard 0
extract_parasitics {*}$extraction -for_timing
slack_table eco_repaired

# Check the routes and antennas after the repair
file delete -force $report_dir/eco_check_drc.rpt
check_routes $report_dir/eco_check_drc.rpt
set violations 0
if {[file exists $report_dir/eco_check_drc.rpt]} {
    set violations [llength [lsearch -all [split [read [set file [open $report_dir/eco_check_drc.rpt]]] \n] "violation type:*"]]
    close $file
}
set antennas [check_antennas -report_file $report_dir/eco_antenna_final.rpt]
puts "eco: $violations route violations, $antennas antenna violations after repair"
save_stage 14_eco_repaired

# Release the frozen design
dict for {name held} $held_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
}
dict for {name held} $held_nets {
    [$block findNet $name] setDoNotTouch $held
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Count what the ECO changed against the frozen design
set added 0
set resized 0
set moved 0
set current {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $frozen_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $frozen_cells $name] old_master old_location
    if {$old_master ne $master} {
        incr resized
    }
    if {$old_location ne [$inst getLocation]} {
        incr moved
    }
}
set swept 0
foreach name [dict keys $frozen_cells] {
    if {![dict exists $current $name]} {
        incr swept
    }
}
puts "eco: $added cells added, $swept removed, $resized resized, $moved moved, in [expr {[clock seconds] - $eco_start}] s"

# Write the final database, DEF and netlist
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v
puts "eco: final views written"

extract_parasitics {*}$extraction -for_timing
slack_table eco_final
macro_hold eco_final
clock_report eco_final
