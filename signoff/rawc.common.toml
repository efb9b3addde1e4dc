# Settings that both speed grades' configurations share

# Transition limit of every mode's constraints (Floorplan, Data transitions)
[timing]
max_slew_ns = 1.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# Port budgets where the specification gives none: the functional ports keep
# their share of the period in shift, and the scan ports keep the share of
# shift (16 of 40 ns) in the functional modes, so that every port is timed in
# every mode.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "link_hold"
modes = ["shift"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]

# Clock crossings: the rate buffers' Gray pointers and the collars' BIST
# handshakes, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_slice.u_rate_buffer.write_gray", "g_slice[*].u_slice.u_rate_buffer.sent_gray"]
reason = "10-bit Gray pointers of the rate buffer; one bit changes per word, and each bit enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_slice.u_mbist_collar.link_start_q", "g_slice[*].u_slice.u_mbist_collar.link_done", "g_slice[*].u_slice.u_mbist_collar.link_fail"]
reason = "BIST start of the rate buffer's read port, and its done and fail flags back; level signals that stay static outside BIST, fail settled before done changes"

# Asynchronous resets, each synchronized in both domains
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_pix_reset_sync.stage1", "u_link_pix_reset_sync.stage1"]
reason = "pixel reset port, asynchronous to both clocks, synchronized in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_reset_sync.stage1", "u_pix_link_reset_sync.stage1"]
reason = "link reset port, asynchronous to both clocks, synchronized in each domain"

# The supply taps (power.sources) are the specification's, fixed with the
# outline at RTL freeze. The macro power that the virus adds is each grade's
# own, in its configuration.

# The kit's extra DRC rules run on one core each for close to an hour on this
# die, so they run apart through signoff/rawc-extra.toml (runs/drc_extra.rst:
# 862 rules, no marker); a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
