# ============================================================================
# coquimbo_vce_eco.mk : release 1.2 functional ECO on the released top
# ============================================================================

ECO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK   ?= $(ECO_ROOT)/build/eco
ECO_SOURCE ?= $(ECO_WORK)/source
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))

# ============================================================================
# Patched copy
# ============================================================================

# The RTL, bench, model and cases of release 1.1 with every patch of eco/
# applied. rtl/ itself stays at its release 1.1 content.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/model $(ECO_SOURCE)/
	cp -r $(ECO_ROOT)/tests/cases $(ECO_SOURCE)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch --forward -p1 -d $(ECO_SOURCE) < $$patch; \
	done
	find $(ECO_SOURCE) -name '*.orig' -delete
