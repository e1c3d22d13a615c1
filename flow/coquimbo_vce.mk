# ============================================================================
# coquimbo_vce.mk : top-level flow stages through ORFS
# ============================================================================

TOP_WORK    := $(CURDIR)/$(BUILD)/flow/coquimbo_vce
TOP_CONFIG  := $(CURDIR)/flow/coquimbo_vce/config.mk
TOP_THREADS ?= 4

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: coquimbo_vce-synth coquimbo_vce-floorplan coquimbo_vce-place
.PHONY: coquimbo_vce-cts coquimbo_vce-route coquimbo_vce-final coquimbo_vce-clean

coquimbo_vce-synth:
	$(TOP_ORFS) synth

coquimbo_vce-floorplan:
	$(TOP_ORFS) floorplan

coquimbo_vce-place:
	$(TOP_ORFS) place

coquimbo_vce-cts:
	$(TOP_ORFS) cts

coquimbo_vce-route:
	$(TOP_ORFS) route

coquimbo_vce-final:
	$(TOP_ORFS) finish

coquimbo_vce-clean:
	rm -rf $(TOP_WORK)
