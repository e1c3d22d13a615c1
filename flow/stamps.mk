# ============================================================================
# stamps.mk : content stamps around the ORFS stages
# ============================================================================

STAMP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
STAMP_SCRIPT  = python3 $(STAMP_ROOT)/scripts/stage_stamps.py

# ============================================================================
# Levels
# ============================================================================

# Work folder, ORFS command and the settings that the level passes to its
# own stages outside ORFS. The views follow the stage that made their source
# database, e.g. global placement in CI.
STAMP_vce_lane_OPTIONS      = --work $(LANE_WORK) --views $(LANE_VIEWS)
STAMP_vce_lane_ORFS         = $(LANE_FLOW)
STAMP_vce_lane_SETTINGS     = ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
                              ABSTRACT_SOURCE=$(LANE_ABSTRACT_DIR)/$(LANE_ABSTRACT_SOURCE).odb

STAMP_coquimbo_vce_OPTIONS  = --work $(TOP_WORK)
STAMP_coquimbo_vce_ORFS     = $(TOP_ORFS)
STAMP_coquimbo_vce_SETTINGS = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_BUDGET_HOLD_MARGIN=$(TOP_ECO_BUDGET_HOLD_MARGIN) \
                              ECO_BUDGET_BUFFER=$(TOP_ECO_BUDGET_BUFFER)

# ============================================================================
# Macros for the level targets
# ============================================================================

# The ORFS command is passed in double quotes, so its own are escaped
STAMP_INPUTS = $(1) $(STAMP_$(1)_SETTINGS) $(STAMP_$(1)_OPTIONS) --orfs "$(subst ",\",$(STAMP_$(1)_ORFS))"

# Before an ORFS call: keep each stage whose inputs are unchanged, and clear
# a changed one with every stage that follows it
STAMP_CHECK = $(STAMP_SCRIPT) check $(call STAMP_INPUTS,$(1))

# After it: stamp every complete stage, or only the stages in $(2)
STAMP_RECORD = $(STAMP_SCRIPT) record $(1) $(2) $(STAMP_$(1)_OPTIONS)

# Run $(2) and stamp whatever it completed. The stamps are written also when
# it fails, so that the next run starts at the stage that failed.
STAMP_RUN = ( $(2) ); status=$$?; $(call STAMP_RECORD,$(1)) || status=1; exit $$status

# Shell condition, true when stage $(2) was kept by the last check
STAMP_KEPT = $(STAMP_SCRIPT) kept $(1) $(2) $(STAMP_$(1)_OPTIONS)

# ============================================================================
# Status and adoption
# ============================================================================

# What a check of a level would keep and redo, e.g. make stamps-status-vce_lane
stamps-status-%:
	@$(STAMP_SCRIPT) check $(call STAMP_INPUTS,$*) --dry-run

# Stamps the complete results of a level as they stand, without a check.
# Run it only for results known to come from the current sources, since a
# check clears every stage that has no stamp.
stamps-adopt-%:
	@$(STAMP_SCRIPT) adopt $(call STAMP_INPUTS,$*)

# ============================================================================
# Cases
# ============================================================================

STAMP_CASES_WORK ?= $(STAMP_ROOT)/build/checks/stamps
STAMP_CASES       = python3 $(STAMP_ROOT)/tests/cases/stamps_cases.py

.PHONY: check-stamps check-stamps-bad

check-stamps:
	@$(STAMP_CASES) --work $(STAMP_CASES_WORK)

# The cases must fail when the lane's post-CTS hook is taken for a helper
check-stamps-bad:
	@if $(STAMP_CASES) --work $(STAMP_CASES_WORK)_bad --break post-cts-helper > $(STAMP_CASES_WORK)_bad.log 2>&1; then \
	    echo "FAIL  stamps with the post-CTS hook unhashed: the cases passed"; exit 1; fi
	@grep -q '^FAIL  vce_lane cts hook changed' $(STAMP_CASES_WORK)_bad.log || \
	    { echo "FAIL  stamps with the post-CTS hook unhashed: no miss of the cts case"; exit 1; }
	@echo "PASS  stamps with the post-CTS hook unhashed: failed as it must"
