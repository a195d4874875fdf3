# Timing repair of the router's own on the routed design: it repairs on extracted wires, routes
# the changes again and keeps a round only if it gained.
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin -extract_args $extraction_options
