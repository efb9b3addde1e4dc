# rawc synthesis
# Called as: gatesyn tools/synth.tcl OUT_DIR GROUP_SIZE THREADS SDC RTL_FILES...
# A GROUP_SIZE of "default" keeps the RTL's own value.

lassign $argv out_dir group_size threads sdc
set rtl_files [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $threads

# Read the slow corner, cells first since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $srams/lef/$macro.lef
}

# Bar cells that the layout adds or that must not appear
# Scan flops, delay cells and antenna diodes come from the layout steps. Only
# the flops with a single output stay, so that the layout's scan swap maps
# each to its twin (sg13g2_sdfrbpq). Clock gates come only from the RTL's own
# instances.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_buf_16 sg13g2_inv_16
}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design
set_reset_inputs {rst_pix_n rst_link_n}
if {$group_size eq "default"} {
    read_rtl -top rawc {*}$rtl_files
} else {
    read_rtl -top rawc -parameter GROUP_SIZE=$group_size {*}$rtl_files
}
# The constraints take the functional periods of the speed grade from the
# environment, and the reader would only warn without them
foreach name {PIX_PERIOD_NS LINK_PERIOD_NS} {
    if {![info exists ::env($name)]} {
        error "synthesis: $name is not set; the speed grade gives the functional periods"
    }
}
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/rawc.v
write_hints $out_dir/hints

# Report area and slack per clock
report_results
report_cell_usage
foreach clock {clk_pix clk_link} {
    puts "worst slack $clock"
    report_checks -to [get_clocks $clock] -path_count 1 -digits 3 -format end
}
report_checks -path_count 20 -digits 3 -format end
report_checks -path_count 5 -digits 3
report_estimate -path_count 4
