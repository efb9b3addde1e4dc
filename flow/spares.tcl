# rawc spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [dbu]

# Find the macros and the slice clock gates by master and hierarchy
set row_buffers {}
set rate_buffers {}
set slice_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $row_buffer && [regexp {g_slice\\?\[(\d)\\?\].*g_memory\\?\[(\d)\\?\]} $name -> slice tier]} {
        dict set row_buffers $slice $tier [$inst getBBox]
    } elseif {$master eq $rate_buffer && [regexp {g_slice\\?\[(\d)\\?\]} $name -> slice]} {
        dict set rate_buffers $slice [$inst getBBox]
    } elseif {$master eq "sg13g2_slgcp_1" && [regexp {^g_slice\\?\[(\d)\\?\]\.u_slice\.u_clock_gate\.u_cell$} $name -> slice]} {
        dict set slice_gates $slice $inst
    }
}
if {[dict size $row_buffers] != 4 || [dict size $rate_buffers] != 4 || [dict size $slice_gates] != 4} {
    error "spares: expected the macros and clock gates of 4 slices"
}

# Derive the place of each group from the macros, in um
# The pipeline groups stand in the gaps beside the row-buffer columns at
# mid-height of the south band, where the predictor lanes lie. The shared
# group of the south band takes the centre gap, by the configuration parser
# and the clk_pix pin. The rate-control groups stand in the middle band under
# their columns, the other shared group at its centre, and the link groups
# by the four lanes' output stages along the north edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc edge {box side} {
    return [expr {[$box $side] / double([dbu])}]
}
set column_left {}
set column_right {}
set south_top 0.0
for {set slice 0} {$slice < 4} {incr slice} {
    set box [dict get $row_buffers $slice 0]
    lappend column_left [expr {[edge $box xMin] - $halo}]
    lappend column_right [expr {[edge $box xMax] + $halo}]
    foreach tier {0 1 2} {
        set south_top [expr {max($south_top, [edge [dict get $row_buffers $slice $tier] yMax] + $halo)}]
    }
}
set gaps {}
foreach left [concat $core_left $column_right] right [concat $column_left $core_right] {
    lappend gaps [expr {($left + $right) / 2.0}]
}
set south_middle [expr {([edge $core yMin] + $south_top) / 2.0}]

set array_left 1e9
set array_right 0.0
set array_bottom 1e9
set array_top 0.0
dict for {slice box} $rate_buffers {
    set array_left [expr {min($array_left, [edge $box xMin] - $halo)}]
    set array_right [expr {max($array_right, [edge $box xMax] + $halo)}]
    set array_bottom [expr {min($array_bottom, [edge $box yMin] - $halo)}]
    set array_top [expr {max($array_top, [edge $box yMax])}]
}
set middle [expr {($south_top + $array_bottom) / 2.0}]
set array_middle [expr {($array_bottom + $array_top) / 2.0}]

set places {}
foreach slice {0 1 2 3} gap {0 1 3 4} {
    dict set places s${slice}_pipe [list [lindex $gaps $gap] $south_middle]
    set box [dict get $row_buffers $slice 0]
    dict set places s${slice}_rate [list [expr {([edge $box xMin] + [edge $box xMax]) / 2.0}] $middle]
}
dict set places shared_south [list [lindex $gaps 2] $south_middle]
dict set places shared_middle [list [expr {($core_left + $core_right) / 2.0}] $middle]
dict set places link_0 [list [expr {($core_left + $array_left) / 2.0}] $array_middle]
dict set places link_3 [list [expr {($array_right + $core_right) / 2.0}] $array_middle]
foreach slice {1 2} {
    set box [dict get $rate_buffers $slice]
    dict set places link_$slice [list [expr {([edge $box xMin] + [edge $box xMax]) / 2.0}] \
        [expr {([edge $box yMax] + $halo + $core_top) / 2.0}]]
}

# Return the centre of a cell in um
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]]
}

