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

# Return the clock net of a group's flops
# A slice's groups take its gated clock, whose pipeline they can replace; the
# shared and link groups take the ungated roots.
proc group_clock {group} {
    set block [ord::get_db_block]
    if {[regexp {^s(\d)_} $group -> slice]} {
        return [[[dict get $::slice_gates $slice] findITerm GCLK] getNet]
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

# Create and place each group
# A group is packed into spare_rows rows around its place and held FIRM, so
# that legalization moves the design's cells aside and never the spares. The
# flops stay free of dont_touch, which would stop the clock tree builder from
# joining their clock pins. Scan pins stay open for the stitching.
set report [open $report_dir/spares.txt w]
puts $report [format "%-14s %9s %9s %6s %5s %9s" group x_um y_um spares ties area_um2]
set spare_total 0
set tie_total 0
set spare_area 0.0
foreach group $spare_groups {
    set sequence {}
    set flops 0
    foreach {kind cell count} $spare_kinds {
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
                    CLK { $term connect [group_clock $group] }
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
    set site [expr {round($site_width * $dbu)}]
    set block_width [expr {(($width / $spare_rows + $site - 1) / $site) * $site + $widest}]
    lassign [dict get $places $group] x y
    set left [expr {round(($x * $dbu - $block_width / 2) / $site) * $site}]
    set nearest [lindex [lsort -real -index 1 [lmap height $row_heights { list $height [expr {abs($height - $y * $dbu)}] }]] 0 0]
    set first [expr {[lsearch $row_heights $nearest] - $spare_rows / 2}]
    set index 0
    set area 0.0
    foreach height [lrange $row_heights $first [expr {$first + $spare_rows - 1}]] {
        set segment {}
        foreach item [dict get $rows $height] {
            if {[lindex $item 0] <= $left && [lindex $item 1] >= $left + $block_width} {
                set segment $item
            }
        }
        if {$segment eq ""} {
            error "spares: group $group finds no free row at [expr {double($height) / $dbu}] um from [expr {double($left) / $dbu}] um"
        }
        set cursor $left
        while {$index < [llength $sequence]} {
            set inst [lindex $sequence $index]
            set cell_width [[$inst getMaster] getWidth]
            if {$cursor + $cell_width > $left + $block_width} break
            $inst setOrient [lindex $segment 2]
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
    set tie_count [llength [lsearch -all -glob [lmap inst $sequence { $inst getName }] *_tie_*]]
    set spare_count [expr {[llength $sequence] - $tie_count}]
    puts $report [format "%-14s %9.2f %9.2f %6d %5d %9.1f" $group $x $y $spare_count $tie_count $area]
    puts [format "spares: %s, %d spares (%d flops) and %d ties at %.0f, %.0f um" $group $spare_count $flops $tie_count $x $y]
    incr spare_total $spare_count
    incr tie_total $tie_count
    set spare_area [expr {$spare_area + $area}]
}
close $report
global_connect
puts [format "spares: %d spares and %d ties in %d groups, %.0f um2" $spare_total $tie_total [llength $spare_groups] $spare_area]
