# ORFS configuration of fec_top, the always-on top with eight hardened tiles

FEC_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(FEC_ROOT)/flow/fec_top

export PLATFORM        = asap7
export DESIGN_NAME     = fec_top
export DESIGN_NICKNAME = fec_top

# Tile views
# The tile is a hardened block from its own flow. TILE_ABSTRACT can point at a stand-in outline while that flow runs.
TILE_ABSTRACT ?= $(FEC_ROOT)/build/fec_tile/abstract
export TILE_LEF = $(TILE_ABSTRACT)/fec_tile.lef

export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/fec_tile_SS.lib

# Synthesis
TOP_RTL ?= $(wildcard $(FEC_ROOT)/rtl/cells/*.sv) $(wildcard $(FEC_ROOT)/rtl/top/*.sv)
export VERILOG_FILES     = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES  = fec_tile
export TOP_CONSTRAINTS   = $(FEC_ROOT)/constraints/fec_top
export SDC_FILE          = $(TOP_FLOW_DIR)/flow.sdc
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl
export CORNER            = WC
export ASAP7_USE_VT      = RVT LVT SLVT
export ABC_AREA          = 0

# The platform's adder map builds each counter increment as a ripple of HAxp5 cells, which the resizer may
# not touch (dont_use), so a 16-bit saturating count took 1.5 ns at SS. Without the map ABC builds it freely.
export ADDER_MAP_FILE    =

# Timing corners
# The stock flow repairs one corner unless it is given both lists, tile views included.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/fec_tile_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/fec_tile_FF.lib

# Floorplan
# The die is the L outline, given as a polygon, so the notch gets no rows. The core is inset by about 1.08 um
# and its corners sit on the site and row grid.
export DIE_AREA  = 0 0 666.72 0 666.72 80 800 80 800 200 0 200
export CORE_AREA = 1.08 1.08 665.604 1.08 665.604 81.27 798.876 81.27 798.876 198.72 1.08 198.72
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/tiles.tcl
export MACRO_PLACE_HALO    = 5 1.08
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/post_pdn.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export TNS_END_PERCENT     = 100

# Timing repair before placement only sees the clamp enable unbuffered on 3,880 loads, so the floorplan
# removes the synthesis buffers instead and leaves repair to placement.
export REMOVE_ABC_BUFFERS  = 1

# Scan
# Flops are swapped for scan flops after the floorplan and stitched by location after global placement.
export SCAN_BUFFER          = BUFx2_ASAP7_75t_R A Y
export TOP_SCAN_CHAINS      = $(FEC_ROOT)/build/fec_top/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# Placement
# The stock metrics report times paths from the clock muxes' select pins and does not end, so it is left out.
export SKIP_REPORT_METRICS      = 1
export PLACE_DENSITY            = 0.60
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export HOLD_SLACK_MARGIN        = 10
export SETUP_SLACK_MARGIN       = 0
# Setup repair at global route removed 1,281 of the 9,665 hold buffers in run top-r7, and global route repairs
# no hold. Repair keeps the buffers that earlier stages put in.
export SKIP_BUFFER_REMOVAL      = 1
# Run top-r4's routed nets reached up to 0.45 ns of slew at SS where repair at global route had left them
# within 0.32, so repair_design aims 20% under the limit.
export SLEW_MARGIN              = 20

# Wire estimates
# The platform estimates clock wires at 51 ohm/um, an M2 wire. The trees run on M4 to M7.
export LAYER_PARASITICS_FILE = $(FEC_ROOT)/flow/common/rc.tcl

# Clock tree
# Port budgets follow the built tree, so repair runs in POST_CTS_TCL after the SDC is read again, and after the
# axi_clk balancing delay is in.
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_FLOW_SDC           = $(TOP_FLOW_DIR)/flow.sdc

# Routing
# The deinterleave and valid-flag wires cross up to 350 um in one cycle. Resistance-aware layer assignment
# puts the timing-critical ones on the low-resistance M6 and M7, where repeated wire takes about 70 ps a 100 um.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FEC_ROOT)/flow/common/connect.tcl
export POST_DETAIL_ROUTE_TCL = $(FEC_ROOT)/flow/common/connect.tcl

# GDS
# The tiles come in from their own flow's GDS.
export ADDITIONAL_GDS = $(FEC_ROOT)/build/fec_tile/results/asap7/fec_tile/base/6_final.gds

# Power analysis
# The platform gives M8 and M9 no resistance, which stops any drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export PWR_NETS_VOLTAGES    = VDD 0.63 VDD_FEC 0.63
export GND_NETS_VOLTAGES    = VSS 0.0
