# rawc clock trees

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
read_stage $placed_dir/6_detail_place.odb func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Rename nets that share a name with an instance
# The scan enable tree names each buffer and its output net alike, which the
# final Verilog netlist cannot hold, since a module keeps one name space for
# both.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "clock tree: $renamed nets renamed apart from their drivers"

# Buffer the ports
# Every signal port gets a buffer of its own between the pin and the logic,
# except the clocks, which the tree drives. The constraints find a scan
# port's flop through its buffer. A buffer that placement's repair put on a
# port net stands where its loads are, not at the pin, so the port still
# gets its own.
set buffered 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output}} continue
    if {[string match clk_* $name]} continue
    set net [$block findNet $name]
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match port_buffer* [[[lindex $pins 0] getInst] getName]]} continue
    if {[get_property $port direction] eq "input"} {
        set kept [lmap pin $pins { expr {[[$pin getInst] isDoNotTouch] ? [$pin getInst] : [continue]} }]
        foreach inst $kept {
            $inst setDoNotTouch 0
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -net $name -buffer_name port_buffer -net_name port_net
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $port] -buffer_name port_buffer -net_name port_net
    }
    incr buffered
}
detailed_placement
puts "clock tree: $buffered ports buffered"

# Keep the port buffers at their pins
# A repair that takes a port buffer away leaves the port driving a long wire
# to a buffer placed far inside, and the timing model of such a port then
# differs from the block by more than the hand-off allows.
set kept 0
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "clock tree: $kept port buffers kept from repair"

# Find the slice clock gates
# The other gates (BIST collars, rate-buffer sides, settings, header and BIST
# controller) stay where placement put them, beside their registers.
set slice_gates {}
set unit_gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    if {[string match *.u_slice.u_clock_gate.u_cell [get_full_name $gate]]} {
        lappend slice_gates $gate
    } else {
        lappend unit_gates $gate
    }
}
puts "clock tree: [llength $slice_gates] slice clock gates, [llength $unit_gates] unit clock gates"
if {[llength $slice_gates] != 4} {
    error "clock tree: expected 4 slice clock gates, found [llength $slice_gates]"
}

