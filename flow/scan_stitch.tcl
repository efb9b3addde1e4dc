# rawc scan stitching

set block [ord::get_db_block]
set dbu [dbu]

# Collect the scan flops of each clock
set flops {}
foreach clock {clk_pix clk_link} {
    dict set flops $clock {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            error "scan stitch: no instance [get_full_name $cell] in the database"
        }
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set location [$inst getLocation]
        dict lappend flops $clock [list $inst [lindex $location 0] [lindex $location 1]]
    }
}
set total [expr {[llength [dict get $flops clk_pix]] + [llength [dict get $flops clk_link]]}]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    error "scan stitch: $scan_flops scan flops, but only $total of them are clocked by clk_pix or clk_link"
}

# Take each chain's clock from the scan architecture
# The constraints time each scan port against the clock that the same list
# gives its chain, so the two must agree.
if {[llength $scan_chain_clocks] != $scan_chains} {
    error "scan stitch: [llength $scan_chain_clocks] chain clocks for $scan_chains chains"
}
if {![info exists ::scan_clocks] || $::scan_clocks ne $scan_chain_clocks} {
    error "scan stitch: the constraints' chain clocks differ from the flow's $scan_chain_clocks"
}
set chain_count [dict create clk_pix 0 clk_link 0]
foreach clock $scan_chain_clocks {
    if {![dict exists $chain_count $clock]} {
        error "scan stitch: chain clock $clock is neither clk_pix nor clk_link"
    }
    dict incr chain_count $clock
}
foreach clock {clk_pix clk_link} {
    set count [dict get $chain_count $clock]
    set members [llength [dict get $flops $clock]]
    if {$count == 0 || $members < $count} {
        error "scan stitch: $members $clock flops for $count chains"
    }
}

# Order each clock's flops along a serpentine of 100 um vertical strips
set strip [expr {round(100.0 * $dbu)}]
proc serpentine {items strip} {
    set keyed {}
    foreach item $items {
        lassign $item object x y
        set column [expr {$x / $strip}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $x $item]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap entry $sorted { lindex $entry 3 }]
}

# Cut each clock's order into chains of equal length, in the architecture's
# chain order
set pieces {}
foreach clock {clk_pix clk_link} {
    set ordered [lmap item [serpentine [dict get $flops $clock] $strip] { lindex $item 0 }]
    set count [dict get $chain_count $clock]
    set length [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $length / $count}]
        set last [expr {($index + 1) * $length / $count - 1}]
        dict lappend pieces $clock [lrange $ordered $first $last]
    }
}
set chains {}
set taken [dict create clk_pix 0 clk_link 0]
foreach clock $scan_chain_clocks {
    lappend chains [list $clock [lindex [dict get $pieces $clock] [dict get $taken $clock]]]
    dict incr taken $clock
}

# Keep synchronizer first stages off both chain ends
# The last flop drives scan_out straight. A first stage there would let a
# metastable value leave the block, so it trades places with the nearest flop
# before it that is not a first stage. A first stage at the start trades
# places with the nearest one after it, so that the floorplan check can hold
# both ends. Only the swapped flops move, because each stage must still drive
# a scan input placed beside it.
set stitched {}
foreach chain $chains {
    lassign $chain clock members
    set order [lmap inst $members { $inst getName }]
    set names [chain_end_swap $order $sync_first_stage]
    if {$names ne $order} {
        puts "scan stitch: chain [llength $stitched] runs from [lindex $names 0] to [lindex $names end] instead of [lindex $order 0] to [lindex $order end]"
        set members [lmap name $names { $block findInst $name }]
    }
    if {[string match $sync_first_stage [lindex $names 0]] || [string match $sync_first_stage [lindex $names end]]} {
        error "scan stitch: chain [llength $stitched] ($clock) still begins or ends on a synchronizer first stage, with fewer than two other flops"
    }
    lappend stitched [list $clock $members]
}

# Return the net on an output pin, making one where the pin is open
proc output_net {block term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Remove cells left driving nothing, such as the ties of the RTL's scan_out
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap term [$net getITerms] { $term isOutputSignal }] 1]
        if {[llength $loads]} break
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set next [$term getNet]
                set kept [$next isDoNotTouch]
                $next setDoNotTouch 0
                $term disconnect
                $next setDoNotTouch $kept
            }
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

