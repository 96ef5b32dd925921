# Layout tool commands for edits of a routed design, behind names that the ECO scripts use

# opens a session of edits on the routed design; call it ahead of the edits
proc open_routed_edits {} {
    follow_edits
}

# places the changed cells, routes the changed nets in detail and extracts; returns the tool's summary
proc route_edits {route_args extract_args} {
    follow_edits -detailed -route_args $route_args -extract_args $extract_args
}
