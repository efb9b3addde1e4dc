# Layout tool hooks of the functional ECO

# Repair setup and hold of the new logic on the routed database
# Each round routes the changed nets again and is taken back if it loses. The
# frozen cells are held, so that every gain must come from the new cells, and
# each round is kept for any gain.
proc repair_routed_eco {setup_margin hold_margin extraction design_margin drc_file} {
    repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extraction -design_args [list -slew_margin $design_margin -cap_margin $design_margin] \
        -route_args [list -output_drc $drc_file]
}

# Give the repairs of the new logic more effort
# The new cones are small, so the longer search costs little, and it places
# new logic again where a repair rebuilds it.
proc eco_repair_effort {} {
    set_effort high
}
