# nancy_cmu after the clock tree

# Read the SDC again
# With the tree built, the port delays count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
