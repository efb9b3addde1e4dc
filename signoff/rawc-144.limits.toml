# Houilles-RAWC limits, 144 MHz grade
# These are the specification's limits for rawc in its faster grade: clk_pix at
# 144 MHz and clk_link at 150 MHz, the same 120:125 ratio, on the same outline,
# pins and taps as the 120 MHz grade. They hold in every mode, corner and run, and
# the project's signoff/rawc-144.toml includes this file.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling, twice the planned 30,000 cells
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop is limited to 2% at 1.25 times the virus power, which is 1.6% at the
# power that the virus run gives, because the drop scales with the current.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The power virus run of the bench gives the activity for power and drop. Supply
# enters at six taps per rail on the TopMetal1 collectors of the west and east
# edges, at 1/6, 1/2 and 5/6 of the core height, where the chip's TopMetal2
# trunks pass (outline fixed at RTL freeze).
[power]
# The virus run at this grade's pair of periods; sign-off adds clk_pix's period.
workload = "+test=virus +link_period_ns=6.667"
sources.VDD = [["TopMetal1", 10.08, 251.37], ["TopMetal1", 10.08, 731.43], ["TopMetal1", 10.08, 1211.49],
               ["TopMetal1", 2270.56, 251.37], ["TopMetal1", 2270.56, 731.43], ["TopMetal1", 2270.56, 1211.49]]
sources.VSS = [["TopMetal1", 34.08, 251.37], ["TopMetal1", 34.08, 731.43], ["TopMetal1", 34.08, 1211.49],
               ["TopMetal1", 2294.56, 251.37], ["TopMetal1", 2294.56, 731.43], ["TopMetal1", 2294.56, 1211.49]]

# Functional clocks, also used by memory BIST: 144 MHz and 150 MHz
[[timing.clock]]
name = "clk_pix"
modes = ["func", "bist"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_link"
modes = ["func", "bist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.24]

# Scan shift at 25 MHz on both roots
[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_link"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# South edge, from the column readout multiplexer: 45% of the period, 3.125 ns
[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"

# North edge, the hold back from the lane merger: 65% of the period, 4.334 ns
[[timing.port]]
name = "link_hold"
modes = ["func", "bist"]
input_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"

# North edge, compressed lanes to the lane merger across the die: 65%, 4.334 ns
[[timing.port]]
name = "link_*"
modes = ["func", "bist"]
output_pct = [0.0, 65.0]
load_ff = 50

# West edge, scan and test control on the 40 ns shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"

# Clock roots
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# Every other port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput, eight pixels per pixel-clock cycle, from the bench's workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# Outline fixed at RTL freeze: 52% utilization of the core area left by the
# macros and their halos, 1.6:1, die 2,324.64 x 1,462.86 um
[[goal]]
figure = "die_area_um2"
min = 3398000
max = 3403000
