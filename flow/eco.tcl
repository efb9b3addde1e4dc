# rawc routed repairs

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
read_stage $result_dir/9_route.odb
follow_tree
set_dont_use $dont_use_cells
set block [ord::get_db_block]
proc logic_cells {block} {
    llength [lsearch -all -inline -not -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_fill_*]
}
set cells_before [logic_cells $block]

# Find the early parts of the clock trees
# The tree builder balances the gated branches against one another only
# coarsely, and it reads the routed trees' spread from its own estimates.
# Timed with sign-off's extraction of the routed design, each register that
# lies more than branch_spread before its clock's latest is raised by buffers
# of about balance_step each, placed as high in its tree as the registers
# below can all take them. The spare flops set no latest: they carry no
# function, and a leaf of them that came 0.12 ns after every other clk_link
# register once raised 534 leaves and cost the north edge 0.11 ns at 144 MHz.
read_spef $::env(ROUTE_SPEF)

# Free the rows of fill and open the incremental route
# New and resized cells need room, and the fill comes back in the finish
# stage.
remove_fillers
global_route -start_incremental

# Strengthen overloaded clock buffers
# The tree builder sizes each buffer from its own estimate of the wires. A
# buffer or inverter whose edge at slow, at any pin of the net it drives, is
# slower than clock_slew_limit in sign-off's extraction takes the next
# stronger cell on the same wires, before any leaf is balanced against it.
# In release 1.6's layout one sg13g2_buf_4 of slice 0's tree drove 226 fF
# with a 0.37 ns edge, and its leaves came 0.2 ns after the rest of clk_pix,
# which would have taken some 450 balance buffers. An edge is judged at the
# far end of the wire too: an sg13g2_inv_8 of a BIST collar's tree left its
# edge at 0.23 ns and drove 1,583 um of wire, at whose end it took 0.39 ns.
# The edge allowed at a pin of a tree net: clock_pin_slew_limit at a
# register's clock pin, clock_slew_limit at the tree's own cells
proc clock_pin_limit {pin} {
    if {[get_property $pin is_register_clock]} {
        return $::clock_pin_slew_limit
    }
    return $::clock_slew_limit
}

set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 \
    sg13g2_inv_8 sg13g2_inv_16]
set strengthened 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*" clkbuf_*] {
    set master [get_property $cell ref_name]
    if {![dict exists $stronger $master]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set over 0
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        set edge [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set slew [expr {max($slew, $edge)}]
        if {$edge > [clock_pin_limit $pin]} {
            set over 1
        }
    }
    if {!$over} continue
    set inst [sta::sta_to_db_inst $cell]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell [dict get $stronger $master]
    $inst setDoNotTouch $kept
    puts [format "eco: %s from %s to %s, edge %.3f ns" [get_full_name $cell] $master [dict get $stronger $master] $slew]
    incr strengthened
}
puts "eco: $strengthened clock buffers strengthened"

