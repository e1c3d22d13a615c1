# ============================================================================
# revision.mk : metal revision field of VCE_ID
# ============================================================================

REVISION_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REVISION_WORK    ?= $(REVISION_ROOT)/build/checks/revision
REVISION_RESULTS ?= $(REVISION_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco
REVISION_TOP_ODB ?= $(REVISION_RESULTS)/6_final.odb
REVISION_TOP_NETLIST  ?= $(REVISION_RESULTS)/6_final.v
REVISION_LANE_NETLIST ?=
REVISION_METAL   ?= 0
REVISION_SIM     ?= icarus
REVISION_THREADS ?= 2
REVISION_CASES   := $(REVISION_ROOT)/tests/cases

REVISION_SPLIT_LINE   := REVISION FAIL bit1: not abutted, 0.216 um apart
REVISION_RENAMED_LINE := REVISION FAIL bit2: no instance u_regs.u_revision.bit2_low
REVISION_METAL_LINE   := REVISION FAIL base: VCE_ID 56434530, expected 56434531

# $(1) database, $(2) log
REVISION_PAIRS = cd $(REVISION_ROOT) && REVISION_ODB=$(1) REVISION_METAL=$(REVISION_METAL) \
    openroad -no_init -exit -threads 1 scripts/revision_check.tcl > $(2) 2>&1

# $(1) work folder, $(2) log, $(3) metal revision
REVISION_READS = cd $(REVISION_ROOT) && REVISION_WORK=$(1) REVISION_METAL=$(3) REVISION_SIM=$(REVISION_SIM) \
    REVISION_THREADS=$(REVISION_THREADS) scripts/revision_sim.sh $(REVISION_TOP_NETLIST) $(REVISION_LANE_NETLIST) > $(2) 2>&1

# A bad case passes when its check fails with the expected line. A check
# that could not run (exit 2) does not count as a failure here.
REVISION_MUST_FAIL = ( $(1) ); status=$$?; \
    if [ $$status -eq 0 ]; then echo "FAIL  $(2): the check passed"; exit 1; fi; \
    if [ $$status -ne 1 ]; then echo "FAIL  $(2): the check could not run (exit $$status), see $(4)"; exit 1; fi; \
    grep -q -- '$(3)' $(4) || { echo "FAIL  $(2): no '$(3)' in $(4)"; exit 1; }; \
    echo "PASS  $(2): failed as it must"

.PHONY: check-revision check-revision-bad

# ============================================================================
# Pairs on the final database, reads of the final netlist
# ============================================================================

check-revision:
	@mkdir -p $(REVISION_WORK)
	@failed=0; \
	if $(call REVISION_PAIRS,$(REVISION_TOP_ODB),$(REVISION_WORK)/pairs.log); then \
	    echo "PASS  revision pairs on $(notdir $(REVISION_TOP_ODB))"; \
	else \
	    echo "FAIL  revision pairs on $(notdir $(REVISION_TOP_ODB)), see $(REVISION_WORK)/pairs.log"; failed=1; \
	fi; \
	grep '^REVISION' $(REVISION_WORK)/pairs.log | sed 's/^/      /'; \
	start=$$(date +%s); \
	if $(call REVISION_READS,$(REVISION_WORK)/sim,$(REVISION_WORK)/sim.log,$(REVISION_METAL)); then \
	    echo "PASS  VCE_ID read from $(notdir $(REVISION_TOP_NETLIST)) and its four moved copies ($$(( $$(date +%s) - start )) s)"; \
	else \
	    echo "FAIL  VCE_ID read from $(notdir $(REVISION_TOP_NETLIST)) and its moved copies, see $(REVISION_WORK)/sim.log"; failed=1; \
	fi; \
	grep '^REVISION' $(REVISION_WORK)/sim.log | sed 's/^/      /'; \
	exit $$failed

# ============================================================================
# Bad inputs: a split pair, a renamed cell, a read against another revision
# ============================================================================

REVISION_BAD := $(REVISION_WORK)/bad

check-revision-bad:
	@rm -rf $(REVISION_BAD)
	@mkdir -p $(REVISION_BAD)
	@for kind in split renamed; do \
	    cd $(REVISION_ROOT) && CASE_KIND=$$kind CASE_ODB=$(REVISION_TOP_ODB) CASE_OUT=$(REVISION_BAD)/$$kind.odb \
	        openroad -no_init -exit -threads 1 $(REVISION_CASES)/bad_revision_pairs.tcl \
	        > $(REVISION_BAD)/$${kind}_make.log 2>&1 && [ -s $(REVISION_BAD)/$$kind.odb ] || \
	        { echo "FAIL  revision bad case $$kind could not be made, see $(REVISION_BAD)/$${kind}_make.log"; exit 1; }; \
	done
	@$(call REVISION_MUST_FAIL,$(call REVISION_PAIRS,$(REVISION_BAD)/split.odb,$(REVISION_BAD)/split.log),revision pairs with bit 1 split,$(REVISION_SPLIT_LINE),$(REVISION_BAD)/split.log)
	@grep '^REVISION FAIL bit' $(REVISION_BAD)/split.log | sed 's/^/      /'
	@$(call REVISION_MUST_FAIL,$(call REVISION_PAIRS,$(REVISION_BAD)/renamed.odb,$(REVISION_BAD)/renamed.log),revision pairs with bit 2 renamed,$(REVISION_RENAMED_LINE),$(REVISION_BAD)/renamed.log)
	@grep '^REVISION FAIL bit' $(REVISION_BAD)/renamed.log | sed 's/^/      /'
	@$(call REVISION_MUST_FAIL,$(call REVISION_READS,$(REVISION_BAD)/sim,$(REVISION_BAD)/sim.log,1),VCE_ID read against metal revision 1,$(REVISION_METAL_LINE),$(REVISION_BAD)/sim.log)
	@grep '^REVISION FAIL' $(REVISION_BAD)/sim.log | sed 's/^/      /'
