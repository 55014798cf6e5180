# fec_tile on asap7, read by the ORFS Makefile (settings by stage)

TILE_FLOW    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME     = fec_tile
export DESIGN_NICKNAME = fec_tile
export PLATFORM        = asap7

export TILE_CONSTRAINTS = $(PROJECT_ROOT)/constraints/fec_tile
export FLOW_COMMON      = $(PROJECT_ROOT)/flow/common

# Synthesis
# The RTL list is the one in designs/fec_tile.json, so synthesis and sign-off read the same files.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/fec_tile.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TILE_FLOW)/flow.sdc
export CORNER             = WC
export ASAP7_USE_VT       = RVT LVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
# ORFS looks for -period in SDC_FILE itself, which only sources func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# Corners for every stage after synthesis
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# Floorplan
# floorplan.tcl sets DIE_AREA and CORE_AREA from the synthesized area with scan flops counted in.
export TILE_UTILIZATION  = 54
export TILE_ASPECT       = 2
export TILE_MARGIN       = 1.08
export TILE_MIN_WIDTH    = 40
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export PDN_TCL            = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/post_detail_place.tcl
export TILE_SCAN_CHAINS      = $(WORK_HOME)/scan_chains.txt
export SCAN_BUFFER           = BUFx2_ASAP7_75t_R A Y

# Clock tree
# Timing repair runs in post_cts.tcl, after the SDC is read again with the tree's arrivals.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(TILE_FLOW)/post_cts.tcl
export TILE_FLOW_SDC     = $(TILE_FLOW)/flow.sdc
# Hold inside the tile reads a few ps worse in flat timing than alone, so repair keeps 10 ps.
export HOLD_SLACK_MARGIN = 10

# Routing
# Routed slews came out 7% above the global-route estimate (0.343 ns on the scan enable's 87 loads, against
# Liberty's 0.32), so repair keeps a margin.
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/connect.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/connect.tcl
