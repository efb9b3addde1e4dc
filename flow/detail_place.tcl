# rawc repair and detailed placement

source flow/settings.tcl
source flow/procs.tcl
read_design 5_scan_stitch
set_dont_use $dont_use_cells

# Repair slew, load and fanout
# The margins keep long wires out of the table's far corner, where the slow
# corner's delays grow fastest. No wire runs unbuffered over 1,000 um,
# because the repair judges slew at the driver: the BIST command nets of
# 2,340 um on an inv_4 read 0.57 ns there and 1.23 ns at their far load in
# sign-off, where 1,000 um of Metal3 adds about 0.15 ns.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 1000

# Repair setup from estimated wires
repair_timing -setup -repair_tns 100

# Legalize, then repair what legalization moved
# Cells crowded into the channel at the north edge move up to 270 um in the
# first legalization, which costs the rate buffers' write paths most of a
# nanosecond, so a second repair follows.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# Check that every supply pin reaches the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_detail_place
write_verilog $result_dir/6_detail_place.v