# Buffer a test control as a tree
# The functional mode holds scan_en and test_mode constant, so repair would
# only chain buffers along their wires. The tree is built here instead: each
# level groups group_size neighbours along the serpentine and drives them from a
# buffer at their centre, up to the port, which drives at most port_loads
# of the top level's buffers. A group of the lowest level whose loads lie
# within 100 um gets an sg13g2_buf_1, which drives its eight neighbours well
# within the transition limit and takes half the area of an sg13g2_buf_4:
# 5,550 um2 less over the scan enable tree's 1,009 such groups. A group whose
# loads lie far apart, such as the clock gates' test enables, gets the
# strongest buffer, to keep its wires within the transition limit. The tree
# is kept from repair, which sees a constant net and would size its buffers
# down.
proc control_tree {block port label sinks strip port_loads group_size} {
    set level 0
    set wide [expr {round(300.0 * [dbu])}]
    set near [expr {round(100.0 * [dbu])}]
    set buffers {}
    while {[llength $sinks] > $port_loads} {
        set ordered [serpentine $sinks $strip]
        set drivers {}
        for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
            set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
            set name "${label}_${level}_[expr {$first / $group_size}]"
            set xs [lmap item $group { lindex $item 1 }]
            set ys [lmap item $group { lindex $item 2 }]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set cell [expr {$level == 0 ? "sg13g2_buf_1" : $level < 2 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
            if {$level == 0 && $span > $near} {
                set cell sg13g2_buf_4
            }
            if {$span > $wide} {
                set cell sg13g2_buf_16
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm X] connect $net
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend drivers [list [$buffer findITerm A] $x $y]
        }
        puts "[string map {_ " "} $label] tree: level $level, [llength $drivers] buffers"
        set sinks $drivers
        incr level
    }
    set root [$block findNet $port]
    foreach item $sinks {
        [lindex $item 0] connect $root
    }

    # Drive a single top buffer from a strong buffer beside the port, so that
    # the port's own small buffer drives no long wire
    if {[llength $sinks] == 1} {
        set top [lindex $sinks 0 0]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${label}_port_buffer]
        set net [odb::dbNet_create $block ${label}_port]
        $top disconnect
        $top connect $net
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        lassign [port_point $port] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    # Keep the buffers and their wires from repair
    # Repair saw a constant net and once split a group's long wire with an
    # sg13g2_buf_2, whose 1.4 ns edge at the far gate broke the transition
    # limit, where the group's sg13g2_buf_16 drives the whole wire in time.
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
}

set sinks {}
foreach chain $stitched {
    foreach inst [lindex $chain 1] {
        set location [$inst getLocation]
        lappend sinks [list [$inst findITerm SCE] [lindex $location 0] [lindex $location 1]]
    }
}
control_tree $block scan_en scan_enable $sinks $strip 8 8

# Buffer test_mode to the clock gates' test enables
# With a gate in every idle unit, test_mode reaches 55 gates across the die.
# Timing-driven placement has already strung buffers and inverters along it,
# which are taken away once every gate hangs on the new tree.
set sinks {}
set old_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [$inst findITerm SCE]
    lappend old_nets [[$pin getNet] getName]
    set location [$inst getLocation]
    lappend sinks [list $pin [lindex $location 0] [lindex $location 1]]
}
control_tree $block test_mode test_mode $sinks $strip 1 4
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ne "test_mode"} {
        remove_dangling $net
    }
}

# Wire each chain from scan_in through Q to SCD to scan_out
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first and last flop"]
set chain 0
foreach item $stitched {
    lassign $item clock members
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set net [output_net $block $port_in "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $block [$inst findITerm Q] "[$inst getName]_scan"]
    }
    set old [$port_out getNet]
    $port_out disconnect
    $port_out connect $net
    remove_dangling $old
    $net rename "scan_out\[$chain\]"
    puts $report [format "%-6d %-9s %6d  %s %s" $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "scan chain $chain: $clock, [llength $members] flops"
    incr chain
}
close $report