# Place the slice clock gates
# Each gate stands in the south channel of its column, 40 um from the clock
# pins of its first two row buffers, so that their branch is short.
foreach gate $slice_gates {
    set inst [sta::sta_to_db_inst $gate]
    set slice [string range [$inst getName] 0 [string first .u_clock_gate [$inst getName]]-1]
    set edges {}
    foreach macro [$block getInsts] {
        if {[string first $slice.u_row_buffer [$macro getName]] == 0 && [string match *u_macro [$macro getName]]} {
            set box [$macro getBBox]
            set column [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend edges [$box yMin] [$box yMax]
        }
    }
    set edges [lsort -integer $edges]
    $inst setLocation $column [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# Take the macro clock pins off the trees
set macro_clocks {}
foreach macro [$block getInsts] {
    if {![string match RM_* [[$macro getMaster] getName]]} continue
    foreach pin [$macro getITerms] {
        if {[string match *CLK [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            dict lappend macro_clocks [list [$macro getName] [[$pin getNet] getName]] [[$pin getMTerm] getName]
            $pin disconnect
        }
    }
}

# Build the register delay chains
# The registers' branch below the point where a macro branch leaves carries
# the lead, so each slice gate and the clk_link pin drive their registers
# through a chain of buffers. clk_pix gets a single buffer at its pin, which
# keeps the rate buffers' branches off the tree that the tree builder makes.
set structure {}
set gate_splits {}
foreach gate $slice_gates {
    set inst [sta::sta_to_db_inst $gate]
    set slice [string range [$inst getName] 0 [string first .u_clock_gate [$inst getName]]-1]
    set chain [clock_chain [[$inst findITerm GCLK] getNet] $gate_delay_buffers $clock_chain_cell \
        [string map {\\ "" [ _ ] "" . _} $slice]_register_delay {*}[$inst getLocation]]
    dict set gate_splits $slice [lindex $chain 0]
    lappend structure {*}$chain
}
lappend structure {*}[clock_chain [$block findNet clk_pix] 1 $clock_root_cell clk_pix_register_root {*}[port_point clk_pix]]
lappend structure {*}[clock_chain [$block findNet clk_link] $link_delay_buffers $clock_chain_cell \
    clk_link_register_delay {*}[port_point clk_link]]

# Build the macro branches
# The row buffers hang on their slice gate: the first two tiers on a buffer
# after the chain's first stage, the far tier on a buffer of its own straight
# from the gate, since its wire runs round the macros. Each rate-buffer port
# leaves its clock pin through a buffer there and one beside the macro.
set branches {}
set macro_branches {}
foreach {key pins} $macro_clocks {
    lassign $key name net
    set macro [$block findInst $name]
    set label [string map {\\ "" [ _ ] "" . _} $name]_[lindex [split [lindex $pins 0] _] 0]_clock
    if {[string match *u_row_buffer* $name]} {
        set slice [string range $name 0 [string first .u_row_buffer $name]-1]
        set gate [$block findInst $slice.u_clock_gate.u_cell]
        lassign [$gate getLocation] x y
        set box [$macro getBBox]
        if {abs([$box yMin] - $y) < 150000 || abs([$box yMax] - $y) < 150000} {
            if {![dict exists $branches $slice]} {
                set split [[[dict get $gate_splits $slice] findITerm X] getNet]
                lassign [clock_buffer $clock_root_cell [string map {\\ "" [ _ ] "" . _} $slice]_row_buffer_clock $split $x [expr {$y + 3780}]] buffer branch
                lappend structure $buffer
                dict set branches $slice $branch
            }
            set branch [dict get $branches $slice]
        } else {
            lassign [clock_buffer $clock_root_cell $label [[$gate findITerm GCLK] getNet] $x [expr {$y - 3780}]] buffer branch
            lappend structure $buffer
        }
    } else {
        set port [expr {$net eq "clk_link" ? "clk_link" : "clk_pix"}]
        lassign [clock_buffer $clock_root_cell ${label}_root [$block findNet $port] {*}[port_point $port]] root trunk
        lassign [clock_buffer $clock_chain_cell $label $trunk {*}[pin_edge $macro]] buffer branch
        lappend structure $root $buffer
    }
    lappend macro_branches [list $name $pins [$branch getName]]
}
foreach inst $structure {
    $inst setDoNotTouch 1
}
detailed_placement
puts "clock tree: [llength $structure] structure cells placed"

# Build the register trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay at
# eight sinks. The skew bound keeps the tree builder from spending skew on
# timing.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none

# Buffer the long wires of the trees
# A gated tree can join clusters that lie far apart. In release 1.6's first
# layout one sg13g2_buf_16 of a BIST collar's tree drove 544 fF of wire, and
# the leaves behind it came 0.4 ns after the rest of clk_pix.
repair_clock_nets
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock tree: [llength $gates] clock gates kept"
if {[llength $gates] != [llength $slice_gates] + [llength $unit_gates]} {
    error "clock tree: expected [expr {[llength $slice_gates] + [llength $unit_gates]}] clock gates, found [llength $gates]"
}

# Connect the macros to their branches
foreach item $macro_branches {
    lassign $item name pins net
    foreach pin $pins {
        [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
    }
}
detailed_placement

# Time the ports against the built tree
follow_tree
estimate_parasitics -placement
slack_table cts
macro_hold cts
clock_report cts

# Repair setup, then hold, with more hold margin at the macros and inputs
hold_guard 1
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_target
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
puts "clock tree: hold repair added $hold_buffers cells"
detailed_placement
check_placement
estimate_parasitics -placement
hold_guard 0
slack_table cts_repaired
macro_hold cts_repaired
clock_report cts_repaired

# Check the port registers against the clock window
# Sign-off holds every register on a port path to 3% of the period or 500 ps
# of its clock's mean arrival, since the block has macros.
set window [open $report_dir/port_window_cts.txt w]
foreach {clock ports period} [list clk_pix {pix_*} $::env(PIX_PERIOD_NS) clk_link {link_*} $::env(LINK_PERIOD_NS)] {
    set limit [expr {max(0.03 * $period, 0.5)}]
    set flops {}
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
        catch {lappend flops [get_full_name [get_cells -of_objects $pin]]}
    }
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only] {
        catch {lappend flops [get_full_name [get_cells -of_objects $pin]]}
    }
    dict for {scene latencies} [::clock_arrival::sinks $clock] {
        set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
        set worst 0.0
        dict for {pin latency} $latencies {
            if {[get_full_name [get_cells -of_objects $pin]] in $flops} {
                set worst [expr {max($worst, abs($latency - $mean))}]
            }
        }
        set line [format "%-9s %-11s mean %.3f ns, port registers within %.3f ns (limit %.3f)" $clock $scene $mean $worst $limit]
        puts $window $line
        puts "port window: $line"
    }
}
close $window

set cells_after [llength [$block getInsts]]
puts "clock tree: [expr {$cells_after - $cells_before}] cells added, $cells_after in all"
save_stage 7_cts
