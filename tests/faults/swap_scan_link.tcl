# Swapped scan chain link

set netlist [lindex $argv 0]
set report [lindex $argv 1]

# Read the first flop of chains 0 and 1 from the stitching report
set handle [open $report]
set firsts {}
foreach line [split [read $handle] "\n"] {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] == 5 && [lindex $fields 0] in {0 1}} {
    lappend firsts [string map {\\ {}} [lindex $fields 3]]
  }
}
close $handle
if {[llength $firsts] != 2} {
  puts "swap_scan_link: no first flops of chains 0 and 1 in $report"
  exit 1
}

set handle [open $netlist]
set text [read $handle]
close $handle

# Find the scan input connection of each flop
set places {}
foreach flop $firsts {
  set start [string first "\\$flop " $text]
  set end [string first ";" $text $start]
  if {$start < 0 || ![regexp -indices -start $start {\.SCD\(([^()]+)\)} $text -> net] || [lindex $net 0] > $end} {
    puts "swap_scan_link: no scan input of $flop in $netlist"
    exit 1
  }
  lappend places $net
}

# Swap the two nets, so that each chain runs on into the other
# The later net is replaced first, which keeps the earlier one's indices.
lassign $places first second
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
if {[lindex $first 0] < [lindex $second 0]} {
  set text [string replace $text {*}$second $first_net]
  set text [string replace $text {*}$first $second_net]
} else {
  set text [string replace $text {*}$first $second_net]
  set text [string replace $text {*}$second $first_net]
}

# Write the netlist back in place, which only a copy of the build may take
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
puts "swap_scan_link: [lindex $firsts 0] now takes [string trim $second_net], [lindex $firsts 1] takes [string trim $first_net]"
