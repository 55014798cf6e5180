# Implementation flow through OpenROAD-flow-scripts, one set of targets for each level.
# A stage runs again only when the content of its inputs changes (flow/common/stage.sh).

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
STAGE     := $(CURDIR)/flow/common/stage.sh
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

.PHONY: ci ci-flow signoff
ci:
	bash scripts/ci.sh

# Both levels from a clean checkout to GDS, sign-off and the project's own checks (hours)
signoff:
	bash scripts/signoff.sh

ci-flow: tile-gp-check

# fec_tile

TILE_WORK    := $(CURDIR)/build/fec_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/fec_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/fec_tile/base
TILE_STAMPS  := $(TILE_WORK)/stamps
TILE_CONFIG  := $(CURDIR)/flow/fec_tile/config.mk
TILE_FLOW    := $(CURDIR)/flow/fec_tile
COMMON       := $(CURDIR)/flow/common
TILE_SDC     := $(CURDIR)/constraints/fec_tile
TILE_RTL     := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fec_tile.json)

# Six threads, on a fixed set of CPUs
TILE_THREADS := 6
TILE_CPUS    ?= 6-11

# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command line. DFFHQx4 has no
# scan twin, so the flops map to DFFHQN. Synthesis also leaves out the scan flops, which the swap
# brings in and repair may then resize, and SLVT, if it is in ASAP7_USE_VT.
TILE_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) SDF* *_ASAP7_75t_SL

TILE_ORFS = taskset -c $(TILE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_THREADS)
TILE_STAGE = STAGE_SETTINGS='$(TOOL_VERSIONS) $(TILE_DONT_USE)' $(STAGE)
TILE_COMMON_INPUTS := $(TILE_CONFIG) $(COMMON)/rc.tcl

# Stage check in one mode: STAGE_CHECK_DB, _MODE, _LEGAL and _REPORT come from the caller
TILE_CHECK = $(TILE_ORFS) run RUN_SCRIPT=$(COMMON)/stage_check.tcl DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py fec_tile --work $(TILE_WORK)

.PHONY: tile-synth tile-floorplan tile-gp tile-gp-check tile-place tile-cts tile-route tile-final
.PHONY: tile-abstract tile-image tile-check-floorplan-test
.PHONY: tile-synth-run tile-place-run tile-check-run tile-cts-run tile-final-run tile-abstract-run

tile-synth:
	@STAGE_SETTINGS='$(TOOL_VERSIONS) $(TILE_SYNTH_DONT_USE)' $(STAGE) --name tile-synth \
		--stamp $(TILE_STAMPS)/synth --output $(TILE_RESULTS)/1_synth.odb \
		$(addprefix --input ,$(TILE_RTL) designs/fec_tile.json $(TILE_COMMON_INPUTS) \
			$(TILE_FLOW)/flow.sdc $(TILE_SDC)/func.sdc) \
		-- $(MAKE) --no-print-directory tile-synth-run

