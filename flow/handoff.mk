# Hand-off views and the tile abstract check, from the build that make signoff leaves

HANDOFF_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR    ?= build/handoff
HANDOFF_BUILD  ?= build
HANDOFF_RUN    ?=
HANDOFF_CPUS   ?= 2,3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

ABSTRACT_CHECK_DIR ?= build/abstract_check
ABSTRACT_CHECK_RUN ?= $(HANDOFF_RUN)

.PHONY: handoff abstract-check abstract-check-test

# Views of both levels, their manifest and the drop maps
handoff:
	cd $(HANDOFF_ROOT) && taskset -c $(HANDOFF_CPUS) $(HANDOFF_PYTHON) scripts/handoff.py \
		--output $(HANDOFF_DIR) --build $(HANDOFF_BUILD) $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN))

# Tile pins timed on the abstract and flat, at SS and FF, one sta session at a time
abstract-check:
	cd $(HANDOFF_ROOT) && taskset -c $(HANDOFF_CPUS) tclsh scripts/abstract_check.tcl \
		-work $(ABSTRACT_CHECK_DIR) $(if $(ABSTRACT_CHECK_RUN),-run $(ABSTRACT_CHECK_RUN))

# The check must reject the FF views read as the SS ones. The tolerance is raised to 100 ps because the true
# views of run top-r5 are already more than 10 ps optimistic, and at 100 ps they fail on in_data setup alone.
abstract-check-test:
	@mkdir -p $(ABSTRACT_CHECK_DIR)-test
	@if cd $(HANDOFF_ROOT) && taskset -c $(HANDOFF_CPUS) tclsh scripts/abstract_check.tcl -corners SS \
		-tolerance 100 -abstract build/fec_tile/abstract/fec_tile_FF.lib -work $(ABSTRACT_CHECK_DIR)-test \
		> $(ABSTRACT_CHECK_DIR)-test/test.log 2>&1; then \
		echo "abstract_check.tcl passed the FF views at SS"; exit 1; fi
	@grep -q "optimistic on out_valid setup at SS" $(ABSTRACT_CHECK_DIR)-test/test.log || \
		{ tail -20 $(ABSTRACT_CHECK_DIR)-test/test.log; echo "abstract_check.tcl missed the FF views"; exit 1; }
	@echo "abstract_check.tcl rejects the FF views at SS"
