# Layout tool hooks

# Repair setup and hold on the routed database
# Each round routes the changed nets again and is taken back if it loses.
proc repair_routed {setup_margin hold_margin extraction design_margin drc_file} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction \
        -design_args [list -slew_margin $design_margin -cap_margin $design_margin] \
        -route_args [list -output_drc $drc_file]
}

# Check the routes without routing again
proc check_routes {drc_file} {
    detailed_route -check_only -output_drc $drc_file
}

# Have the estimates read the extraction rules
# Without a rules file the layout tool estimates wires from the platform's
# per-layer values alone.
proc read_estimate_rules {rules} {
    set_extraction_rules_file $rules
}
