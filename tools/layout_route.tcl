# The router's own commands behind the layout stages, sourced by
# flow/corners.tcl through LAYOUT_ROUTE_HOOKS

# Number of wiring faults (opens, loops and dangling wires) on the database
proc wiring_faults {} {
    check_wiring
}

# A trial: edits after trial_open are kept or taken back as a whole
proc trial_open {} {
    begin_trial
}
proc trial_take_back {} {
    end_trial -undo
}
proc trial_keep {} {
    end_trial -keep
}

# Repairs what detailed routing left; returns the markers left over
proc route_finish {} {
    finish_route
}

# Setup and hold repair on extracted wires, routing and extracting each round
# again and taking back a round that loses; rounds "" leaves the router's own
proc routed_timing_repair {setup_margin hold_margin route_args {rounds ""}} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args]
    if {$rounds ne ""} { set options [list -rounds $rounds {*}$options] }
    repair_routed_timing {*}$options
}
