# rawc flow settings

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist build/synth/rawc.v
set result_dir build/pnr
set report_dir build/pnr/reports
set_thread_count 6
set stage_start [clock seconds]

# Libraries
# The cells' views come from the flow's platform, whose technology LEF names
# the via rules that sign-off reads the DEF with.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set row_buffer RM_IHPSG13_1P_512x32_c2_bm_bist
set rate_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lefs {}
set macro_libs {}
foreach macro [list $row_buffer $rate_buffer] {
    lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
    lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Floorplan
# The outline is fixed at RTL freeze from the frozen netlist's placed cell
# area, scan flops, port buffers, ties and repair included: 797,908 um2 after
# detailed placement. The macros with 10 um halos take 12 x 436.64 x 211.34
# plus 4 x 705.49 x 239.77, that is 1,783,976 um2. At 52% of the free area the
# core is 797,908 / 0.52 + 1,783,976 = 3,318,414 um2, or 2,304.2 x 1,440.1 um
# at 1.6:1. Snapped to 4,801 sites of 0.48 um and 381 rows of 3.78 um, the
# core is 2,304.48 x 1,440.18 um (1.600:1), and those cells fill 52.0% of its
# free area.
set site CoreSite
set site_width 0.48
set row_pitch 3.78
set core_width 2304.48
set core_height 1440.18
set core_margin_x 10.08
set core_margin_y 11.34
set placed_area_frozen 797908
set utilization_target 0.52

# Macro bands
# South band, from the south core edge: a halo, tier 1 flipped with its pins
# north, an 80 um channel, tier 2 upright with its pins south, two halos, and
# tier 3 flipped with its pins north. One column per slice, centred in its
# stripe. North band, from the north core edge: a 40 um channel, slices 1 and 2
# flipped with their pins north, two halos, slices 0 and 3 upright with their
# pins south, and a 60 um channel above the middle band.
set halo 10.0
set south_channel 80.0
set north_channel 40.0
set middle_channel 60.0
set rate_buffer_gap 40.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
# Each rail gets a 5.2 um Metal5 strap every 22.68 um (six rows), 22.9% of the
# layer over the whole width. Every strap is centred on a Metal1 rail of its
# own net, so it clears by 0.87 um the stacks that join the other net's rails
# to TopMetal1. TopMetal1 straps run north-south and meet the rails and the
# Metal5 straps. The collectors along the west and east edges carry the six
# taps of each rail.
set metal5_width 5.2
set metal5_pitch 22.68
set topmetal1_width 8.0
set topmetal1_pitch 80.0
set collector_width 20.0
set collector_spacing 4.0
set tap_length 20.0
set tap_heights [list [expr {1.0 / 6}] 0.5 [expr {5.0 / 6}]]

# Placement
# Repairs use no latch (sg13g2_dlh*, sg13g2_dll*), but hold repair may take
# the delay cells sg13g2_dlygate4sd*, which give more delay for their area
# than a chain of sg13g2_buf_1.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdfbbp_1
    sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}
set place_density 0.62
# Each tie cell drives at most this many pins, Liberty's fanout limit.
set tie_loads 8
# A tie's pins lie within this many um from west to east.
set tie_run 80.0
# Hold repairs work to hold_margin past the constraints' uncertainty, which
# they add to it, and aim at hold_target, just under 0, so that they pad no
# end that meets it for crosstalk, which sign-off does not time.
set hold_margin 0.02
set hold_target -0.001
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Spare cells
# The 14 groups of the main set hold each kind in the count given, so a
# slice's two groups hold 64 gates and 16 flops (Floorplan, Spare cells). A
# spare is named spare_<group>_<kind>_<n> and a tie spare_<group>_tie_hi_<n>
# or spare_<group>_tie_lo_<n>, with n counting from 0 within the group. The
# flow and the metal-only ECO stage both read the set from here.
set spare_kinds {
    inv      sg13g2_inv_2      6
    buf      sg13g2_buf_4      4
    nand2    sg13g2_nand2_1    5
    nor2     sg13g2_nor2_1     5
    a21oi    sg13g2_a21oi_1    3
    o21ai    sg13g2_o21ai_1    3
    mux2     sg13g2_mux2_1     2
    xor2     sg13g2_xor2_1     2
    xnor2    sg13g2_xnor2_1    2
    sdfrbpq  sg13g2_sdfrbpq_1  8
}
set spare_groups {
    s0_pipe s1_pipe s2_pipe s3_pipe
    s0_rate s1_rate s2_rate s3_rate
    shared_south shared_middle
    link_0 link_1 link_2 link_3
}
set spare_tie_fanout 8
set spare_rows 6
set spare_spread 60.0

# Reach by drive
# Each kind may stand as far from a cell as its own drive carries one load
# within the metal-only ECO margin, at this input transition.
set spare_input_slew 0.5
# Groups are placed this far inside the reach, for the spread of a group and
# for the cells that legalization and repair move or add after the spares.
# Repair's buffers on wires over 1,000 um came to 16 um beyond a 20 um margin.
set spare_reach_margin 40.0

