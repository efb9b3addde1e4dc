# rawc floorplan

source flow/settings.tcl
source flow/procs.tcl

# Read the design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design rawc
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Make the die and core
set core_x $core_margin_x
set core_y $core_margin_y
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_x $core_y $core_right $core_top]

# Make the routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by master and hierarchy
set block [ord::get_db_block]
set dbu [dbu]
set row_buffers {}
set rate_buffers {}
set found 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $row_buffer && [regexp {g_slice\\?\[(\d)\\?\].*g_memory\\?\[(\d)\\?\]} $name -> slice tier]} {
        dict set row_buffers $slice $tier $inst
        incr found
    } elseif {$master eq $rate_buffer && [regexp {g_slice\\?\[(\d)\\?\]} $name -> slice]} {
        dict set rate_buffers $slice $inst
        incr found
    }
}
if {$found != 16 || [dict size $rate_buffers] != 4 || [llength [concat {*}[dict values $row_buffers]]] != 24} {
    error "floorplan: expected 12 row buffers and 4 rate buffers by hierarchy"
}

# Place the row buffers, one column per slice
set row_width [macro_width $row_buffer]
set row_height [macro_height $row_buffer]
set stripe [expr {$core_width / 4.0}]
set tier_y [list \
    [snap_up $halo $row_pitch] \
    [snap_up [expr {$halo + $row_height + $south_channel}] $row_pitch]]
lappend tier_y [snap_up [expr {[lindex $tier_y 1] + $row_height + 2 * $halo}] $row_pitch]
set tier_orient {MX R0 MX}
for {set slice 0} {$slice < 4} {incr slice} {
    set x [snap_up [expr {$slice * $stripe + ($stripe - $row_width) / 2.0}] $site_width]
    for {set tier 0} {$tier < 3} {incr tier} {
        set inst [dict get $row_buffers $slice $tier]
        place_macro -macro_name [$inst getName] -exact \
            -location [list [expr {$core_x + $x}] [expr {$core_y + [lindex $tier_y $tier]}]] \
            -orientation [lindex $tier_orient $tier]
    }
}
set south_band_top [expr {[lindex $tier_y 2] + $row_height + $halo}]

# Place the rate buffers, a 2 x 2 array centred on the north edge
set rate_width [macro_width $rate_buffer]
set rate_height [macro_height $rate_buffer]
set array_x [snap_up [expr {($core_width - 2 * $rate_width - $rate_buffer_gap) / 2.0}] $site_width]
set east_x [snap_up [expr {$array_x + $rate_width + $rate_buffer_gap}] $site_width]
set north_y [snap_down [expr {$core_height - $north_channel - $rate_height}] $row_pitch]
set south_y [snap_down [expr {$north_y - 2 * $halo - $rate_height}] $row_pitch]
foreach {slice x y orient} [list 1 $array_x $north_y MX 2 $east_x $north_y MX 0 $array_x $south_y R0 3 $east_x $south_y R0] {
    set inst [dict get $rate_buffers $slice]
    place_macro -macro_name [$inst getName] -exact \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient
}
set north_band_bottom [expr {$south_y - $middle_channel}]

# Keep the halos free of cells
foreach inst [concat [dict values $rate_buffers] {*}[lmap slice [dict keys $row_buffers] { dict values [dict get $row_buffers $slice] }]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu - $halo}]
    set y0 [expr {[$box yMin] / $dbu - $halo}]
    set x1 [expr {[$box xMax] / $dbu + $halo}]
    set y1 [expr {[$box yMax] / $dbu + $halo}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the south pins under their slices
# Each slice's pixel pair enters centred in the part of its stripe east of its
# row-buffer column, and the marks and the clock at the centre of the edge.
set pin_step 2.4
set gap [expr {($stripe - $row_width) / 2.0}]
for {set slice 0} {$slice < 4} {incr slice} {
    set x [expr {$core_x + ($slice + 0.5) * $stripe + $row_width / 2.0 + ($gap - 23 * $pin_step) / 2.0}]
    for {set bit 0} {$bit < 24} {incr bit} {
        set index [expr {24 * $slice + $bit}]
        place_pin -pin_name "pix_data\[$index\]" -layer $pin_layer_vertical \
            -location [list [expr {$x + $bit * $pin_step}] 0] -force_to_die_boundary
    }
}
set centre [expr {$core_x + $core_width / 2.0}]
place_pin -pin_name clk_pix -layer $pin_layer_vertical -location [list $centre 0] -force_to_die_boundary
foreach name {pix_valid pix_line pix_frame} offset {-12.0 12.0 24.0} {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$centre + $offset}] 0] -force_to_die_boundary
}

# Place the north pins over their lanes
# Lanes 0 and 3 leave from the corners beside the rate-buffer array, lanes 1
# and 2 from the channel over the northern pair.
set die_top [expr {$core_top + $core_margin_y}]
set lane_x [list \
    [expr {$core_x + $array_x / 2.0}] \
    [expr {$core_x + $array_x + $rate_width / 2.0}] \
    [expr {$core_x + $east_x + $rate_width / 2.0}] \
    [expr {$core_x + ($east_x + $rate_width + $core_width) / 2.0}]]
for {set lane 0} {$lane < 4} {incr lane} {
    set x [expr {[lindex $lane_x $lane] - 8 * $pin_step}]
    for {set bit 0} {$bit < 16} {incr bit} {
        set index [expr {16 * $lane + $bit}]
        place_pin -pin_name "link_data\[$index\]" -layer $pin_layer_vertical \
            -location [list [expr {$x + $bit * $pin_step}] $die_top] -force_to_die_boundary
    }
    place_pin -pin_name "link_valid\[$lane\]" -layer $pin_layer_vertical \
        -location [list [expr {$x + 16 * $pin_step}] $die_top] -force_to_die_boundary
}
place_pin -pin_name clk_link -layer $pin_layer_vertical -location [list $centre $die_top] -force_to_die_boundary
place_pin -pin_name link_hold -layer $pin_layer_vertical -location [list [expr {$centre + 12.0}] $die_top] -force_to_die_boundary

# Place the test and reset pins on the west edge, beside the middle band
set y [expr {$core_y + ($south_band_top + $north_band_bottom) / 2.0 - 40.0}]
foreach name {rst_pix_n rst_link_n test_mode scan_en} {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 4.0}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location [list 0 [expr {$y + 2.0}]] -force_to_die_boundary
    set y [expr {$y + 6.0}]
}

save_stage 1_floorplan
