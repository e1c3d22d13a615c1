# ============================================================================
# grid.mk : supply-grid via check of both levels
# ============================================================================

GRID_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GRID_WORK ?= $(GRID_ROOT)/build/checks/grid
GRID_LANE_ODB ?= $(GRID_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.odb
GRID_TOP_ODB  ?= $(GRID_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb
GRID_CHECK = GRID_ODB=$(1) openroad -no_init -exit -threads 1 $(GRID_ROOT)/scripts/grid_vias.tcl > $(2) 2>&1

.PHONY: check-grid-vias check-grid-vias-bad

check-grid-vias:
	@mkdir -p $(GRID_WORK)
	@failed=0; \
	for level in vce_lane coquimbo_vce; do \
	    odb=$$([ $$level = vce_lane ] && echo $(GRID_LANE_ODB) || echo $(GRID_TOP_ODB)); \
	    log=$(GRID_WORK)/$${level}.log; \
	    if $(call GRID_CHECK,$${odb},$${log}); then \
	        echo "PASS  grid vias $${level}"; \
	    else \
	        echo "FAIL  grid vias $${level}, see $${log}"; failed=1; \
	    fi; \
	    grep -E '^(MISS|via|stripe) ' $${log} | cut -c1-110 | sed 's/^/      /'; \
	done; \
	exit $$failed

# The check must fail on a bank via with a 96 nm landing, and without a database
check-grid-vias-bad:
	@mkdir -p $(GRID_WORK)
	@CASE_ODB=$(GRID_LANE_ODB) CASE_OUT=$(GRID_WORK)/tall_landing.odb \
	    openroad -no_init -exit $(GRID_ROOT)/tests/cases/bad_grid_vias_tall_landing.tcl > $(GRID_WORK)/tall_landing_make.log 2>&1
	@if $(call GRID_CHECK,$(GRID_WORK)/tall_landing.odb,$(GRID_WORK)/tall_landing.log); then \
	    echo "FAIL  grid vias passed a 96 nm landing"; exit 1; fi
	@grep -q 'M4 96 nm across is an even multiple of 24 nm (M4.W.3)' $(GRID_WORK)/tall_landing.log
	@echo "PASS  grid vias with a 96 nm landing: failed as it must"
	@if $(call GRID_CHECK,$(GRID_WORK)/no_such.odb,$(GRID_WORK)/no_odb.log); then \
	    echo "FAIL  grid vias passed without a database"; exit 1; fi
	@grep -q 'MISS inputs' $(GRID_WORK)/no_odb.log
	@echo "PASS  grid vias without a database: failed as it must"
