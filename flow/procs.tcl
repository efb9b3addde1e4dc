# rawc flow procedures

proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc macro_width {name} {
    return [expr {double([[[ord::get_db] findMaster $name] getWidth]) / [dbu]}]
}

proc macro_height {name} {
    return [expr {double([[[ord::get_db] findMaster $name] getHeight]) / [dbu]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Write the database and DEF of a stage, and time the stage
proc save_stage {name} {
    write_db $::result_dir/$name.odb
    write_def $::result_dir/$name.def
    puts "stage $name saved after [expr {[clock seconds] - $::stage_start}] s"
    set ::stage_start [clock seconds]
}

# Read the libraries and a saved stage, with the constraints of a mode
proc read_design {stage {mode func}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty $::cell_lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
    read_db $::result_dir/$stage.odb
    read_sdc constraints/$mode.sdc
    source $::platform/setRC.tcl
}
