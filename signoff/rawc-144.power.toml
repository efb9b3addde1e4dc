# Power targets of the 144 MHz grade for the cases that sign-off does not measure

# Each key CASE_mw_max bounds the total of that case of make power-cases in mW,
# at the typical corner with the final parasitics. The script fails a case
# above its bound, and reports a case that has none without judging it.

# Release 1.2's bounds, which the 120 MHz grade keeps, scaled by 144 / 120,
# the same energy a pixel (Floorplan, Power targets). The virus bound repeats
# the 144 MHz grade's sign-off goal on power_mw.
virus_mw_max = 129.6
workload_mw_max = 94.75
idle_mw_max = 14.80
