# rawc flow procedures

proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc macro_width {name} {
    return [expr {double([[[ord::get_db] findMaster $name] getWidth]) / [dbu]}]
}

proc macro_height {name} {
    return [expr {double([[[ord::get_db] findMaster $name] getHeight]) / [dbu]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Write the database and DEF of a stage, and time the stage
proc save_stage {name} {
    write_db $::result_dir/$name.odb
    write_def $::result_dir/$name.def
    puts "stage $name saved after [expr {[clock seconds] - $::stage_start}] s"
    set ::stage_start [clock seconds]
}

# Read the libraries and a saved stage, with the constraints of a mode
proc read_design {stage {mode func}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty $::cell_lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
    read_db $::result_dir/$stage.odb
    read_sdc constraints/$mode.sdc
    source $::platform/setRC.tcl
}

# Create a clock buffer driven by a net, placed at a point in DB units
proc clock_buffer {cell name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $output]
}

# Put a chain of buffers between a clock net and all of its loads
proc clock_chain {net count cell name x y} {
    set chain {}
    for {set i 0} {$i < $count} {incr i} {
        set loads [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
        lassign [clock_buffer $cell ${name}_$i $net $x $y] buffer output
        foreach pin $loads {
            $pin disconnect
            $pin connect $output
        }
        lappend chain $buffer
        set net $output
    }
    return $chain
}

# Return a point inside the core next to a port pin
proc port_point {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set margin [expr {10 * [dbu]}]
    set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

# Return a point beside the pin edge of a macro, which faces south unless flipped
proc pin_edge {macro} {
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - 6 * [dbu]}]
    } else {
        set y [expr {[$box yMax] + 6 * [dbu]}]
    }
    return [list $x $y]
}

# Return the cell pin that drives a net, or an empty string
proc net_driver {net} {
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    return $driver
}

# Return the clock gate or clock port above a register clock pin
proc branch_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [string map {\\ ""} [$inst getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            error "clock branches: no input A on [$inst getName]"
        }
        set net [$input getNet]
    }
    error "clock branches: no gate or port within 64 cells of [[$iterm getInst] getName]"
}

# Return the register clock latencies of a clock in a scene, by branch
proc clock_branches {clock scene} {
    set block [ord::get_db_block]
    set groups [dict create]
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $scene] {
        set name [get_full_name $pin]
        set index [string last / $name]
        set inst [$block findInst [string range $name 0 $index-1]]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend groups [branch_of [$inst findITerm [string range $name $index+1 end]]] $latency
    }
    return $groups
}

# Move synchronizer first stages off both ends of a chain of flop names
# The last flop trades places once with the nearest flop before it that is
# not a first stage, and then the first flop once with the nearest one after
# it, short of the last. A chain of first stages alone comes back as it was.
proc chain_end_swap {names pattern} {
    set last [lindex $names end]
    if {[string match $pattern $last]} {
        for {set index [expr {[llength $names] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match $pattern [lindex $names $index]]} {
                lset names end [lindex $names $index]
                lset names $index $last
                break
            }
        }
    }

    set first [lindex $names 0]
    if {[llength $names] > 2 && [string match $pattern $first]} {
        for {set index 1} {$index < [llength $names] - 1} {incr index} {
            if {![string match $pattern [lindex $names $index]]} {
                lset names 0 [lindex $names $index]
                lset names $index $first
                break
            }
        }
    }
    return $names
}
