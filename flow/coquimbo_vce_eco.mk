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

# ============================================================================
# Content stamps
# ============================================================================

# $(1) stamp file, $(2) shell words that print the inputs' content. A step
# runs again when the digest of its inputs differs from its stamp.
ECO_DIGEST     = ( $(2) ) | sha256sum | cut -d' ' -f1
ECO_STAMP_SAME = [ -f $(1) ] && [ "$$($(call ECO_DIGEST,$(1),$(2)))" = "$$(cat $(1))" ]
ECO_STAMP_SAVE = $(call ECO_DIGEST,$(1),$(2)) > $(1)

# ============================================================================
# Resynthesized copy
# ============================================================================

# The patched RTL through the top's own synthesis, in a work folder of its
# own: the reference netlist against which equivalence compares the ECO.
ECO_SYNTH_WORK   = $(ECO_WORK)/synth
ECO_SYNTH        = $(ECO_SYNTH_WORK)/results/asap7/coquimbo_vce/base/1_2_yosys.v
ECO_SYNTH_STAMP  = $(ECO_WORK)/synth.sha256
ECO_SYNTH_INPUTS = cd $(ECO_SOURCE) && sha256sum $$(ls rtl/*.v | grep -v '/vce_lane\.v$$'); \
                   cat $(TOP_WORK)/stamps/synth.sha256

# The check, the clearing and the stamp stand on lines of their own without
# $(MAKE), so that make -n, which runs every line that calls make, clears
# nothing.
.PHONY: eco-synth
eco-synth: eco-source
	@if $(call ECO_STAMP_SAME,$(ECO_SYNTH_STAMP),$(ECO_SYNTH_INPUTS)) && [ -f $(ECO_SYNTH) ]; then \
	    echo "eco-synth: kept, inputs unchanged"; touch $(ECO_WORK)/synth.kept; \
	else \
	    rm -f $(ECO_WORK)/synth.kept; \
	fi
	@[ -f $(ECO_WORK)/synth.kept ] || rm -rf $(ECO_SYNTH_WORK) $(ECO_SYNTH_STAMP)
	[ -f $(ECO_WORK)/synth.kept ] || $(TOP_ORFS) WORK_HOME=$(ECO_SYNTH_WORK) \
	    VERILOG_FILES="$$(ls $(ECO_SOURCE)/rtl/*.v | grep -v '/vce_lane\.v$$' | tr '\n' ' ')" synth
	@[ -f $(ECO_WORK)/synth.kept ] || $(call ECO_STAMP_SAVE,$(ECO_SYNTH_STAMP),$(ECO_SYNTH_INPUTS))

# ============================================================================
# ECO stage
# ============================================================================

# Starts from the released top's final database and parasitics as make
# builds them, and writes its own database through the flow's final report
# and GDS merge, in the flow variant drop_count of a work folder of its own.
ECO_FLOW_WORK     = $(ECO_WORK)/flow
ECO_VARIANT       = drop_count
ECO_RESULTS       = $(ECO_FLOW_WORK)/results/asap7/coquimbo_vce/$(ECO_VARIANT)
ECO_LOGS          = $(ECO_FLOW_WORK)/logs/asap7/coquimbo_vce/$(ECO_VARIANT)
ECO_REPORTS       = $(ECO_FLOW_WORK)/reports/asap7/coquimbo_vce/$(ECO_VARIANT)
ECO_LAYOUT_STAMP  = $(ECO_WORK)/layout.sha256
ECO_WINDOW_MARGIN ?= 3
ECO_LAYOUT_INPUTS = cat $(TOP_WORK)/stamps/eco.sha256; \
                    cd $(ECO_ROOT) && sha256sum flow/coquimbo_vce/drop_count_eco.tcl constraints/coquimbo_vce.sdc; \
                    echo ECO_WINDOW_MARGIN=$(ECO_WINDOW_MARGIN) TOP_THREADS=$(TOP_THREADS)
ECO_ORFS          = $(TOP_ORFS) WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-layout eco-layout-run
eco-layout:
	@mkdir -p $(ECO_WORK)
	@if $(call ECO_STAMP_SAME,$(ECO_LAYOUT_STAMP),$(ECO_LAYOUT_INPUTS)) && \
	    [ -f $(ECO_RESULTS)/6_final.odb ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	    echo "eco-layout: kept, inputs unchanged"; touch $(ECO_WORK)/layout.kept; \
	else \
	    rm -f $(ECO_WORK)/layout.kept; \
	fi
	@[ -f $(ECO_WORK)/layout.kept ] || rm -rf $(ECO_FLOW_WORK) $(ECO_LAYOUT_STAMP)
	[ -f $(ECO_WORK)/layout.kept ] || $(MAKE) --no-print-directory eco-layout-run
	@[ -f $(ECO_WORK)/layout.kept ] || $(call ECO_STAMP_SAVE,$(ECO_LAYOUT_STAMP),$(ECO_LAYOUT_INPUTS))

eco-layout-run:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(TOP_FINAL)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_FINAL)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_IN=$(TOP_FINAL)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	ECO_SDC=$(ECO_ROOT)/constraints/coquimbo_vce.sdc ECO_SPEF=$(TOP_FINAL)/6_final.spef \
	ECO_WINDOW_MARGIN=$(ECO_WINDOW_MARGIN) ECO_REPORTS=$(ECO_REPORTS) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/coquimbo_vce/drop_count_eco.tcl RUN_LOG_NAME_STEM=6_0_drop_count_eco
	$(ECO_ORFS) do-6_report do-gds

# ============================================================================
# Picture of the window
# ============================================================================

# The ECO's window, new cells highlighted, from its stage report
ECO_DATABASE = $(ECO_RESULTS)/6_final.odb

.PHONY: eco-picture
eco-picture:
	mkdir -p $(BUILD)/pictures
	area=$$(awk '$$1 == "window" {print $$2, $$3, $$4, $$5}' $(ECO_REPORTS)/drop_count_eco.rpt); \
	[ -n "$$area" ] || { echo "eco-picture: no window in $(ECO_REPORTS)/drop_count_eco.rpt"; exit 1; }; \
	PICTURE_ODB=$(ECO_DATABASE) PICTURE_PNG=$(BUILD)/pictures/coquimbo_vce_eco_window.png PICTURE_WIDTH=600 \
	PICTURE_AREA="$$area" PICTURE_HIGHLIGHT="eco_*" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui -exit scripts/layout_picture.tcl > $(BUILD)/pictures/coquimbo_vce_eco_window.log 2>&1
	convert $(BUILD)/pictures/coquimbo_vce_eco_window.png -colors 24 -strip PNG8:runs/coquimbo_vce_eco_window.png
