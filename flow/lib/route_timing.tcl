# Timing repair after global routing

# Read the SDC again before each repair
# The port delays count from the clock pin whose arrival was the registers'
# mean when the SDC was read after the clock tree. With global-route
# parasitics that pin's arrival moves away from the mean, by up to 100 ps in
# run_reader, and the repair then pads the port paths for hold that sign-off,
# which reads the SDC afresh, sees failing setup instead.
rename repair_timing_helper repair_timing_helper_stale
proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -global_routing
    repair_timing_helper_stale {*}$args
}

# Repair slew with a margin
# Global-route parasitics read the slew on long nets of many loads, such as
# the read multiplexer's selects in run_reader with 160 loads, up to a quarter
# under what extraction finds after detailed routing.
set ::env(SLEW_MARGIN) 25
