# run_reader timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)

# Repair the routed database in one round
# The flow SDC leaves scan_en free, so the shift paths get their hold repair.
read_db $::env(ECO_ODB)
eco_round $::env(FLOW_SDC)
write_db $::env(ECO_OUT_ODB)
