# Power targets of the 120 MHz grade for the cases that sign-off does not measure

# Each key CASE_mw_max bounds the total of that case of make power-cases in mW,
# at the typical corner with the final parasitics. The script fails a case
# above its bound, and reports a case that has none without judging it.

# Release 1.2 (Floorplan, Power targets), from release 1.1's figures by the
# same script on its final layout (runs/power.rst): idle 24.667 mW, workload
# 83.121 mW. The virus bound repeats the sign-off goal on power_mw.
virus_mw_max = 108.0
workload_mw_max = 78.96
idle_mw_max = 12.33
