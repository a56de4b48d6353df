# Sourced by flow/route.tcl with route_args and extract_args set. The clock tree is evened out on
# extracted wires first, then setup and hold are repaired with the router in the loop. Slew and load
# are left to the ECO stage, because repairing them here stopped the session with an internal error
# (tools/logs).
repair_clock_tree -rounds 2 -route_args $route_args -extract_args $extract_args
repair_routed_timing -hold_margin 0.03 -more_rounds -skip_design -route_args $route_args -extract_args $extract_args
