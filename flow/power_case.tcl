# rawc power of one case

source flow/settings.tcl
set_thread_count 4
set out $::env(POWER_OUT)

# Read the typical corner
# This session defines no clock, so the macros' clock-to-output arcs would
# launch nothing and the nets behind the macros would get no slew and no
# switching power. Copies of the macro views with those arcs made
# combinational give them both, as in sign-off.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $row_buffer $rate_buffer] {
    set source [open $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib]
    set text [read $source]
    close $source
    regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
    set copy [open $out/${macro}_typ.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $out/${macro}_typ.lib
}

# Read the final layout and its parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Take the port drivers and loads, and the activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Write each instance's power and each pin left without activity
set table [open $out/instances.tsv w]
set left [open $out/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        puts "power case: no Liberty for $cell"
        continue
    }
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst $scene]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "saif"} {
            puts $left [get_full_name $pin]
        }
    }
}
close $table
close $left
puts "power case: $pins pins"

report_power
puts "power case: done"
