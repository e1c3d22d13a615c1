# ============================================================================
# coquimbo_vce_eco.mk : release 2.1 metal-only ECO on release 2.0
# ============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK    ?= $(ECO_ROOT)/build/eco
ECO_SOURCE  ?= $(ECO_WORK)/source
ECO_PATCHES  = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))

# ============================================================================
# Patched copy
# ============================================================================

# The RTL, bench, model, cases and proofs of release 2.0 with every patch of
# eco/ applied. The checkout itself stays at release 2.0.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/model $(ECO_ROOT)/proofs $(ECO_SOURCE)/
	cp -r $(ECO_ROOT)/tests/cases $(ECO_SOURCE)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch --forward -p1 -d $(ECO_SOURCE) < $$patch; \
	done
	find $(ECO_SOURCE) -name '*.orig' -delete

# ============================================================================
# Base comparison
# ============================================================================

# The ECO is made on release 2.0's top and on no other: its final netlist and
# DEF must have the digests of the release run. A copy with one cell moved
# must fail.
ECO_BASE_REFERENCE = $(ECO_ROOT)/eco/base_2_0.digests
ECO_BASE_FINAL    ?= $(TOP_FINAL)
ECO_BASE_DIGEST    = python3 $(ECO_ROOT)/scripts/eco/base_digest.py check $(ECO_BASE_REFERENCE) \
                     --build $(ECO_ROOT)/build --netlist $(1) --def $(2)

.PHONY: eco-base-check eco-base-check-bad
eco-base-check:
	$(call ECO_BASE_DIGEST,$(ECO_BASE_FINAL)/6_final.v,$(ECO_BASE_FINAL)/6_final.def)

eco-base-check-bad:
	@mkdir -p $(ECO_WORK)/base_bad
	@python3 $(ECO_ROOT)/tests/cases/bad_base_moved_cell.py $(ECO_BASE_FINAL)/6_final.def $(ECO_WORK)/base_bad/6_final.def
	@if $(call ECO_BASE_DIGEST,$(ECO_BASE_FINAL)/6_final.v,$(ECO_WORK)/base_bad/6_final.def) > $(ECO_WORK)/base_bad/check.log 2>&1; then \
	    echo "FAIL  base comparison on a base with one cell moved: passed"; exit 1; fi
	@grep -q '^FAIL  base def' $(ECO_WORK)/base_bad/check.log || { echo "FAIL  base comparison: no FAIL line for the DEF"; exit 1; }
	@sed 's/^/      /' $(ECO_WORK)/base_bad/check.log
	@echo "PASS  base comparison on a base with one cell moved: failed as it must"