tile-synth-run:
	rm -f $(TILE_RESULTS)/clock_period.txt
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth
	@$(TILE_STAGE) --name tile-floorplan --stamp $(TILE_STAMPS)/floorplan \
		--output $(TILE_RESULTS)/2_floorplan.odb \
		$(addprefix --input ,$(TILE_STAMPS)/synth $(TILE_COMMON_INPUTS) $(COMMON)/scan.tcl \
			$(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/post_floorplan.tcl \
			$(TILE_FLOW)/pdn.tcl) \
		-- $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan

tile-gp: tile-floorplan
	@$(TILE_STAGE) --name tile-gp --stamp $(TILE_STAMPS)/gp \
		--output $(TILE_RESULTS)/3_3_place_gp.odb --output $(TILE_WORK)/scan_chains.txt \
		$(addprefix --input ,$(TILE_STAMPS)/floorplan $(TILE_COMMON_INPUTS) $(COMMON)/scan.tcl \
			$(TILE_FLOW)/post_global_place.tcl) \
		-- $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
			do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tile-gp-check: tile-gp
	@$(TILE_STAGE) --name tile-gp-check --stamp $(TILE_STAMPS)/gp-check \
		$(addprefix --input ,$(TILE_STAMPS)/gp $(COMMON)/stage_check.tcl $(TILE_SDC)/func.sdc \
			$(TILE_SDC)/shift.sdc scripts/check_floorplan.py signoff/fec_tile.limits.toml) \
		-- $(MAKE) --no-print-directory tile-check-run TILE_CHECK_DB=3_3_place_gp TILE_CHECK_LEGAL=0

tile-place: tile-gp-check
	@$(TILE_STAGE) --name tile-place --stamp $(TILE_STAMPS)/place \
		--output $(TILE_RESULTS)/3_place.odb --output $(TILE_WORK)/placed.odb \
		$(addprefix --input ,$(TILE_STAMPS)/gp $(TILE_COMMON_INPUTS) $(TILE_FLOW)/post_detail_place.tcl \
			$(COMMON)/stage_check.tcl $(TILE_SDC)/func.sdc $(TILE_SDC)/shift.sdc \
			scripts/check_floorplan.py signoff/fec_tile.limits.toml) \
		-- $(MAKE) --no-print-directory tile-place-run

tile-place-run:
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory tile-check-run TILE_CHECK_DB=3_place TILE_CHECK_LEGAL=1
	cp $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/placed.odb

# Both modes, then the floorplan and scan targets
TILE_CHECK_TREE ?= 0
tile-check-run:
	$(TILE_CHECK) RUN_LOG_NAME_STEM=check_$(TILE_CHECK_DB)_func STAGE_CHECK_DB=$(TILE_CHECK_DB).odb \
		STAGE_CHECK_MODE=func STAGE_CHECK_SDC=$(TILE_SDC)/func.sdc STAGE_CHECK_LEGAL=$(TILE_CHECK_LEGAL) \
		STAGE_CHECK_TREE=$(TILE_CHECK_TREE) \
		STAGE_CHECK_REPORT=$(TILE_REPORTS)/$(TILE_CHECK_DB)_func_timing.rpt
	$(TILE_CHECK) RUN_LOG_NAME_STEM=check_$(TILE_CHECK_DB)_shift STAGE_CHECK_DB=$(TILE_CHECK_DB).odb \
		STAGE_CHECK_MODE=shift STAGE_CHECK_SDC=$(TILE_SDC)/shift.sdc STAGE_CHECK_LEGAL=$(TILE_CHECK_LEGAL) \
		STAGE_CHECK_TREE=$(TILE_CHECK_TREE) \
		STAGE_CHECK_REPORT=$(TILE_REPORTS)/$(TILE_CHECK_DB)_shift_timing.rpt
	$(TILE_FLOORPLAN_CHECK) --db $(TILE_RESULTS)/$(TILE_CHECK_DB).odb

tile-cts: tile-place
	@$(TILE_STAGE) --name tile-cts --stamp $(TILE_STAMPS)/cts --output $(TILE_RESULTS)/4_cts.odb \
		$(addprefix --input ,$(TILE_STAMPS)/place $(TILE_COMMON_INPUTS) $(TILE_FLOW)/post_cts.tcl \
			$(TILE_FLOW)/flow.sdc $(TILE_SDC)/func.sdc $(TILE_SDC)/shift.sdc $(COMMON)/stage_check.tcl) \
		-- $(MAKE) --no-print-directory tile-cts-run

tile-cts-run:
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts
	$(MAKE) --no-print-directory tile-check-run TILE_CHECK_DB=4_cts TILE_CHECK_LEGAL=1 TILE_CHECK_TREE=1

tile-route: tile-cts
	@$(TILE_STAGE) --name tile-route --stamp $(TILE_STAMPS)/route --output $(TILE_RESULTS)/5_route.odb \
		$(addprefix --input ,$(TILE_STAMPS)/cts $(TILE_COMMON_INPUTS) $(TILE_FLOW)/pre_global_route.tcl \
			$(COMMON)/connect.tcl) \
		-- $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-route

tile-final: tile-route
	@$(TILE_STAGE) --name tile-final --stamp $(TILE_STAMPS)/final --output $(TILE_RESULTS)/6_final.odb \
		$(addprefix --input ,$(TILE_STAMPS)/route $(TILE_COMMON_INPUTS) $(COMMON)/stage_check.tcl \
			$(TILE_SDC)/func.sdc $(TILE_SDC)/shift.sdc) \
		-- $(MAKE) --no-print-directory tile-final-run

tile-final-run:
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish do-gds
	$(MAKE) --no-print-directory tile-check-run TILE_CHECK_DB=6_final TILE_CHECK_LEGAL=1 TILE_CHECK_TREE=1

# Views for the top, from the placed database until the tile is routed (TILE_ABSTRACT_FROM=final)
TILE_ABSTRACT_FROM ?= place
TILE_ABSTRACT_SOURCE = $(if $(filter final,$(TILE_ABSTRACT_FROM)),6_final,3_place)
TILE_ABSTRACT_DIR := $(TILE_WORK)/abstract

tile-abstract: tile-$(TILE_ABSTRACT_FROM)
	@$(TILE_STAGE) --name tile-abstract --stamp $(TILE_STAMPS)/abstract \
		$(addprefix --output $(TILE_ABSTRACT_DIR)/,fec_tile.lef fec_tile_SS.lib fec_tile_TT.lib fec_tile_FF.lib) \
		$(addprefix --input ,$(TILE_STAMPS)/$(TILE_ABSTRACT_FROM) $(COMMON)/abstract.tcl \
			$(TILE_FLOW)/flow.sdc $(TILE_SDC)/func.sdc) \
		-- $(MAKE) --no-print-directory tile-abstract-run

TILE_ABSTRACT_RUN = $(TILE_ORFS) run RUN_SCRIPT=$(COMMON)/abstract.tcl ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	ABSTRACT_SDC=$(TILE_FLOW)/flow.sdc ABSTRACT_DIR=$(TILE_ABSTRACT_DIR)

tile-abstract-run:
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_SS ABSTRACT_CORNER=WC ABSTRACT_VIEW=SS ABSTRACT_LEF=1
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_TT ABSTRACT_CORNER=TC ABSTRACT_VIEW=TT ABSTRACT_LEF=0
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_FF ABSTRACT_CORNER=BC ABSTRACT_VIEW=FF ABSTRACT_LEF=0

# Picture of the placed tile, reduced to a 64-colour PNG of about 150 kB
tile-image: tile-place
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run RUN_SCRIPT=$(COMMON)/image.tcl RUN_LOG_NAME_STEM=image \
		IMAGE_DB=3_place.odb IMAGE_FILE=$(TILE_WORK)/fec_tile_place_full.png
	mkdir -p runs/img
	magick $(TILE_WORK)/fec_tile_place_full.png -resize 50% -colors 64 -define png:compression-level=9 \
		runs/img/fec_tile_place.png

# The floorplan check must reject a tile with an input on the north edge
tile-check-floorplan-test:
	@mkdir -p $(TILE_WORK)
	@if $(PYTHON) scripts/check_floorplan.py fec_tile --case tests/cases/check_floorplan_bad \
		> $(TILE_WORK)/check_floorplan_test.log 2>&1; then \
		echo "check_floorplan.py passed a bad tile"; exit 1; fi
	@grep -q "in_valid.*north" $(TILE_WORK)/check_floorplan_test.log || \
		{ cat $(TILE_WORK)/check_floorplan_test.log; echo "check_floorplan.py missed the misplaced pin"; exit 1; }
	@echo "check_floorplan.py rejects the bad tile"

# fec_top
-include flow/fec_top/top.mk
-include flow/handoff.mk

# Picture of the routed tile
.PHONY: tile-image-final
tile-image-final: tile-final
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run RUN_SCRIPT=$(COMMON)/image.tcl RUN_LOG_NAME_STEM=image_final \
		IMAGE_DB=6_final.odb IMAGE_FILE=$(TILE_WORK)/fec_tile_final_full.png
	mkdir -p runs/img
	magick $(TILE_WORK)/fec_tile_final_full.png -resize 50% -colors 64 -define png:compression-level=9 \
		runs/img/fec_tile_final.png
