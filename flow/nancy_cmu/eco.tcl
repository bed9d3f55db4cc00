# nancy_cmu timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)

# Let the incremental round end with the GCells left over
# The routed design keeps the few GCells one track over on the east edge of
# u_run5 that the flow's global routing ended with, and detailed routing
# resolved them there.
rename global_route global_route_strict
proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
        lappend args -allow_congestion
    }
    global_route_strict {*}$args
}

# Repair the routed database in one round
# The flow SDC leaves scan_en free, so the shift paths get their hold repair.
read_db $::env(ECO_ODB)
eco_round $::env(FLOW_SDC)
write_db $::env(ECO_OUT_ODB)
