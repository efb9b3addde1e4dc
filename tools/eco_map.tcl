# Spare-cell mapping of an ECO cone
# Called as: gatesyn tools/eco_map.tcl OUT_NETLIST CONE_MODULE ALLOWED_MASTERS THREADS

lassign $argv out_netlist module_file allowed threads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Allow the spare masters alone
# The mapper stops without an inverter, a buffer and a two-input NAND or NOR,
# so the stage always names one of each, and it stops on a constant without a
# tie cell. A tie cell here stands for a spare tie net in the layout.
set_dont_use sg13g2_*
unset_dont_use [concat $allowed sg13g2_tiehi sg13g2_tielo]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none

read_rtl -top eco_cone $module_file
synthesize -goal area
write_netlist $out_netlist
report_cell_usage
