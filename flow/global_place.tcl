# rawc global placement and scan stitching

source flow/settings.tcl
source flow/procs.tcl
read_design 3_power
set db [ord::get_db]
set block [ord::get_db_block]

# Split the constant nets
# Synthesis drives every tied pin, most of them the reset pins of flops
# without a reset, from one tie cell per value, about 8,900 pins on the high
# net. Repair would buffer such a net into chains across the die, whose long
# weak stages break the transition limit, so each tie drives at most
# tie_loads pins, and the nets are kept from repair.
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set constant_loads [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_cells $master]} continue
    set net [[$inst findITerm [dict get $tie_cells $master]] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
        if {[$term getInst] ne $inst} {
            dict lappend constant_loads $master $term
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
dict for {master loads} $constant_loads {
    set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
        set name "constant_[string range $master 10 end]_[expr {$first / $tie_loads}]"
        set tie [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [dict get $tie_cells $master]] connect $net
        foreach term [lrange $loads $first [expr {$first + $tie_loads - 1}]] {
            $term disconnect
            $term connect $net
        }
        $net setDoNotTouch 1
    }
    puts "constants: [llength $loads] pins on $master, [expr {([llength $loads] + $tie_loads - 1) / $tie_loads}] ties"
}
global_connect

# Place globally for timing
set_dont_use $dont_use_cells
global_placement -timing_driven -density $place_density -random_seed 1

# Regroup the constant pins by location
# The groups above follow the names, so a tie may still serve pins far apart.
# Each value's pins are binned in strips of 40 um from south to north and
# taken from west to east, and every run of up to tie_loads pins that spans
# at most tie_run um gets a tie of its own at the run's centre. Squares of 40
# um left a part-filled tie in nearly every square: 1,724 ties for 9,365
# pins, where 1,171 can serve them.
set bin [expr {round(40.0 * [dbu])}]
set run_limit [expr {round($tie_run * [dbu])}]
set spread 0
set count 0
dict for {master loads} $constant_loads {
    foreach tie [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "constant_[string range $master 10 end]_*"] {
        set inst [$block findInst $tie]
        set net [[$inst findITerm [dict get $tie_cells $master]] getNet]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
    }
    set bins [dict create]
    foreach term $loads {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins [expr {$y / $bin}] [list $term $x $y]
    }
    set index 0
    foreach key [lsort -integer [dict keys $bins]] {
        set members [lsort -integer -index 1 [dict get $bins $key]]
        set runs {}
        set run {}
        foreach member $members {
            if {[llength $run] == $tie_loads || ([llength $run] && [lindex $member 1] - [lindex $run 0 1] > $run_limit)} {
                lappend runs $run
                set run {}
            }
            lappend run $member
        }
        lappend runs $run
        foreach run $runs {
            set name "constant_[string range $master 10 end]_$index"
            set tie [odb::dbInst_create $block [$db findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [dict get $tie_cells $master]] connect $net
            set xs [lmap item $run { lindex $item 1 }]
            set ys [lmap item $run { lindex $item 2 }]
            foreach item $run {
                [lindex $item 0] connect $net
            }
            $net setDoNotTouch 1
            $tie setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $tie setPlacementStatus PLACED
            set spread [expr {max($spread, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            incr index
            incr count
        }
    }
}
global_connect
puts [format "constants: %d ties after placement, widest run %.1f um" $count [expr {double($spread) / [dbu]}]]
save_stage 4_global_place

# Add the spare cells in their groups, ahead of the chains that take their flops
source flow/spares.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl
save_stage 5_scan_stitch