# Give the far loads of a long tree wire a driver of their own
# A tree wire can still reach some loads with a slow edge once its driver is
# as strong as the library goes: in one layout an sg13g2_buf_16 of slice 1's
# read side ran 2,253 um to five leaves, and the one at the far end took a
# 0.54 ns edge and set the latest register of clk_link, 0.05 ns after the
# next. Each such load moves to a copy of the driver, fed from the same net
# and placed halfway to the loads that it takes, so that it keeps its depth
# in the tree and the wire behind each driver is shorter. A driver whose
# input net already has eight loads, Liberty's fanout limit, keeps its loads.
set clones 0
set far_loads {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*" clkbuf_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set far {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > [clock_pin_limit $pin]} {
            lappend far $pin
        }
    }
    if {[llength $far]} {
        lappend far_loads $cell $far
    }
}
foreach {cell far} $far_loads {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [sta::sta_to_db_inst $cell]
    set source [[$driver findITerm [get_property $input lib_pin_name]] getNet]
    if {[llength [$source getITerms]] > 8} continue
    set net [[$driver findITerm [get_property $output lib_pin_name]] getNet]
    lassign [$driver getLocation] dx dy
    set xs {}
    set ys {}
    foreach pin $far {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {($dx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {($dy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    set clone [odb::dbInst_create $block [$driver getMaster] clock_clone_$clones]
    set branch [odb::dbNet_create $block clock_clone_${clones}_net]
    $branch setSigType CLOCK
    [$clone findITerm [get_property $input lib_pin_name]] connect $source
    [$clone findITerm [get_property $output lib_pin_name]] connect $branch
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    $clone setDoNotTouch 1
    foreach wire [list [$net getWire] [$source getWire]] {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach pin $far {
        set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        $term disconnect
        $term connect $branch
    }
    puts "eco: [$net getName] gives [llength $far] far loads to clock_clone_$clones"
    incr clones
}
puts "eco: $clones tree drivers cloned for far loads"

# Return the delay chain above a clock leaf net, or an empty string
# The chain's last buffer is prefix_register_delay_N, driving its net
# prefix_register_delay_N_net.
proc chain_above {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^(.*_register_delay)_([0-9]+)$} [[$driver getInst] getName] -> prefix last]
                && [$net getName] eq "${prefix}_${last}_net"} {
            return [list $prefix $last]
        }
        # Buffers and inverters pass on from A, clock gates from CLK: the
        # row buffers' capture gates hang on their slice's chain.
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the registers of the north edge's port paths
# The budgets of link_hold and the lanes hang on the mean clock arrival of
# clk_link's registers, which the balancing raises. Their leaves are brought
# to within port_spread of the latest register, to keep them at that mean.
set north_registers [dict create]
foreach cell [concat [get_fanout -from [get_ports link_hold] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports {link_data* link_valid*}] -startpoints_only -only_cells]] {
    dict set north_registers [get_full_name $cell] 1
}

# The nets that a clock tree net drives through buffers, inverters and gates
proc tree_children {net} {
    set children {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {!([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
              || ([string match *gcp* $master] && [[$pin getMTerm] getName] eq "CLK"))} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend children [$term getNet]
            }
        }
    }
    return $children
}

# The shortfall and room of each net's registers against the clock's latest
proc tree_stats {net} {
    set need -1.0
    set room 1.0e9
    set name [$net getName]
    if {[dict exists $::tree_leaves $name]} {
        set values [dict get $::tree_leaves $name]
        set spread [expr {[dict exists $::tree_ports $name] ? $::port_spread : $::branch_spread}]
        set need [expr {$::tree_latest - $spread - [tcl::mathfunc::min {*}$values]}]
        set room [expr {min($::tree_latest - [tcl::mathfunc::max {*}$values],
                            [tcl::mathfunc::min {*}[dict get $::tree_slacks $name]] - $::setup_guard)}]
    }
    foreach child [tree_children $net] {
        lassign [tree_stats $child] child_need child_room
        set need [expr {max($need, $child_need)}]
        set room [expr {min($room, $child_room)}]
    }
    dict set ::tree_stats $name [list $need $room]
    return [list $need $room]
}

# Give each net the buffers that its whole subtree can take
# No register is raised past the clock's latest: in release 1.6's layout a
# leaf of lane registers short by 0.13 ns took two buffers, came 0.06 ns
# after the clock's latest, and set sign-off's clock skew. Nor is a register
# raised by more than its paths' worst setup slack at the faster grade, less
# setup_guard, since a later clock starts each of its paths later: on one
# trial two buffers above slice 1's read side raised the link reset's
# synchronizer, which did not need it, and its path to the read-side clock
# gate's enable missed by 0.094 ns at 144 MHz.
proc balance_tree {net shift} {
    lassign [dict get $::tree_stats [$net getName]] need room
    set need [expr {$need - $shift}]
    set room [expr {$room - $shift}]
    if {$need <= 0} return
    set loads [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    set registers [expr {[dict exists $::tree_leaves [$net getName]] ? [llength [dict get $::tree_leaves [$net getName]]] : 0}]
    set step [expr {[llength $loads] == $registers ? $::balance_step : $::trunk_step}]
    set count [expr {min(int(ceil($need / $step)), int(floor($room / $step)))}]
    set macros [lsearch -all [lmap pin $loads { [[$pin getInst] getMaster] isBlock }] 1]
    if {$count > 0 && ![llength $macros] && ![llength [$net getBTerms]]} {
        lappend ::early_nets [$net getName] $count
        set shift [expr {$shift + $count * $step}]
        if {$need - $count * $step <= 0} return
    }
    foreach child [tree_children $net] {
        balance_tree $child $shift
    }
}

set early_nets {}
set chain_shifts {}
foreach clock {clk_pix clk_link} {
    set sinks [dict get [::clock_arrival::sinks $clock] func_slow]
    set leaves [dict create]
    set launch_slacks [dict create]
    set port_leaves [dict create]
    set latencies {}
    dict for {pin latency} $sinks {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $latency
        dict lappend launch_slacks [get_full_name [get_nets -of_objects $pin]] [get_property $pin slack_max]
        if {[dict exists $north_registers [get_full_name [get_cells -of_objects $pin]]]} {
            dict set port_leaves [get_full_name [get_nets -of_objects $pin]] 1
        }
        if {![string match spare_* [get_full_name $pin]]} {
            lappend latencies $latency
        }
    }
    # Leave out registers that come well after nearly all of their clock
    # A leaf behind a long wire of its tree can lie far after the rest, and
    # balancing every other leaf up to it would take hundreds of buffers.
    # Registers more than outlier_gap after the clock's 99.5th percentile set
    # no latest; sign-off times them as they are.
    set ordered [lsort -real $latencies]
    set limit [expr {[lindex $ordered [expr {[llength $ordered] * 995 / 1000}]] + $outlier_gap}]
    set kept {}
    foreach value $ordered {
        if {$value <= $limit} {
            lappend kept $value
        }
    }
    set latest [tcl::mathfunc::max {*}$kept]
    puts [format "eco: %s registers from %.3f to %.3f ns at slow, in sign-off's extraction" $clock \
        [lindex $ordered 0] [lindex $ordered end]]
    puts [format "eco: %s balances to %.3f ns, leaving out %d registers after %.3f ns" $clock $latest \
        [expr {[llength $ordered] - [llength $kept]}] $limit]

    # Delay whole delay chains first
    # A slice's pipeline hangs on its own delay chain, and in release 1.3 each
    # slice's registers came 0.07 to 0.16 ns before the gated units' latest.
    # One more chain buffer moves all of a slice's registers at once, where
    # balancing its leaves one by one took some 560 buffers, each switching
    # every cycle. A chain gets as many buffers as cover its earliest
    # register's shortfall, while its latest register stays chain_headroom
    # before the clock's latest. Its stage delay is read off its own chain.
    set chains [dict create]
    dict for {name values} $leaves {
        set chain [chain_above [$block findNet $name]]
        if {$chain ne ""} {
            dict lappend chains $chain $name
        }
    }
    dict for {chain names} $chains {
        lassign $chain prefix last
        if {$last < 2} continue
        set values [concat {*}[lmap name $names { dict get $leaves $name }]]
        set short [expr {$latest - $branch_spread - [tcl::mathfunc::min {*}$values]}]
        set headroom [expr {$latest - $chain_headroom - [tcl::mathfunc::max {*}$values]}]
        set slack [tcl::mathfunc::min {*}[concat {*}[lmap name $names { dict get $launch_slacks $name }]]]
        set headroom [expr {min($headroom, $slack - $setup_guard)}]
        set stage [expr {[get_property [get_pins ${prefix}_[expr {$last - 1}]/X] arrival_max_rise] \
            - [get_property [get_pins ${prefix}_[expr {$last - 2}]/X] arrival_max_rise]}]
        set count [expr {min(int(ceil($short / $stage)), int(floor($headroom / $stage)))}]
        if {$count <= 0} continue
        dict set chain_shifts $chain $count
        set shift [expr {$count * $stage}]
        foreach name $names {
            dict set leaves $name [lmap value [dict get $leaves $name] { expr {$value + $shift} }]
            dict set launch_slacks $name [lmap value [dict get $launch_slacks $name] { expr {$value - $shift} }]
        }
        puts [format "eco: %s gets %d chain buffers of %.3f ns for %d registers from %.3f to %.3f ns" \
            $prefix $count $stage [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    puts "eco: $clock has [dict size $port_leaves] leaves of north edge port registers"

    # Balance whole subtrees where they can go
    # Each net of the tree, from the clock's pin down, gets buffers for each
    # balance_step that its earliest register is short, as long as its
    # latest register stays before the clock's latest; what is still short
    # goes down to the nets below. A subtree that is early as a whole so
    # takes its buffers once, above its leaves, where balancing leaf by leaf
    # took 768 buffers on one routed design and 28 this way. Nets with a
    # macro clock pin keep their timing.
    set ::tree_leaves $leaves
    set ::tree_slacks $launch_slacks
    set ::tree_ports $port_leaves
    set ::tree_latest $latest
    set ::tree_stats [dict create]
    tree_stats [$block findNet $clock]
    balance_tree [$block findNet $clock] 0.0
}

# Time the routed design as sign-off does, from extracted parasitics
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing
slack_table eco_start

# Buffer any scan port left bare
# The clock-tree stage buffers every port, so this finds none unless a
# repair took a buffer away. A port net may also hold an antenna diode, so
# any buffer on it counts.
set buffered 0
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    set net [$block findNet $name]
    set masters [lmap pin [$net getITerms] { [[$pin getInst] getMaster] getName }]
    if {[lsearch -glob $masters sg13g2_buf_*] >= 0} continue
    $net setDoNotTouch 0
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net $name -buffer_name scan_port_buffer -net_name scan_port_net
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $port] -buffer_name scan_port_buffer -net_name scan_port_net
    }
    incr buffered
}

# Lengthen the early delay chains
# The new buffers go between the chain's last two, beside the last.
set chain_buffers 0
dict for {chain count} $chain_shifts {
    lassign $chain prefix last
    set net [$block findNet ${prefix}_[expr {$last - 1}]_net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set tail [$block findInst ${prefix}_$last]
    set kept [$tail isDoNotTouch]
    $tail setDoNotTouch 0
    foreach buffer [clock_chain $net $count $clock_chain_cell ${prefix}_balance {*}[$tail getLocation]] {
        $buffer setDoNotTouch 1
        incr chain_buffers
    }
    $tail setDoNotTouch $kept
}
puts "eco: [dict size $chain_shifts] delay chains lengthened with $chain_buffers buffers"

# Balance the early nets
# A net of registers alone gets its buffers at the centre of its registers;
# a net higher in the tree gets them beside its driver, as strong as it
# (sg13g2_buf_16 after a 16-drive cell, else sg13g2_buf_8).
set balance_buffers 0
set balanced 0
set trunks 0
foreach {name count} $early_nets {
    set net [$block findNet $name]
    set loads [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    set registers [expr {[dict exists $::tree_leaves $name] ? [llength [dict get $::tree_leaves $name]] : 0}]
    set driver [lindex [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength $loads] == $registers} {
        set xs [lmap pin $loads { lindex [[$pin getInst] getLocation] 0 }]
        set ys [lmap pin $loads { lindex [[$pin getInst] getLocation] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $loads]}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [dbu]}]
        set cell [expr {$span > $balance_wide ? $balance_wide_cell : $balance_cell}]
        for {} {$count > 0} {incr count -1} {
            lassign [clock_buffer $cell clock_balance_$balance_buffers $net $x $y] buffer net
            foreach pin $loads {
                $pin disconnect
                $pin connect $net
            }
            $buffer setDoNotTouch 1
            incr balance_buffers
        }
    } else {
        set master [[[$driver getInst] getMaster] getName]
        set cell [expr {[string match *_16 $master] ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        foreach buffer [clock_chain $net $count $cell clock_balance_trunk_$trunks {*}[[$driver getInst] getLocation]] {
            $buffer setDoNotTouch 1
            incr balance_buffers
        }
        incr trunks
    }
    incr balanced
}
puts "eco: $balanced clock nets balanced, $trunks above their leaves, with $balance_buffers buffers"

# Read the constraints again
# The port budgets hang on the mean clock arrival of each clock's registers,
# which the balance buffers have moved. Timed against the old mean, the north
# edge read 0.06 ns better here than in the finished layout, and the repairs
# below left it short.
follow_tree

# Repair slew and capacitance with a margin for sign-off's maximum RC
# Sign-off reads the capacitance at 1.12 times this extraction, and the
# routed repair below calls repair_design only where a limit is broken here,
# which left a net at 309 fF against 300 in sign-off. The slew margin of 20%
# holds every net to 0.8 ns here, under the constraints' 1.0 ns, because a
# slower edge makes its path grow fast with the wire's capacitance. In
# release 1.3 the BIST compare of slice 1's link-side collar, whose
# single-drive gates gave edges of 0.9 to 1.2 ns on up to 176 fF, read 0.53 ns
# worse at sign-off than here.
repair_design -slew_margin 20 -cap_margin 15
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco: $buffered scan ports buffered"

# Repair the nets that the routes lengthened
# The routed repair below buffers a net only where it breaks a limit in the
# flow's extraction, and the detailed router can take a net far round the
# crowded north edge: one ran 2,454 um between pins 644 um apart, with a
# 0.90 ns edge here and 1.01 ns in sign-off. The same margins as before
# routing hold such nets to 0.8 ns here, ahead of the routed repair, which
# then times the new buffers: buffered after it instead, slice 3's
# reconstruct loop kept +0.009 ns at 144 MHz, against +0.039 ns.
extract_parasitics {*}$extraction -for_timing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# Repair on the routed database
# The setup margin covers sign-off's maximum RC, 12% above the nominal extraction
# here. On it one path read 0.21 ns worse than in the flow, and in release 1.2
# a BIST compare in a link-side collar, whose weak inverters drive 180 fF,
# read 0.30 ns worse.
hold_guard 1
repair_routed 0.5 $hold_target $extraction 15 $report_dir/eco_drc.rpt
hold_guard 0


# Check the routes and antennas after the repair
file delete -force $report_dir/eco_drc.rpt
check_routes $report_dir/eco_drc.rpt
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set violations [llength [lsearch -all [split [read [set file [open $report_dir/eco_drc.rpt]]] \n] "violation type:*"]]
    close $file
}
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
puts "eco: [expr {[logic_cells $block] - $cells_before}] cells added, $violations route violations, $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 10_eco

extract_parasitics {*}$extraction -for_timing
slack_table eco
