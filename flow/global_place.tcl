# rawc global placement and scan stitching

source flow/settings.tcl
source flow/procs.tcl
read_design 3_power

# Place globally for timing
set_dont_use $dont_use_cells
global_placement -timing_driven -density $place_density -random_seed 1
save_stage 4_global_place

# Add the spare cells in their groups, ahead of the chains that take their flops
source flow/spares.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl
save_stage 5_scan_stitch
