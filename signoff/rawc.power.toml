# Power targets of the cases that sign-off does not measure

# Each key CASE_mw_max bounds the total of that case of make power-cases in mW,
# at the typical corner with the final parasitics. The script fails a case
# above its bound, and reports a case that has none without judging it.