# XOR-rich groups by the status unit
# One on each half of the status set: the unit's registers and clock gate,
# the drivers of their data inputs, and the cells of their fan-in cone that
# drive nothing else. Further groups, named status_<n> in the order placed,
# go where the two leave a cell of the set short of the minimum. The flops
# hang behind the clock gates of the named units' registers, in the order and
# count given.
set spare_status_kinds {
    inv      sg13g2_inv_2      4
    buf      sg13g2_buf_4      4
    nand2    sg13g2_nand2_1    6
    nor2     sg13g2_nor2_1     6
    a21oi    sg13g2_a21oi_1    3
    o21ai    sg13g2_o21ai_1    3
    xor2     sg13g2_xor2_1     6
    xnor2    sg13g2_xnor2_1    6
    sdfrbpq  sg13g2_sdfrbpq_1  8
}
set spare_status_groups {status_west status_east}
set spare_status_unit u_status
set spare_status_branches {u_status 4 u_config 4}
set spare_status_rows 7
# Each cell of the status set has at least this many of each kind within the
# kind's reach, xor counting xor2 and xnor2 together.
set spare_status_minimum {xor 12 nand2 6 nor2 6 a21oi 3 o21ai 3 buf 4}

# Reach groups
# Small groups of the short-reach kinds fill the places that the groups above
# leave beyond the o21ai reach, placed one at a time where they cover most
# cells. They are named reach_<n> in the order placed.
set spare_reach_kinds {
    buf      sg13g2_buf_4      2
    nand2    sg13g2_nand2_1    2
    nor2     sg13g2_nor2_1     2
    a21oi    sg13g2_a21oi_1    2
    o21ai    sg13g2_o21ai_1    2
    xor2     sg13g2_xor2_1     2
    xnor2    sg13g2_xnor2_1    2
}
set spare_reach_rows 4
set spare_reach_bin 20.0
# Every signal pin counts as a strip this deep, for the port and hold buffers
# added after placement.
set spare_port_depth 40.0

# Scan
# Chains 0 to 5 shift on clk_pix and chains 6 and 7 on clk_link, as the
# constraints time their ports (Architecture, Scan).
set scan_chains 8
set scan_chain_clocks {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_link clk_link}
set scan_flop_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stage *_sync.stage1*

# Clock trees
# Six buffers after each slice gate and six after the clk_link pin give the
# registers' branches the lead over the macro branches (Floorplan, Clock
# structure). The slice chains are the longest branch of clk_pix, to which
# the tree builder pads every other, so each buffer of theirs adds 0.1 ns to
# the whole clock's latency.
set clock_chain_cell sg13g2_buf_8
set clock_root_cell sg13g2_buf_16
set gate_delay_buffers 6
set link_delay_buffers 6
# Registers that lie further than branch_spread before the latest, in
# sign-off's extraction of the routed design, are raised by balance buffers,
# as high in the tree as the registers below can all take them. The routed
# repairs that follow, and the buffers' own delays, moved the spread by up to
# 0.03 ns, which leaves the plan's 0.25 ns. The balance
# buffers of leaves are small, because every one of them switches in each
# clock cycle: as sg13g2_buf_8 the first 878 of them took 10.5 mW at the virus.
set branch_spread 0.21
# The leaves of the north edge's port registers are brought closer, to within
# port_spread of the latest, so that they stay at the mean arrival of
# clk_link's registers once the others are balanced.
set port_spread 0.10
# A delay chain whose registers all come early gets more chain buffers first,
# as long as its latest register stays chain_headroom before its clock's
# latest, which covers the routed repairs' movement of the spread.
set chain_headroom 0.02
# A leaf whose registers span more than balance_wide um gets the larger cell,
# which keeps the clock pins' slew within sign-off's 150 ps at typical.
set balance_cell sg13g2_buf_2
set balance_wide 40.0
set balance_wide_cell sg13g2_buf_4
set balance_step 0.12
# A buffer above the leaves, beside its net's driver, delays its subtree by
# about trunk_step, as a delay chain's sg13g2_buf_8 stage does.
set trunk_step 0.10
# No register is raised by more than its launched paths' worst setup slack,
# read on sign-off's extraction of the routed design, less setup_guard.
set setup_guard 0.05
# A clock buffer whose edge at slow exceeds clock_slew_limit in sign-off's
# extraction of the routed design takes the next stronger cell first. The
# next slowest edge of the trees was 0.20 ns.
set clock_slew_limit 0.25
# At a register's clock pin the edge at slow stays within clock_pin_slew_limit:
# sign-off holds those pins to 150 ps at typical, which is about 0.19 ns at
# slow, and a far register of one leaf once had 0.219 ns there.
set clock_pin_slew_limit 0.18
# Registers more than outlier_gap after their clock's 99.5th percentile set no
# latest for the balancing.
set outlier_gap 0.10
