# nancy_cmu top level

level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(level_dir)/../..)

export DESIGN_NAME = nancy_cmu
export PLATFORM = asap7
export FLOW_LIB = $(project_dir)/flow/lib
export FUNC_SDC = $(project_dir)/constraints/nancy_cmu.func.sdc
export FLOW_SDC = $(project_dir)/constraints/nancy_cmu.flow.sdc

# Synthesis
export VERILOG_FILES = $(shell tclsh $(FLOW_LIB)/rtl_files.tcl $(project_dir)/rtl nancy_cmu run_reader)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Partition views, from the routed run_reader unless PARTITION_DIR points elsewhere
PARTITION_DIR ?= $(project_dir)/build/run_reader/results
partition_dir = $(PARTITION_DIR)
export ADDITIONAL_LEFS = $(partition_dir)/run_reader.lef
export ADDITIONAL_LIBS = $(partition_dir)/run_reader_$(CORNER).lib

# Repair at the slow and the fast corner, each with the partition's own view
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(partition_dir)/run_reader_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(partition_dir)/run_reader_BC.lib
export HOLD_SLACK_MARGIN = 5
export ADDITIONAL_GDS = $(partition_dir)/6_final.gds
export PARTITION_VIEWS = $(partition_dir)

# Floorplan
export DIE_AREA = 0 0 1107.344 176.04
export CORE_AREA = 1.08 1.08 1106.264 174.96
export FOOTPRINT_TCL = $(level_dir)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan flops replace the plain ones before placement
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl

# Power grid
export PDN_TCL = $(level_dir)/pdn.tcl
export STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3
export M6_STRAP_OFFSET = 0.513

# Placement
export PLACE_DENSITY = 0.60
# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(level_dir)/place.tcl
export POST_RESIZE_TCL = $(level_dir)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_finish.tcl

# The partitions leave only M7 above them, and the congestion estimate spreads
# the long buses over their whole extent, so it finds overflow everywhere.
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(level_dir)/clock_prepare.tcl
export POST_CTS_TCL = $(level_dir)/clock.tcl

# Routing
export FASTROUTE_TCL = $(level_dir)/fastroute.tcl
# Go on to detailed routing with a few GCells over: the third placement left
# 11 GCells, each one track over, where the east strip meets u_run5, from the
# twentieth round on, and the detailed router has the strip's tracks beside
# them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/route.tcl
# Stop the router after 30 rounds. The partition took 48 rounds and over an
# hour to leave two markers, and sign-off counts what is left either way.
export DETAILED_ROUTE_ARGS = -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
export PRE_DETAIL_ROUTE_TCL = $(level_dir)/detail_route.tcl
export SKIP_REPORT_METRICS = 1

# Final report
# The platform gives M8 and M9 no resistance, so the flow's own drop analysis
# stops on the top grid. Sign-off measures the static drop from the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
