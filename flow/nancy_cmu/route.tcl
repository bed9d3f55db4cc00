# nancy_cmu before global routing

source $::env(FLOW_LIB)/route_timing.tcl

# Let the incremental rounds go on with the GCells left over
# The first global route ends with a few GCells one track over where the
# east strip meets u_run5 (-allow_congestion in GLOBAL_ROUTE_ARGS), and each
# incremental round after a repair would otherwise stop on them.
rename global_route global_route_strict
proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
        lappend args -allow_congestion
    }
    global_route_strict {*}$args
}

# Bound the repair after global routing
# Its hold repair went on at about 18 rounds a minute over 1,074 endpoints,
# most of them a few ps short, and would have held detailed routing back by
# an hour. What it leaves is for an ECO on the routed database.
rename repair_timing_helper repair_timing_helper_unbounded
proc repair_timing_helper {args} {
    repair_timing_helper_unbounded -max_iterations 300 {*}$args
}
