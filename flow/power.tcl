# rawc power grid

source flow/settings.tcl
source flow/procs.tcl
read_design 2_scan_swap

# Connect the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the Metal1 rails, the TopMetal1 straps and the collectors
define_pdn_grid -name rails -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins

set collector_span [expr {2 * $collector_width + $collector_spacing}]
set strap_start [expr {$collector_span + $topmetal1_pitch / 4.0}]
# Stop the last pair a quarter pitch short of the east collectors, as the
# first pair starts a quarter pitch past the west ones.
set strap_last [expr {$core_width - $collector_span - $topmetal1_pitch / 4.0 - $topmetal1_pitch / 2.0}]
set strap_count [expr {int(($strap_last - $strap_start) / $topmetal1_pitch) + 1}]
add_pdn_stripe -grid rails -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -offset $strap_start \
    -number_of_straps $strap_count
add_pdn_stripe -grid rails -layer TopMetal1 -width $collector_width -spacing $collector_spacing \
    -pitch [expr {$core_width - $collector_span}] -offset 0 -number_of_straps 2
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# Build the first pass quietly about the macros, which join in the second
suppress_message PSM 39
suppress_message PSM 9098
pdngen -skip_trim
unsuppress_message PSM 39
unsuppress_message PSM 9098

# Lay the Metal5 straps over the whole width, macros included
# The rails and the Metal5 straps both run east-west and never cross, which
# pdngen's channel repair refuses in one grid, so the straps come in a second
# pass. Each strap is centred on a rail of its own net (pdngen's offset is to
# the centre), which keeps it clear of the stacks from the other net's rails.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -offset $row_pitch
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Strap the macros' Metal4 supply pins with the Metal5 grid above them
define_pdn_grid -name macros -macro -cells [list $row_buffer $rate_buffer] -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}
suppress_message PDN 200
pdngen -skip_trim
unsuppress_message PDN 200

# Draw again the Metal5 straps that pdngen dropped or cut short
# In the bands without macros, and at the collectors, each strap lies on the
# first pass's stacks from its own rails to TopMetal1, which pdngen does not
# count as a connection, so it drops the strap there. Drawn as a plain stripe
# over the whole width, the strap joins TopMetal1 through those stacks, and
# the grid check below proves it.
set block [ord::get_db_block]
set dbu [dbu]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set redrawn 0
foreach net_name {VDD VSS} first [list $row_pitch [expr {$row_pitch + $metal5_pitch / 2.0}]] {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set present {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape getTechLayer] eq $metal5 && [$shape getDX] >= round($core_width * $dbu) && [$shape getDY] >= round($metal5_width * $dbu)} {
                lappend present [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    for {set centre $first} {$centre + $metal5_width / 2.0 <= $core_height} {set centre [expr {$centre + $metal5_pitch}]} {
        set y [expr {round(($core_margin_y + $centre) * $dbu)}]
        if {$y in $present} continue
        set half [expr {round($metal5_width * $dbu / 2.0)}]
        odb::dbSBox_create $swire $metal5 [expr {round($core_margin_x * $dbu)}] [expr {$y - $half}] \
            [expr {round(($core_margin_x + $core_width) * $dbu)}] [expr {$y + $half}] STRIPE
        incr redrawn
    }
}
puts "power grid: $redrawn Metal5 straps drawn again"

# Add the six taps of each rail on the collectors
set block [ord::get_db_block]
set dbu [dbu]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} column {0 1} {
    set net [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set west [expr {$core_margin_x + $column * ($collector_width + $collector_spacing)}]
    set east [expr {$core_margin_x + $core_width - $collector_span + $column * ($collector_width + $collector_spacing)}]
    foreach x [list $west $east] {
        foreach share $tap_heights {
            set y [expr {$core_margin_y + $share * $core_height - $tap_length / 2.0}]
            set pin [odb::dbBPin_create $term]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
                [expr {round(($x + $collector_width) * $dbu)}] [expr {round(($y + $tap_length) * $dbu)}]
            puts "tap $net_name TopMetal1 [format %.2f [expr {$x + $collector_width / 2.0}]] [format %.2f [expr {$y + $tap_length / 2.0}]]"
        }
    }
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power
