# ============================================================================
# spares.mk : spare cell rules of both levels
# ============================================================================

SPARE_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SPARE_WORK        ?= $(SPARE_ROOT)/build/checks/spares
SPARE_LANE_ODB    ?= $(SPARE_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.odb
SPARE_TOP_ODB     ?= $(SPARE_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb
SPARE_LANE_PLACED ?= $(SPARE_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/base/3_3_place_gp.odb
SPARE_TOP_UNITS   := u_regs u_ring_node
SPARE_FAR_UNIT    := u_rx_retime0

# $(1) database, $(2) units of the count near the register block, $(3) log
SPARE_CHECK = SPARE_ODB=$(1) SPARE_NEAR_UNITS='$(2)' \
    openroad -no_init -exit -threads 1 $(SPARE_ROOT)/scripts/spare_check.tcl > $(3) 2>&1

# $(1) level, $(2) database, $(3) units, $(4) log
SPARE_VERDICT = if $(call SPARE_CHECK,$(2),$(3),$(4)); then \
        echo "PASS  spares $(1)"; \
    else \
        echo "FAIL  spares $(1), see $(4)"; failed=1; \
    fi; \
    grep -E '^(PASS|FAIL|SKIP) |^  (miss|centroid) ' $(4) | cut -c1-200 | sed 's/^/      /'

.PHONY: check-spares check-spares-placed check-spares-bad

# ============================================================================
# Final databases of both levels, and the placed partition
# ============================================================================

check-spares:
	@mkdir -p $(SPARE_WORK)
	@failed=0; \
	$(call SPARE_VERDICT,vce_lane,$(SPARE_LANE_ODB),,$(SPARE_WORK)/vce_lane.log); \
	$(call SPARE_VERDICT,coquimbo_vce,$(SPARE_TOP_ODB),$(SPARE_TOP_UNITS),$(SPARE_WORK)/coquimbo_vce.log); \
	exit $$failed

check-spares-placed:
	@mkdir -p $(SPARE_WORK)
	@failed=0; \
	$(call SPARE_VERDICT,vce_lane placed,$(SPARE_LANE_PLACED),,$(SPARE_WORK)/vce_lane_placed.log); \
	exit $$failed

# ============================================================================
# Bad inputs
# ============================================================================

# A copy of each level without one group must fail with that group listed.
# At the top the removed group is a core group, and the count near the
# register block must drop. The count must also fail against a unit far
# from every core group, and the check must fail without a database.
SPARE_BAD := $(SPARE_WORK)/bad

check-spares-bad:
	@rm -rf $(SPARE_BAD)
	@mkdir -p $(SPARE_BAD)
	@for level in vce_lane coquimbo_vce; do \
	    if [ $$level = vce_lane ]; then odb=$(SPARE_LANE_ODB); kind=any; units=""; \
	    else odb=$(SPARE_TOP_ODB); kind=core; units="$(SPARE_TOP_UNITS)"; fi; \
	    CASE_ODB=$$odb CASE_KIND=$$kind CASE_OUT=$(SPARE_BAD)/$$level.odb \
	        openroad -no_init -exit $(SPARE_ROOT)/tests/cases/bad_spares_one_group.tcl \
	        > $(SPARE_BAD)/$${level}_make.log 2>&1 || \
	        { echo "FAIL  spares $$level without one group: no copy, see $(SPARE_BAD)/$${level}_make.log"; exit 1; }; \
	    group=$$(cat $(SPARE_BAD)/$$level.odb.group); \
	    log=$(SPARE_BAD)/$$level.log; \
	    if SPARE_ODB=$(SPARE_BAD)/$$level.odb SPARE_NEAR_UNITS="$$units" \
	            openroad -no_init -exit -threads 1 $(SPARE_ROOT)/scripts/spare_check.tcl > $$log 2>&1; then \
	        echo "FAIL  spares $$level without $$group: the check passed"; exit 1; fi; \
	    grep -q "^FAIL groups: " $$log && grep -q "^  miss $$group: no cell found" $$log || \
	        { echo "FAIL  spares $$level without $$group: no 'FAIL groups' line naming it in $$log"; exit 1; }; \
	    grep -E "^FAIL |^  miss $$group:" $$log | cut -c1-200 | sed 's/^/      /'; \
	    if [ $$level = coquimbo_vce ]; then \
	        SPARE_ODB=$$odb SPARE_NEAR_UNITS="$$units" \
	            openroad -no_init -exit -threads 1 $(SPARE_ROOT)/scripts/spare_check.tcl > $(SPARE_BAD)/$${level}_base.log 2>&1; \
	        before=$$(sed -n 's/^\(PASS\|FAIL\) near: \([0-9]*\) gates.*/\2/p' $(SPARE_BAD)/$${level}_base.log); \
	        after=$$(sed -n 's/^\(PASS\|FAIL\) near: \([0-9]*\) gates.*/\2/p' $$log); \
	        if [ -z "$$before" ] || [ -z "$$after" ] || [ "$$after" -ge "$$before" ]; then \
	            echo "FAIL  spares $$level without $$group: the gates near the register block read '$$before' and then '$$after'"; exit 1; fi; \
	        echo "      near the register block: $$before gates before, $$after without $$group"; \
	    fi; \
	    echo "PASS  spares $$level without $$group: failed as it must"; \
	done
	@log=$(SPARE_BAD)/far_unit.log; \
	if $(call SPARE_CHECK,$(SPARE_TOP_ODB),u_regs $(SPARE_FAR_UNIT),$$log); then \
	    echo "FAIL  spares near u_regs and $(SPARE_FAR_UNIT): the check passed"; exit 1; fi; \
	grep -q '^FAIL near: ' $$log || { echo "FAIL  spares near u_regs and $(SPARE_FAR_UNIT): no 'FAIL near' line in $$log"; exit 1; }; \
	grep '^FAIL near: ' $$log | cut -c1-200 | sed 's/^/      /'; \
	echo "PASS  spares near u_regs and $(SPARE_FAR_UNIT): failed as it must"
	@log=$(SPARE_BAD)/no_odb.log; \
	if $(call SPARE_CHECK,$(SPARE_BAD)/no_such.odb,,$$log); then \
	    echo "FAIL  spares without a database: the check passed"; exit 1; fi; \
	grep -q '^FAIL inputs: cannot read database' $$log || { echo "FAIL  spares without a database: no 'FAIL inputs' line in $$log"; exit 1; }; \
	echo "PASS  spares without a database: failed as it must"
