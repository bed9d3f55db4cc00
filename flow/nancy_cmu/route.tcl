# nancy_cmu before global routing

source $::env(FLOW_LIB)/route_timing.tcl

# Let the incremental rounds go on with the GCells left over
# The first global route ends with a few GCells one track over where the
# east strip meets u_run5 (-allow_congestion in GLOBAL_ROUTE_ARGS), and each
# incremental round after a repair would otherwise stop on them.
# An incremental round that ends with congestion can leave the router without
# routes (EST-0005 at the next parasitics estimate), so the whole design is
# then routed again.
rename global_route global_route_strict
proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] < 0} {
        global_route_strict {*}$args
        return
    }
    global_route_strict {*}$args -allow_congestion
    if {![grt::have_routes]} {
        puts "route: no routes after the incremental round, routing the design again"
        global_route_strict -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
    }
}
rename estimate_parasitics estimate_parasitics_unchecked
proc estimate_parasitics {args} {
    if {[lsearch -exact $args -global_routing] >= 0 && ![grt::have_routes]} {
        puts "route: no routes before the parasitics estimate, routing the design again"
        global_route_strict -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    estimate_parasitics_unchecked {*}$args
}

# Repair setup only after global routing
# The hold repair at this stage ignores -max_iterations: on 1,123 endpoints it
# went on at about four rounds a minute and was past 300 rounds after an hour,
# which held detailed routing back by hours. Hold is repaired by the ECO on the
# routed database, with extracted parasitics.
rename repair_timing_helper repair_timing_helper_unbounded
proc repair_timing_helper {args} {
    repair_timing_helper_unbounded -setup -max_iterations 300 {*}$args
}
