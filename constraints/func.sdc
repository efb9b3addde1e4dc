# rawc functional mode

# Functional periods of the speed grade (Architecture, Speed grades): each
# sign-off configuration gives them as mode variables, and the build exports
# them for the layout it makes. A run without them stops here.
foreach name {PIX_PERIOD_NS LINK_PERIOD_NS} {
    if {![info exists ::env($name)]} {
        error "constraints: $name is not set; the speed grade gives the functional periods"
    }
}
set pix_period $::env(PIX_PERIOD_NS)
set link_period $::env(LINK_PERIOD_NS)
set crossing_bound [expr {min($pix_period, $link_period)}]

# Pixel clock
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Link clock
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup 0.24 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# Hold scan and test control off, as functional use requires
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Neighbour drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_pix clk_link}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pix_data* pix_valid pix_line pix_frame link_hold}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_pix_n rst_link_n test_mode scan_en scan_in*}]

# Neighbour loads
set_load 0.050 [get_ports {link_data* link_valid*}]
set_load 0.010 [get_ports scan_out*]

# Transition limit
# Every net is held to 1.0 ns, well inside the 2.507 ns over which the
# Liberty's tables run (Floorplan, Data transitions).
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# South edge, clk_pix
set pix_outside [at_mean_arrival clk_pix]
set pix_inputs [get_ports {pix_data* pix_valid pix_line pix_frame}]
set_input_delay {*}$pix_outside -max [expr {0.45 * $pix_period}] $pix_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_inputs

# North edge, clk_link
set link_outside [at_mean_arrival clk_link]
set_input_delay {*}$link_outside -max [expr {0.65 * $link_period}] [get_ports link_hold]
set_input_delay {*}$link_outside -min 0.0 [get_ports link_hold]
set_output_delay {*}$link_outside -max [expr {0.65 * $link_period}] [get_ports {link_data* link_valid*}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {link_data* link_valid*}]

# West edge, resets
# The resets are asynchronous and enter two-flop synchronizers in both
# domains. The delays below only give their paths a launch clock. Bound them
# by the shorter period so that the synchronizers see a whole cycle of
# settling, and leave hold unchecked, since the resets change at any time.
set resets [get_ports {rst_pix_n rst_link_n}]
set_input_delay {*}$pix_outside 0.0 $resets
set_input_delay {*}$link_outside 0.0 -add_delay $resets
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# West edge, scan data
# The chains carry no data here, since this mode holds scan_en low, but their
# end flops are timed all the same, at the share of the period that shift mode
# gives the scan ports.
# Chains 0 to 5 shift on clk_pix and chains 6 and 7 on clk_link, as the
# scan architecture fixes before stitching, so each scan port is timed
# against its chain's clock. A scan port that no chain claims stops the
# constraints.
set scan_clocks {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_link clk_link}
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> side chain] || $chain >= [llength $scan_clocks]} {
        error "scan port $name: no chain claims it"
    }
    set direction [expr {$side eq "in" ? "input" : "output"}]
    set clock [string range [lindex $scan_clocks $chain] 4 end]
    set period [set ${clock}_period]
    set_${direction}_delay {*}[set ${clock}_outside] -max [expr {0.4 * $period}] $port
    set_${direction}_delay {*}[set ${clock}_outside] -min 0.0 $port
}

# Clock crossings
# The clocks are asynchronous but share no clock group, so a path between them
# that skips a synchronizer is timed as a synchronous path and fails. Only the
# first stages of the rate buffers' Gray pointer synchronizers and of the
# collars' BIST start, done and fail synchronizers are bounded, by the shorter
# functional period (8.0 ns at 120 MHz, 6.667 ns at 144 MHz), with clock
# latency ignored and no hold check, which has no meaning between unrelated
# edges. The stages are found by their instance names, which synthesis and the
# layout keep.
set link_first_stages [get_pins -of_objects [get_cells {*.u_write_sync.stage1* *.u_start_sync.stage1*}] -filter "name == D"]
set pix_first_stages [get_pins -of_objects [get_cells {*.u_sent_sync.stage1* *.u_done_sync.stage1* *.u_fail_sync.stage1*}] -filter "name == D"]

# Bound the write pointers and BIST starts into clk_link
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to $link_first_stages
set_false_path -hold -from [get_clocks clk_pix] -to $link_first_stages

# Bound the sent pointers and BIST done and fail flags into clk_pix
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to $pix_first_stages
set_false_path -hold -from [get_clocks clk_link] -to $pix_first_stages
