# Flow targets of fec_top, included by the project Makefile

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW    := $(TOP_ROOT)/flow/fec_top
TOP_WORK    := $(TOP_ROOT)/build/fec_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/fec_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/fec_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/fec_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps

# Threads
# Four threads on fixed CPUs, clear of the tile flow
TOP_CPUS    ?= 0,12-14
TOP_THREADS ?= 4

# Tile views
# The tile flow writes the abstract. TILE_ABSTRACT=... runs the top on another set of views.
TILE_ABSTRACT ?= $(TOP_ROOT)/build/fec_tile/abstract
TOP_TILE_VIEWS = $(addprefix $(TILE_ABSTRACT)/,fec_tile.lef fec_tile_SS.lib fec_tile_TT.lib fec_tile_FF.lib)

# The platform sets DONT_USE_CELLS outright, so it is passed here. DFFHQx4 has no scan twin. Synthesis maps
# to RVT and LVT alone, so SLVT comes in only where placement repair needs it (at most 25% of instances).
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FEC_ROOT=$(TOP_ROOT) \
	TILE_ABSTRACT=$(TILE_ABSTRACT) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = cd $(TOP_ROOT) && env FEC_ROOT=$(TOP_ROOT) TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) \
	TILE_ABSTRACT=$(TILE_ABSTRACT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_splash -exit

# Stage inputs
TOP_RTL_FILES   = $(wildcard $(TOP_ROOT)/rtl/cells/*.sv) $(wildcard $(TOP_ROOT)/rtl/top/*.sv)
TOP_SDC_FILES   = $(TOP_ROOT)/constraints/fec_top/func.sdc $(TOP_FLOW)/flow.sdc
TOP_SYNTH_IN    = $(TOP_RTL_FILES) $(TOP_SDC_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_keep.tcl \
	$(TOP_FLOW)/synth_report.tcl $(TOP_TILE_VIEWS)
TOP_FLOOR_IN    = $(TOP_STAMPS)/synth $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,plan.tcl bumps.tcl pins.tcl \
	tiles.tcl pdn.tcl post_pdn.tcl post_floorplan.tcl floorplan_report.tcl) $(TOP_ROOT)/flow/common/scan.tcl
TOP_PLACE_IN    = $(TOP_STAMPS)/floorplan $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_global_place.tcl \
	$(TOP_FLOW)/post_detail_place.tcl \
	$(TOP_FLOW)/place_timing.tcl $(TOP_ROOT)/flow/common/scan.tcl

# A stage runs again when the content of its inputs changes, since a checkout gets fresh dates while build/
# stays. A missing input fails the stage.
# $(1) stage, $(2) inputs, $(3) commands, $(4) output that must exist
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@for input in $(2); do test -f $$input || { echo "fec_top $(1): input $$input is missing"; exit 1; }; done
	@hash=$$(cat $(2) /dev/null | sha256sum | cut -c1-32); \
	if [ -f $(4) ] && [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
		echo "fec_top $(1): up to date"; \
	else \
		rm -f $(TOP_STAMPS)/$(1); \
		start=$$(date +%s); \
		( $(3) ) || exit 1; \
		test -f $(4) || { echo "fec_top $(1): $(4) was not written"; exit 1; }; \
		echo $$hash > $(TOP_STAMPS)/$(1); \
		echo "fec_top $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-grt top-upf top-upf-test top-timing top-image top-bumps
.PHONY: top-bumps-check top-check-floorplan top-check-floorplan-test top-fec-off-check top-all top-eco
.PHONY: top-cts top-groute top-regroute top-route top-final

top-views:
	@for view in $(TOP_TILE_VIEWS); do \
		test -s $$view || { echo "fec_top: tile view $$view is missing"; exit 1; }; \
	done

# Synthesis
top-synth: top-views
	$(call top_stage,synth,$(TOP_SYNTH_IN),$(TOP_ORFS) clean_synth && \
		$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth && \
		$(TOP_OPENROAD) $(TOP_FLOW)/synth_report.tcl,$(TOP_RESULTS)/1_synth.odb)

# Floorplan, tile placement, pins and grid
top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOOR_IN),$(TOP_ORFS) clean_floorplan && $(TOP_ORFS) do-floorplan && \
		$(TOP_OPENROAD) $(TOP_FLOW)/floorplan_report.tcl,$(TOP_RESULTS)/2_floorplan.odb)

# Global and detailed placement at the slow corner
top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_IN),$(TOP_ORFS) clean_place && $(TOP_ORFS) do-place && \
		$(TOP_TIMING),$(TOP_RESULTS)/3_place.odb)

# Congestion of the placed top: the router's own overflow lines, kept as the stage's report
TOP_GRT_LOG = $(TOP_LOGS)/grt_check.log

top-grt: top-place
	$(call top_stage,grt,$(TOP_STAMPS)/place $(TOP_FLOW)/grt_check.tcl $(TOP_FLOW)/pre_global_route.tcl,\
		$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/grt_check.tcl RUN_LOG_NAME_STEM=grt_check && \
		grep -A14 "Final congestion report" $(TOP_GRT_LOG) > $(TOP_REPORTS)/grt_overflow.txt && \
		grep "Total overflow\|GRT-0101\|GRT-0096" $(TOP_GRT_LOG) >> $(TOP_REPORTS)/grt_overflow.txt; \
		cat $(TOP_REPORTS)/grt_overflow.txt,$(TOP_REPORTS)/grt_overflow.txt)

# Placed timing again, without rerunning placement
TOP_TIMING = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_timing.tcl RUN_LOG_NAME_STEM=place_timing

top-timing:
	$(TOP_TIMING)

# Power intent read back on the synthesized top
top-upf: top-synth
	$(TOP_OPENROAD) $(TOP_FLOW)/upf_check.tcl

# The fec_off mode must close every tile output clamp
top-fec-off-check: top-synth
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/fec_off_check.tcl RUN_LOG_NAME_STEM=fec_off_check

# The UPF check must reject a logic instance in the tile domain
top-upf-test: top-synth
	sed 's/u_tile7}/u_tile7 u_seq}/' $(TOP_ROOT)/upf/fec_top_domains.upf > $(TOP_WORK)/upf_bad.upf
	@if export UPF_FILE=$(TOP_WORK)/upf_bad.upf && $(TOP_OPENROAD) $(TOP_FLOW)/upf_check.tcl \
		> $(TOP_WORK)/upf_test.log 2>&1; \
		then echo "upf_check.tcl passed a bad UPF"; exit 1; fi
	@grep -q "PD_TILE element u_seq" $(TOP_WORK)/upf_test.log || \
		{ cat $(TOP_WORK)/upf_test.log; echo "upf_check.tcl missed the logic instance"; exit 1; }
	@echo "upf_check.tcl rejects the bad UPF"

# Floorplan check of the top, and its test on a copy with one tile moved
top-check-floorplan: top-place
	cd $(TOP_ROOT) && $(PYTHON_EXE) scripts/check_floorplan.py fec_top --work $(TOP_WORK)

top-check-floorplan-test: top-floorplan
	cd $(TOP_ROOT) && BAD_DB=$(TOP_WORK)/moved_tile.odb TOP_RESULTS=$(TOP_RESULTS) \
		openroad -no_splash -exit $(TOP_FLOW)/move_tile.tcl > $(TOP_WORK)/check_floorplan_test.log 2>&1
	@if cd $(TOP_ROOT) && $(PYTHON_EXE) scripts/check_floorplan.py fec_top --work $(TOP_WORK) \
		--db $(TOP_WORK)/moved_tile.odb >> $(TOP_WORK)/check_floorplan_test.log 2>&1; then \
		echo "check_floorplan.py passed a moved tile"; exit 1; fi
	@grep -q "u_tile3 centre" $(TOP_WORK)/check_floorplan_test.log || \
		{ cat $(TOP_WORK)/check_floorplan_test.log; echo "check_floorplan.py missed the moved tile"; exit 1; }
	@echo "check_floorplan.py rejects the moved tile"

# Bump sites and the files made from them
top-bumps:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/bumps.py

top-bumps-check:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/bumps.py --check

# Picture of the placed top, reduced to a quarter and 64 colours
top-image: top-place
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_RESULTS)/3_place.odb \
		IMAGE_FILE=$(TOP_WORK)/fec_top_place_full.png taskset -c $(TOP_CPUS) openroad -no_splash -gui -exit \
		$(TOP_FLOW)/image.tcl
	mkdir -p $(TOP_ROOT)/runs/img
	magick $(TOP_WORK)/fec_top_place_full.png -resize 25% -colors 64 -define png:compression-level=9 \
		$(TOP_ROOT)/runs/img/fec_top_place.png

# Clock trees, the axi_clk balancing delay and timing repair
TOP_CTS_IN = $(TOP_STAMPS)/place $(addprefix $(TOP_FLOW)/,pre_cts.tcl clock_tree.tcl post_cts.tcl hold_cells.tcl \
	port_buffers.tcl cts_report.tcl scan_order.tcl split_nets.tcl) $(TOP_SDC_FILES) $(TOP_ROOT)/flow/common/rc.tcl

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_IN),$(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts && \
		$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/cts_report.tcl RUN_LOG_NAME_STEM=cts_report,$(TOP_RESULTS)/4_cts.odb)

# Routing, on 15 threads
# The detailed router repeats exactly only at a fixed thread count. Run top-r9 routed on 15 threads on CPUs 0 to
# 14, so these are the defaults.
include $(TOP_FLOW)/route.mk
TOP_ROUTE_CPUS    ?= 0-14
TOP_ROUTE_THREADS ?= 15
TOP_ORFS_ROUTE = taskset -c $(TOP_ROUTE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FEC_ROOT=$(TOP_ROOT) \
	TILE_ABSTRACT=$(TILE_ABSTRACT) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITERATION)
# Global and detailed routing are stages of their own, since detailed routing takes hours and starts from the
# saved global-route database.
# Global route and its repair, kept as 5_1_grt_repaired.odb
TOP_GROUTE_IN = $(TOP_STAMPS)/cts $(TOP_FLOW)/pre_global_route.tcl $(TOP_ROOT)/flow/common/connect.tcl

top-groute: top-cts
	$(call top_stage,groute,$(TOP_GROUTE_IN),$(TOP_ORFS) clean_route && $(TOP_ORFS_ROUTE) do-5_1_grt && \
		cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_repaired.odb,\
		$(TOP_RESULTS)/5_1_grt_repaired.odb)

# regroute.tcl routes the repaired database again with more of M2 and M3 reserved, as the guides of detailed
# routing. It is a stage of its own, so that a change to it starts from the repaired database.
TOP_REGROUTE_IN = $(TOP_STAMPS)/groute $(TOP_FLOW)/regroute.tcl

top-regroute: top-groute
	$(call top_stage,regroute,$(TOP_REGROUTE_IN),cp $(TOP_RESULTS)/5_1_grt_repaired.odb $(TOP_RESULTS)/5_1_grt.odb && \
		$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/regroute.tcl RUN_LOG_NAME_STEM=5_1_regroute,\
		$(TOP_RESULTS)/5_1_grt.odb)

TOP_ROUTE_IN = $(TOP_STAMPS)/regroute $(TOP_ROOT)/flow/common/connect.tcl $(TOP_FLOW)/route.mk

top-route: top-regroute
	$(call top_stage,route,$(TOP_ROUTE_IN),$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route \
		do-5_route.sdc && cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb,\
		$(TOP_RESULTS)/5_route_routed.odb)

# Slew, setup and hold repair on the extracted wires of the routed top, then incremental routing in up to four
# rounds, each in a session of its own, and fill
TOP_ECO_IN = $(TOP_STAMPS)/route $(addprefix $(TOP_FLOW)/,eco_setup.tcl eco.tcl held_nets.tcl eco_route.tcl \
	eco_finish.tcl hold_cells.tcl split_nets.tcl) $(TOP_SDC_FILES)

top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_IN),cp $(TOP_RESULTS)/5_route_routed.odb $(TOP_RESULTS)/5_route.odb && \
		$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		for round in 2 3 4; do \
			ECO_ROUND=$$round $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl \
				RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
		done && \
		$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/eco_finish.tcl RUN_LOG_NAME_STEM=5_4_eco_finish,$(TOP_RESULTS)/5_route.odb)

# Fill, final reports and the GDS with the tiles' own
TOP_TILE_GDS = $(TOP_ROOT)/build/fec_tile/results/asap7/fec_tile/base/6_final.gds
TOP_FINAL_IN = $(TOP_STAMPS)/eco $(TOP_TILE_GDS) $(TOP_FLOW)/layer_rc.tcl

top-final: top-eco
	$(call top_stage,final,$(TOP_FINAL_IN),$(TOP_ORFS) clean_finish && $(TOP_ORFS_ROUTE) do-finish do-gds,\
		$(TOP_RESULTS)/6_final.gds)

top-all: top-place top-grt top-upf top-fec-off-check top-check-floorplan top-image
