# run_reader partition

level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(level_dir)/../..)

export DESIGN_NAME = run_reader
export PLATFORM = asap7
export FLOW_LIB = $(project_dir)/flow/lib
export FUNC_SDC = $(project_dir)/constraints/run_reader.func.sdc
export FLOW_SDC = $(project_dir)/constraints/run_reader.flow.sdc

# Synthesis
export VERILOG_FILES = $(shell tclsh $(FLOW_LIB)/rtl_files.tcl $(project_dir)/rtl run_reader)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Repair at the slow and the fast corner
# The SRAM has a typical view only, which both corners read.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 5

# Floorplan
export DIE_AREA = 0 0 155.52 140.64
export CORE_AREA = 1.08 1.08 154.44 139.59
export FOOTPRINT_TCL = $(level_dir)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(level_dir)/fastroute.tcl

# Scan flops replace the plain ones before placement
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl

# Power grid
export PDN_TCL = $(level_dir)/pdn.tcl
export STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3
export M6_STRAP_OFFSET = 0.513

# Placement
export PLACE_DENSITY = 0.50
# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(level_dir)/scan.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_finish.tcl

# Clock tree
export PRE_CTS_TCL = $(level_dir)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(level_dir)/clock.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route_timing.tcl
export SKIP_REPORT_METRICS = 1