# Find the status unit's registers and clock gate
set status_registers {}
foreach inst [$block getInsts] {
    if {[string match $spare_status_unit.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend status_registers $inst
        set in_status([$inst getName]) register
    }
}
if {![llength $status_registers]} {
    error "spares: no registers of $spare_status_unit"
}

# Return the drivers of a cell's data inputs, scan and clock pins aside
proc data_drivers {inst} {
    set drivers {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SCD SCE} || [$term getNet] eq "NULL"} continue
        set driver [net_driver [$term getNet]]
        if {$driver ne ""} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

# Return whether a cone walk stops at a cell
proc cone_end {inst} {
    set master [$inst getMaster]
    return [expr {[$inst findITerm CLK] ne "NULL" || [$master isBlock] || [string match sg13g2_tie* [$master getName]]}]
}

# Walk the fan-in cone back to registers, macros, constants and ports
set status_drivers {}
set frontier {}
foreach inst $status_registers {
    foreach driver [data_drivers $inst] {
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            lappend status_drivers $driver
        }
        lappend frontier $driver
    }
}
set status_cone {}
while {[llength $frontier]} {
    set frontier [lassign $frontier inst]
    set name [$inst getName]
    if {[info exists in_cone($name)] || [cone_end $inst]} continue
    set in_cone($name) 1
    lappend status_cone $inst
    lappend frontier {*}[data_drivers $inst]
}

