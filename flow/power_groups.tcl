# rawc power groups

source flow/settings.tcl
set_thread_count 4
set out $::env(POWER_OUT)

# Read the typical corner and the final database
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $row_buffer $rate_buffer] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

# Read the functional constraints with the clock trees propagated
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Keep the port drivers and loads for the power sessions
# Those sessions define no clock, because the timer would otherwise run every
# clock pin at its clock's rate, also behind a closed gate.
write_sdc -digits 9 $out/mode.sdc
set mode [open $out/mode.sdc]
set text [string map {"\\\n" " "} [read $mode]]
close $mode
set ports [open $out/ports.sdc w]
foreach line [split $text \n] {
    if {[regexp {^set_(load|drive|driving_cell|input_transition) .*\[get_ports } $line]} {
        puts $ports $line
    }
}
close $ports

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# List the clocks
set table [open $out/groups.tsv w]
foreach clock [all_clocks] {
    puts $table "clock\t[get_name $clock]\t[get_property $clock period]"
}

# Mark registers by clock and clock network cells
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
        puts $table "register\t[plain $register]\t[get_name $clock]"
    }
}
foreach register [all_registers -cells] {
    puts $table "sequential\t[plain $register]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $table "clock_cell\t[plain [$pin instance]]\t[join [lmap clock [get_property $pin clocks] { get_name $clock }] ,]"
    }
}
close $table

# Write every instance, and every signal pin with its direction and net
set block [ord::get_db_block]
set pins [open $out/pins.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $pins [join [list [string map {\\ {}} [$inst getName]] [$master getName] $kind] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        puts $pins [join [list [string map {\\ {}} [$inst getName]] [$master getName] $kind \
            [[$iterm getMTerm] getName] $direction [string map {\\ {}} [$net getName]]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $pins [join [list [$bterm getName] port port [$bterm getName] [string tolower [$bterm getIoType]] \
        [string map {\\ {}} [$net getName]]] \t]
}
close $pins
puts "power groups: written to $out"
