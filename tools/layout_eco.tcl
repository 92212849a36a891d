# The router's incremental session and routed repair, for the ECO stages of
# flow/eco_clip/. The stages source this file through LAYOUT_ECO_HOOKS.

# Opens the session before the edits (follow_edits)
proc eco_session_begin {} {
    follow_edits
}

# Places the new cells on legal sites and routes every net whose pins changed,
# then detailed-routes and extracts; returns overflow, violations and slack
proc eco_session_place_and_route {route_args} {
    follow_edits -detailed -route_args $route_args
}

# Setup and hold repair on extracted wires, routing and extracting each round
# again and taking back a round that loses
proc eco_routed_repair {rounds setup_margin hold_margin route_args} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args
}