# Keep the cone cells that drive the set alone
# The cone also reaches into the slices, through the pixel counters' decode
# that a slice and the status unit share. A change of the status unit
# taps such a net and never alters the shared cell, which would change the
# slice as well, so the XOR-rich minimum is held only where the logic serves
# the status unit alone.
set changed 1
while {$changed} {
    set changed 0
    foreach inst $status_cone {
        set name [$inst getName]
        if {![info exists in_cone($name)]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            set outside [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set owner [[$load getInst] getName]
                if {[info exists in_cone($owner)]} continue
                if {[info exists in_status($owner)] && [[$load getMTerm] getName] ni {SCD SCE}} continue
                set outside 1
            }
            if {$outside} {
                unset in_cone($name)
                set changed 1
                break
            }
        }
    }
}
set status_set $status_registers
foreach inst [concat $status_cone $status_drivers] {
    set name [$inst getName]
    if {([info exists in_cone($name)] || $inst in $status_drivers) && ![info exists in_status($name)]} {
        set in_status($name) cone
        lappend status_set $inst
    }
}
set status_points [lmap inst $status_set { inst_centre $inst }]
set xs [lmap point $status_points { lindex $point 0 }]
set ys [lmap point $status_points { lindex $point 1 }]
puts [format "spares: status set of %d cells, %d registers and gates and %d of their cone, %.0f to %.0f um in x, %.0f to %.0f um in y" \
    [llength $status_set] [llength $status_registers] [expr {[llength $status_set] - [llength $status_registers]}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# Centre a status group on the median of each half, split at the median x
# The median keeps a few cone cells far from the unit from pulling a group
# away from the rest. The cells that the two groups leave short get groups of
# their own below.
set status_points [lsort -real -index 0 $status_points]
set half [expr {[llength $status_points] / 2}]
foreach group $spare_status_groups part [list [lrange $status_points 0 $half-1] [lrange $status_points $half end]] {
    set xs [lsort -real [lmap point $part { lindex $point 0 }]]
    set ys [lsort -real [lmap point $part { lindex $point 1 }]]
    set middle_index [expr {[llength $part] / 2}]
    dict set places $group [list [lindex $xs $middle_index] [lindex $ys $middle_index]]
}

# Find the clock gate of each unit that gets status flops
set status_gates {}
foreach {unit count} $spare_status_branches {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        set branch [branch_of [$inst findITerm CLK]]
        set gate [$block findInst $branch]
        if {$gate ne "NULL" && [[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates $branch
        }
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] != 1} {
        error "spares: $unit has [llength $gates] gated branches ([join $gates {, }]), expected one"
    }
    lappend status_gates [[[$block findInst [lindex $gates 0]] findITerm GCLK] getNet] $count
    puts "spares: $count status flops in each group behind [lindex $gates 0]"
}

# Return the clock net of a group's spare flop
# A slice's groups take its gated clock, whose pipeline they can replace, and
# the status groups the gates of their units in turn. The shared and link
# groups take the ungated roots.
proc flop_clock {group index} {
    set block [ord::get_db_block]
    if {[regexp {^s(\d)_} $group -> slice]} {
        return [[[dict get $::slice_gates $slice] findITerm GCLK] getNet]
    }
    if {$group in $::spare_status_groups || [regexp {^status_\d+$} $group]} {
        foreach {net count} $::status_gates {
            if {$index < $count} {
                return $net
            }
            incr index -$count
        }
        error "spares: group $group has more flops than its branches take"
    }
    return [$block findNet [expr {[string match link_* $group] ? "clk_link" : "clk_pix"}]]
}

# Return a tie net of a group with room for one more load, making a tie if needed
proc tie_net {group level} {
    global block db ties sequence spare_tie_fanout
    set key $group,$level
    if {![info exists ties($key)] || [lindex $ties($key) 1] >= $spare_tie_fanout} {
        set count [expr {[info exists ties($key)] ? [lindex $ties($key) 2] + 1 : 0}]
        set master [$db findMaster [expr {$level eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set tie [odb::dbInst_create $block $master spare_${group}_tie_${level}_$count]
        set net [odb::dbNet_create $block spare_${group}_[expr {$level eq "hi" ? "high" : "low"}]_$count]
        [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
        $tie setDoNotTouch 1
        lappend sequence $tie
        set ties($key) [list $net 0 $count]
    }
    lset ties($key) 1 [expr {[lindex $ties($key) 1] + 1}]
    return [lindex $ties($key) 0]
}

# Read the rows, by height, as segments in DB units
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $rows]]
set site_step [expr {round($site_width * $dbu)}]
set row_height [[$db findMaster sg13g2_inv_1] getHeight]

# Keep the groups off the placement blockages of the halos
set taken_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the first row and left edge nearest a place where a block fits
# The block needs a segment in each of its rows and must clear the groups
# placed before it by a site, so a place by a halo or by another group moves
# to the nearest free spot within 150 um, trying the ends of the segments too.
proc free_spot {x y block_width row_count} {
    global rows row_heights row_height site_step taken_boxes dbu
    set nearest [lindex [lsort -real -index 1 [lmap height $row_heights { list $height [expr {abs($height - $y)}] }]] 0 0]
    set centre_row [expr {[lsearch $row_heights $nearest] - $row_count / 2}]
    set left [expr {round(($x - $block_width / 2) / $site_step) * $site_step}]
    set step [expr {10 * $site_step}]
    set reach [expr {round(150.0 * $dbu / $step) * $step}]
    set candidates {}
    for {set shift -20} {$shift <= 20} {incr shift} {
        set first [expr {$centre_row + $shift}]
        if {$first < 0 || $first + $row_count > [llength $row_heights]} continue
        set starts {}
        for {set offset -$reach} {$offset <= $reach} {incr offset $step} {
            lappend starts [expr {$left + $offset}]
        }
        foreach height [lrange $row_heights $first [expr {$first + $row_count - 1}]] {
            foreach item [dict get $rows $height] {
                lappend starts [lindex $item 0] [expr {[lindex $item 1] - $block_width}]
            }
        }
        set rise [expr {abs([lindex $row_heights $first] - [lindex $row_heights $centre_row])}]
        foreach start $starts {
            if {abs($start - $left) <= $reach} {
                lappend candidates [list [expr {abs($start - $left) + $rise}] $first $start]
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost first start
        set top [expr {[lindex $row_heights [expr {$first + $row_count - 1}]] + $row_height}]
        set box [list [expr {$start - $site_step}] [lindex $row_heights $first] [expr {$start + $block_width + $site_step}] $top]
        set clear 1
        foreach other $taken_boxes {
            if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
                [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set segments {}
        foreach height [lrange $row_heights $first [expr {$first + $row_count - 1}]] {
            foreach item [dict get $rows $height] {
                if {[lindex $item 0] <= $start && [lindex $item 1] >= $start + $block_width} {
                    lappend segments [list $height [lindex $item 2]]
                    break
                }
            }
        }
        if {[llength $segments] == $row_count} {
            return [list $start $segments]
        }
    }
    error "spares: no free spot for a block of [expr {double($block_width) / $dbu}] um near [expr {double($x) / $dbu}], [expr {double($y) / $dbu}] um"
}

# Create one group, tie its inputs and place it near a point in um
# The group is packed into row_count rows and held FIRM, so that legalization
# moves the design's cells aside and never the spares. The flops stay free of
# dont_touch, which would stop the clock tree builder from joining their clock
# pins. Scan pins stay open for the stitching.
proc build_group {group kinds row_count x y} {
    global block db dbu sequence site_step row_height taken_boxes report spare_total tie_total spare_area
    set sequence {}
    set flops 0
    foreach {kind cell count} $kinds {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                switch -- [$mterm getName] {
                    CLK { $term connect [flop_clock $group $index] }
                    RESET_B { $term connect [tie_net $group hi] }
                    SCD - SCE { }
                    default { $term connect [tie_net $group lo] }
                }
            }
            if {[$master findMTerm CLK] ne "NULL"} {
                incr flops
            } else {
                $inst setDoNotTouch 1
            }
            lappend sequence $inst
        }
    }

    # Keep repair off the tie nets, once every load is on them
    foreach inst $sequence {
        if {[string match *_tie_* [$inst getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    [$term getNet] setDoNotTouch 1
                }
            }
        }
    }

    # Fill the rows from the west, the widest row no wider than needed
    set width 0
    set widest 0
    foreach inst $sequence {
        set width [expr {$width + [[$inst getMaster] getWidth]}]
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
    set block_width [expr {(($width / $row_count + $site_step - 1) / $site_step) * $site_step + $widest}]
    lassign [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $block_width $row_count] left segments
    set index 0
    set area 0.0
    foreach segment $segments {
        lassign $segment height orient
        set cursor $left
        while {$index < [llength $sequence]} {
            set inst [lindex $sequence $index]
            set cell_width [[$inst getMaster] getWidth]
            if {$cursor + $cell_width > $left + $block_width} break
            $inst setOrient $orient
            $inst setLocation $cursor $height
            $inst setPlacementStatus FIRM
            set area [expr {$area + $cell_width * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
            set cursor [expr {$cursor + $cell_width}]
            incr index
        }
    }
    if {$index < [llength $sequence]} {
        error "spares: group $group leaves [expr {[llength $sequence] - $index}] cells unplaced"
    }
    set bottom [lindex $segments 0 0]
    set top [expr {[lindex $segments end 0] + $row_height}]
    lappend taken_boxes [list $left $bottom [expr {$left + $block_width}] $top]
    set centre_x [expr {($left + $block_width / 2.0) / $dbu}]
    set centre_y [expr {($bottom + $top) / 2.0 / $dbu}]
    set tie_count [llength [lsearch -all -glob [lmap inst $sequence { $inst getName }] *_tie_*]]
    set spare_count [expr {[llength $sequence] - $tie_count}]
    puts $report [format "%-14s %9.2f %9.2f %6d %5d %9.1f" $group $centre_x $centre_y $spare_count $tie_count $area]
    puts [format "spares: %s, %d spares (%d flops) and %d ties at %.0f, %.0f um" $group $spare_count $flops $tie_count $centre_x $centre_y]
    incr spare_total $spare_count
    incr tie_total $tie_count
    set spare_area [expr {$spare_area + $area}]
    return [list $centre_x $centre_y]
}

# Take the reach by drive of each kind from the slow Liberty, as the
# metal-only ECO stage computes it
set reach_script {
import sys
sys.path.insert(0, "flow")
import eco_spares
masters = sys.argv[4:]
cells = eco_spares.read_drive(sys.argv[1], masters)
resistance, capacitance = eco_spares.read_wire(sys.argv[2])
model = eco_spares.Model(cells, resistance, capacitance * eco_spares.MAX_RC)
for master in masters:
    print(master, round(model.reach(master, float(sys.argv[3])), 1))
}
set masters [dict create {*}[concat {*}[lmap {kind cell count} [concat $spare_status_kinds $spare_reach_kinds] { list $kind $cell }]]]
set master_reach [exec python3 -c $reach_script $cell_lib $platform/setRC.tcl $spare_input_slew {*}[lsort -unique [dict values $masters]]]
dict for {kind cell} $masters {
    set reach_of($kind) [dict get $master_reach $cell]
}
set cover [expr {$reach_of(o21ai) - $spare_reach_margin}]
puts [format "spares: %s reaches %.1f um at %s ns, so a group covers %.1f um" [dict get $masters o21ai] $reach_of(o21ai) \
    $spare_input_slew $cover]

# Return the nearest point of a row to a point, both in um
# Global placement leaves some cells over the macros and their halos, where
# legalization will not keep them.
proc legal_point {x y} {
    global rows row_heights row_height dbu
    set pitch [expr {([lindex $row_heights 1] - [lindex $row_heights 0]) / double($dbu)}]
    set base [expr {([lindex $row_heights 0] + $row_height / 2.0) / $dbu}]
    set index [expr {max(0, min([llength $row_heights] - 1, round(($y - $base) / $pitch)))}]
    set best {}
    set best_distance 1e9
    for {set step 0} {$step < [llength $row_heights]} {incr step} {
        if {$step * $pitch - $pitch / 2 > $best_distance} break
        foreach row [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
            if {$row < 0 || $row >= [llength $row_heights]} continue
            set height [lindex $row_heights $row]
            set centre [expr {($height + $row_height / 2.0) / $dbu}]
            foreach item [dict get $rows $height] {
                set near [expr {max([lindex $item 0] / double($dbu), min([lindex $item 1] / double($dbu), $x))}]
                set distance [expr {abs($near - $x) + abs($centre - $y)}]
                if {$distance < $best_distance} {
                    set best [list $near $centre]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Place the main and status groups
set report [open $report_dir/spares.txt w]
puts $report [format "%-14s %9s %9s %6s %5s %9s" group x_um y_um spares ties area_um2]
set spare_total 0
set tie_total 0
set spare_area 0.0
set group_centres {}
set placed_groups {}
foreach group $spare_groups {
    set centre [build_group $group $spare_kinds $spare_rows {*}[dict get $places $group]]
    lappend group_centres $centre
    lappend placed_groups $centre $spare_kinds
}
foreach group $spare_status_groups {
    set centre [build_group $group $spare_status_kinds $spare_status_rows {*}[dict get $places $group]]
    lappend group_centres $centre
    lappend placed_groups $centre $spare_status_kinds
}

# Return whether the groups placed give a point the status minimum
proc has_minimum {x y} {
    global placed_groups spare_status_minimum spare_reach_margin reach_of
    foreach {wanted count} $spare_status_minimum {
        set found 0
        foreach {centre table} $placed_groups {
            set gap [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            foreach {kind cell number} $table {
                if {($kind eq $wanted || ($wanted eq "xor" && $kind in {xor2 xnor2})) && $gap <= $reach_of($kind) - $spare_reach_margin} {
                    incr found $number
                }
            }
        }
        if {$found < $count} {
            return 0
        }
    }
    return 1
}

# Return the bins whose every cell lies beyond cover of all the centres
proc uncovered {boxes centres cover} {
    set left {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set covered 0
        foreach centre $centres {
            lassign $centre x y
            if {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)) <= $cover} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $box
        }
    }
    return $left
}

# Return the bin centre that covers most of the bins left
proc best_place {boxes cover} {
    set best {}
    set best_count 0
    foreach candidate $boxes {
        lassign $candidate x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set count 0
        foreach box $boxes {
            lassign $box a0 b0 a1 b1
            if {max(abs($x - $a0), abs($x - $a1)) + max(abs($y - $b0), abs($y - $b1)) <= $cover} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best [list $x $y]
            set best_count $count
        }
    }
    return $best
}

# Add status groups where the status set still lacks the minimum
# A status group holds the whole minimum, so it serves every cell within the
# shortest reach of the minimum's kinds.
set status_cover [expr {[tcl::mathfunc::min {*}[lmap {kind count} $spare_status_minimum {
    expr {$kind eq "xor" ? min($reach_of(xor2), $reach_of(xnor2)) : $reach_of($kind)}
}]] - $spare_reach_margin}]
set short {}
foreach point $status_points {
    lassign [legal_point {*}$point] x y
    if {![has_minimum $x $y]} {
        lappend short [list $x $y $x $y]
    }
}
puts [format "spares: %d of %d status cells lack the minimum from the groups above" [llength $short] [llength $status_points]]
set index 0
while {[llength $short]} {
    set centre [build_group status_$index $spare_status_kinds $spare_status_rows {*}[best_place $short $status_cover]]
    lappend group_centres $centre
    lappend placed_groups $centre $spare_status_kinds
    set remaining [lmap box $short { expr {[has_minimum {*}[lrange $box 0 1]] ? [continue] : $box} }]
    if {[llength $remaining] == [llength $short]} {
        error "spares: status group status_$index at [join $centre {, }] um serves no status cell"
    }
    set short $remaining
    incr index
}

# Bin the design's cells, each bin with the box of its cells' centres
set bin $spare_reach_bin
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lassign [legal_point {*}[inst_centre $inst]] x y
    set key "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] x0 y0 x1 y1
        dict set bins $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
        dict set bins $key [list $x $y $x $y]
    }
}

# Add the strip inside each signal pin as a bin of its own
# The clock-tree stage buffers every port at its pin, and hold repair adds
# buffers beside the input pins, all after the spares. On release 1.4 they
# lay within 30 um of their pins, so a strip reaching spare_port_depth into
# the core holds them.
set die [$block getDieArea]
set die_box [lmap side {xMin yMin xMax yMax} { expr {[$die $side] / double($dbu)} }]
set port_count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [llength [$port getBPins]] == 0} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign $die_box left bottom right top
    set side [lindex [lsort -real -index 1 [list [list west [expr {$x - $left}]] [list east [expr {$right - $x}]] \
        [list south [expr {$y - $bottom}]] [list north [expr {$top - $y}]]]] 0 0]
    set width [expr {$spare_port_depth / 2.0}]
    switch -- $side {
        west { set strip [list $left [expr {$y - $width}] [expr {$left + $spare_port_depth}] [expr {$y + $width}]] }
        east { set strip [list [expr {$right - $spare_port_depth}] [expr {$y - $width}] $right [expr {$y + $width}]] }
        south { set strip [list [expr {$x - $width}] $bottom [expr {$x + $width}] [expr {$bottom + $spare_port_depth}]] }
        north { set strip [list [expr {$x - $width}] [expr {$top - $spare_port_depth}] [expr {$x + $width}] $top] }
    }
    dict set bins "port [$port getName]" $strip
    incr port_count
}
puts "spares: $port_count pin strips of $spare_port_depth um added to the bins"

# Add reach groups until every bin is covered
set left [uncovered [dict values $bins] $group_centres $cover]
puts [format "spares: %d of %d bins of %g um lie beyond %.1f um of every group" [llength $left] [dict size $bins] $bin $cover]
set index 0
while {[llength $left]} {
    set centre [build_group reach_$index $spare_reach_kinds $spare_reach_rows {*}[best_place $left $cover]]
    lappend group_centres $centre
    set remaining [uncovered $left [list $centre] $cover]
    if {[llength $remaining] == [llength $left]} {
        error "spares: reach group reach_$index at [join $centre {, }] um covers no bin"
    }
    set left $remaining
    incr index
}
close $report
global_connect
puts [format "spares: %d spares and %d ties in %d groups, %d of them reach groups, %.0f um2" $spare_total $tie_total \
    [llength $group_centres] $index $spare_area]
