# opens, shorts and dangling wires of the routed design, counted into wiring
set wiring [check_wiring]
