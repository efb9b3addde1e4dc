# rawc clock arrival by branch

source flow/settings.tcl
source flow/procs.tcl
source flow/scenes.tcl
set_thread_count 4
set final [expr {[info exists ::env(BRANCH_DB)] ? $::env(BRANCH_DB) : "build/pnr_back/final.odb"}]
set spef [expr {[info exists ::env(BRANCH_SPEF)] ? $::env(BRANCH_SPEF) : "build/pnr_back/signoff/parasitics/slow_1p08V_125C.spef"}]
set out [expr {[info exists ::env(BRANCH_OUT)] ? $::env(BRANCH_OUT) : "build/pnr_back/reports/clock_branches.txt"}]

# Time the final layout at the slow corner with sign-off's parasitics
read_db $final
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_spef -name slow $spef
define_scene func_slow -mode func -liberty $slow_libs -spef slow
set_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Group the register clock pins by branch, macros apart
set file [open $out w]
puts $file [format "%-8s %-64s %6s %7s %7s %7s" clock branch sinks min mean max]
foreach clock {clk_pix clk_link} {
    set groups [dict create]
    dict for {branch latencies} [clock_branches $clock func_slow] {
        dict set groups [regsub {\.u_cell$} $branch ""] $latencies
    }
    set all [concat {*}[dict values $groups]]
    foreach branch [lsort [dict keys $groups]] {
        set values [dict get $groups $branch]
        puts $file [format "%-8s %-64s %6d %7.3f %7.3f %7.3f" $clock $branch [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    set line [format "%s: %d registers from %.3f to %.3f ns at slow, a spread of %.3f ns" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $file $line
    puts "clock branches: $line"
}
close $file
puts "clock branches: wrote $out"
