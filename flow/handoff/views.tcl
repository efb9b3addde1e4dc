# rawc abstract, netlists and mode constraints

source flow/settings.tcl
set_thread_count 4
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/pnr_back/final.odb"}]

# Block every routing layer that the block uses, over the whole die
# Only layers up to TopMetal1 carry shapes, so TopMetal2 stays free.
write_abstract_lef -bloat_occupied_layers $handoff_dir/rawc.raw.lef
puts "views: abstract written"

# Find the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
puts "views: physical-only cells [lsort $physical]"

# Write the logic netlist and the full one with supply pins
write_verilog -remove_cells $physical $handoff_dir/rawc.v
write_verilog -include_pwr_gnd $handoff_dir/rawc_physical.v
puts "views: netlists written"

# Resolve each mode's constraints on this database
# Read before the tree is declared built, the port budgets count from the
# ideal clock, which is how the chip budgets its neighbours.
foreach mode {func shift bist} {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $handoff_dir/rawc_$mode.raw.sdc
}
puts "views: mode constraints written"
