# rawc scan flop swap

source flow/settings.tcl
source flow/procs.tcl
read_design 1_floorplan

# Check that every flop has a scan twin
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && ![dict exists $scan_flop_twins $master]} {
        error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
}

# Swap every flop for its scan twin
# The twins have two more pins, so odb cannot swap the master in place. Each
# flop is made anew under its own name and wired as before. The scan pins stay
# open until the chains are stitched, so that placement is not drawn to them.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_twins $master]} continue
    set name [$inst getName]
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set pins [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_twins $master]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped for their scan twins"

save_stage 2_scan_swap
