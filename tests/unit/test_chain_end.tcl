# Synchronizer first stages at the chain ends

source [file join [file dirname [info script]] .. .. flow procs.tcl]

set pattern *_sync.stage1*
set passed 0
set failed 0

# Compare one reordered chain with the expected order
proc expect {label chain wanted} {
    global pattern passed failed
    set result [chain_end_swap $chain $pattern]
    if {$result eq $wanted} {
        puts "PASS  $label: $result"
        incr passed
    } else {
        puts "FAIL  $label: got {$result}, expected {$wanted}"
        incr failed
    }
}

expect "stage at the end" \
    [list a b c {u_write_sync.stage1[3]}] \
    [list a b {u_write_sync.stage1[3]} c]
expect "two stages at the end" \
    [list a b {u_write_sync.stage1[2]} {u_write_sync.stage1[3]}] \
    [list a {u_write_sync.stage1[3]} {u_write_sync.stage1[2]} b]
expect "stages at both ends, three stages before the last" \
    [list {u_read_sync.stage1[0]} a {u_read_sync.stage1[1]} b {u_read_sync.stage1[2]} {u_read_sync.stage1[3]} {u_write_sync.stage1[0]}] \
    [list a {u_read_sync.stage1[0]} {u_read_sync.stage1[1]} {u_write_sync.stage1[0]} {u_read_sync.stage1[2]} {u_read_sync.stage1[3]} b]
expect "stage at position 0 and at the end" \
    [list {u_read_sync.stage1[0]} a b {u_write_sync.stage1[1]}] \
    [list a {u_read_sync.stage1[0]} {u_write_sync.stage1[1]} b]
expect "stage at position 0 alone" \
    [list {u_read_sync.stage1[0]} a b c] \
    [list a {u_read_sync.stage1[0]} b c]
expect "two stages at the start" \
    [list {u_read_sync.stage1[0]} {u_read_sync.stage1[1]} a b] \
    [list a {u_read_sync.stage1[1]} {u_read_sync.stage1[0]} b]
expect "one flop between two stages" \
    [list {u_read_sync.stage1[0]} a {u_write_sync.stage1[1]}] \
    [list {u_read_sync.stage1[0]} {u_write_sync.stage1[1]} a]
expect "second stages only" \
    [list a {u_write_sync.stage2[0]} b {u_write_sync.stage2[1]}] \
    [list a {u_write_sync.stage2[0]} b {u_write_sync.stage2[1]}]
expect "no stage" \
    [list a b c d] \
    [list a b c d]
expect "every flop a stage" \
    [list {u_write_sync.stage1[0]} {u_write_sync.stage1[1]} {u_write_sync.stage1[2]}] \
    [list {u_write_sync.stage1[0]} {u_write_sync.stage1[1]} {u_write_sync.stage1[2]}]
expect "one stage alone" \
    [list {u_write_sync.stage1[0]}] \
    [list {u_write_sync.stage1[0]}]
expect "empty chain" [list] [list]

# Check the names as the database escapes them
expect "escaped names" \
    [list {g_slice\[0\].u_slice.u_packer.fill\[3\]$_SDFFE_PP0P_} {g_slice\[0\].u_slice.u_rate_buffer.u_sent_sync.stage1\[0\]$_SDFF_PP0_}] \
    [list {g_slice\[0\].u_slice.u_rate_buffer.u_sent_sync.stage1\[0\]$_SDFF_PP0_} {g_slice\[0\].u_slice.u_packer.fill\[3\]$_SDFFE_PP0P_}]

puts "stitch: $passed passed, $failed failed"
exit [expr {$failed > 0}]
