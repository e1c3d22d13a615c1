# ============================================================================
# gaps.mk : gaps at the short metal edges of both levels' final GDS
# ============================================================================
#
# scripts/short_edge_gaps.py measures, over the whole die, the spacing rules
# of the ASAP7 design rule manual that depend on edge length (tip-to-side and
# tip-to-tip): M1 to M3 S.2 to S.5, M8 and M9 S.2 to S.4, and M4 to M7 S.3.
# The flow's KLayout deck loses these gaps. The target fails when any gap of
# either level is under its limit, and prints each rule's count and least gap.

GAP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GAP_WORK   ?= $(GAP_ROOT)/build/checks/gaps
GAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
GAP_LANE_GDS ?= $(GAP_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.gds
GAP_TOP_GDS  ?= $(GAP_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.gds
# The partition has no metal above M5
GAP_LANE_LAYERS ?= M1,M2,M3,M4,M5
GAP_CHECK = $(GAP_PYTHON) $(GAP_ROOT)/scripts/short_edge_gaps.py $(1) --markers $(2).markers $(3) > $(2).log 2>&1

.PHONY: check-short-gaps check-short-gaps-bad

check-short-gaps:
	@mkdir -p $(GAP_WORK)
	@failed=0; \
	for level in vce_lane coquimbo_vce; do \
	    gds=$$([ $$level = vce_lane ] && echo $(GAP_LANE_GDS) || echo $(GAP_TOP_GDS)); \
	    layers=$$([ $$level = vce_lane ] && echo --layers $(GAP_LANE_LAYERS)); \
	    log=$(GAP_WORK)/$${level}; \
	    $(call GAP_CHECK,$${gds},$${log},$${layers}); status=$$?; \
	    if [ $$status -eq 0 ]; then echo "PASS  short-edge gaps $${level}"; \
	    else echo "FAIL  short-edge gaps $${level} (exit $$status), see $${log}.log"; failed=1; fi; \
	    grep -E '^GAP (FAIL|ERROR|note|PASS [0-9]+ of)' $${log}.log | cut -c1-110 | sed 's/^/      /'; \
	done; \
	exit $$failed

# A case with one M2 tip 20 nm from a side and two M5 tips 24 nm apart on
# adjacent tracks must fail on those two rules alone; the same case without
# them must pass; a missing file must stop the check.
check-short-gaps-bad:
	@mkdir -p $(GAP_WORK)/cases
	@$(GAP_PYTHON) $(GAP_ROOT)/tests/cases/bad_short_gaps.py $(GAP_WORK)/cases
	@if $(call GAP_CHECK,$(GAP_WORK)/cases/clean.gds,$(GAP_WORK)/cases/clean); then \
	    echo "PASS  short-edge gaps on the clean case: passed"; \
	else echo "FAIL  short-edge gaps on the clean case, see $(GAP_WORK)/cases/clean.log"; exit 1; fi
	@if $(call GAP_CHECK,$(GAP_WORK)/cases/tip_side.gds,$(GAP_WORK)/cases/tip_side); then \
	    echo "FAIL  short-edge gaps passed a 20 nm tip-to-side gap"; exit 1; fi
	@grep -q '^GAP FAIL M2.S.2 25 nm: 1 gaps under it, least 20.0 nm' $(GAP_WORK)/cases/tip_side.log || \
	    { echo "FAIL  short-edge gaps: no M2.S.2 count of 1 at 20.0 nm"; exit 1; }
	@grep -q '^GAP FAIL M5.S.3 40 nm: 1 gaps under it, least 24.0 nm' $(GAP_WORK)/cases/tip_side.log || \
	    { echo "FAIL  short-edge gaps: no M5.S.3 count of 1 at 24.0 nm"; exit 1; }
	@[ $$(grep -c '^GAP FAIL [A-Z0-9]*\.S' $(GAP_WORK)/cases/tip_side.log) -eq 2 ] || \
	    { echo "FAIL  short-edge gaps: rules other than M2.S.2 and M5.S.3 failed on the case"; exit 1; }
	@echo "PASS  short-edge gaps on a 20 nm tip-to-side and a 24 nm adjacent-track gap: failed as it must"
	@$(call GAP_CHECK,$(GAP_WORK)/cases/no_such.gds,$(GAP_WORK)/cases/no_gds); status=$$?; \
	if [ $$status -ne 2 ]; then echo "FAIL  short-edge gaps without a GDS: exit $$status, not 2"; exit 1; fi
	@grep -q '^GAP ERROR cannot read' $(GAP_WORK)/cases/no_gds.log
	@echo "PASS  short-edge gaps without a GDS: failed as it must"
