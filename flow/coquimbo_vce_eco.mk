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
# Metal-only ECO stage
# ============================================================================

# Starts from release 2.0's final top and its parasitics as make builds them,
# after the base comparison, and writes 6_1_fill.odb of the flow variant
# metal_1 in a work folder of its own, which the flow's report and GDS
# stages finish.
ECO_FLOW_WORK     = $(ECO_WORK)/flow
ECO_VARIANT       = metal_1
ECO_PART         ?= all
ECO_RESULTS       = $(ECO_FLOW_WORK)/results/asap7/coquimbo_vce/$(ECO_VARIANT)
ECO_LOGS          = $(ECO_FLOW_WORK)/logs/asap7/coquimbo_vce/$(ECO_VARIANT)
ECO_REPORTS       = $(ECO_FLOW_WORK)/reports/asap7/coquimbo_vce/$(ECO_VARIANT)
ECO_DATABASE      = $(ECO_RESULTS)/6_final.odb
ECO_LAYOUT_STAMP  = $(ECO_WORK)/layout.sha256
ECO_LAYOUT_INPUTS = cat $(ECO_BASE_REFERENCE); \
                    cd $(ECO_ROOT) && sha256sum flow/coquimbo_vce/metal_eco.tcl scripts/eco/net_search.py \
                        constraints/coquimbo_vce.sdc; \
                    echo TOP_THREADS=$(TOP_THREADS) ECO_PART=$(ECO_PART)
ECO_ORFS          = $(TOP_ORFS) WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-layout eco-layout-run
eco-layout: eco-base-check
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
	python3 $(ECO_ROOT)/scripts/eco/net_search.py $(TOP_FINAL)/6_final.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $(ECO_REPORTS)/existing_nets.tsv
	ECO_IN=$(TOP_FINAL)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	ECO_SDC=$(ECO_ROOT)/constraints/coquimbo_vce.sdc ECO_SPEF=$(TOP_FINAL)/6_final.spef \
	ECO_NETS=$(ECO_REPORTS)/existing_nets.tsv ECO_REPORTS=$(ECO_REPORTS) ECO_PART=$(ECO_PART) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/coquimbo_vce/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco
	$(ECO_ORFS) do-6_report do-gds

# ============================================================================
# Hand-off of release 2.1
# ============================================================================

# The views of the ECO'd block in a folder of their own, with release 2.1 in
# the manifest. The partition's views are release 2.0's.
ECO_HANDOFF_WORK ?= $(ECO_WORK)/handoff
ECO_HANDOFF_VARS  = HANDOFF_WORK=$(ECO_HANDOFF_WORK) HANDOFF_TOP_FINAL=$(ECO_RESULTS) \
                    HANDOFF_TOP_SIGNOFF=$(ECO_ROOT)/build/signoff/coquimbo_vce_eco HANDOFF_RELEASE=2.1

.PHONY: eco-handoff eco-handoff-readback eco-handoff-bad-inputs eco-check-lef
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-readback:
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_VARS)

eco-handoff-bad-inputs:
	$(MAKE) --no-print-directory handoff-bad-inputs $(ECO_HANDOFF_VARS)

# A metal-only change keeps the block's abstract: its LEF must equal
# release 2.0's
eco-check-lef:
	@lef=$(ECO_HANDOFF_WORK)/coquimbo_vce.lef; \
	[ -f $$lef ] || { echo "FAIL  block LEF: no $$lef"; exit 1; }; \
	reference=$$(awk '$$1 == "handoff" && $$2 == "coquimbo_vce.lef" {print $$3}' $(ECO_BASE_REFERENCE)); \
	[ -n "$$reference" ] || { echo "FAIL  block LEF: no reference in $(ECO_BASE_REFERENCE)"; exit 1; }; \
	measured=$$(sha256sum $$lef | cut -d' ' -f1); \
	if [ "$$measured" = "$$reference" ]; then echo "PASS  block LEF of release 2.1 equals release 2.0's ($${measured:0:16})"; \
	else echo "FAIL  block LEF of release 2.1 differs from release 2.0's: $${measured:0:16} against $${reference:0:16}"; exit 1; fi

# ============================================================================
# Picture of the window
# ============================================================================

# The used spares highlighted in the window that the stage reports
.PHONY: eco-picture
eco-picture:
	mkdir -p $(ECO_ROOT)/build/pictures
	area=$$(awk '$$1 == "window" {print $$2, $$3, $$4, $$5}' $(ECO_REPORTS)/metal_eco.rpt); \
	used=$$(awk '!/^#/ {print $$1}' $(ECO_REPORTS)/eco_spares.tsv | tr '\n' ' '); \
	[ -n "$$area" ] && [ -n "$$used" ] || { echo "eco-picture: no window or no spares in $(ECO_REPORTS)"; exit 1; }; \
	cd $(ECO_ROOT) && PICTURE_ODB=$(ECO_DATABASE) PICTURE_PNG=build/pictures/coquimbo_vce_eco_window.png PICTURE_WIDTH=600 \
	PICTURE_AREA="$$area" PICTURE_HIGHLIGHT="$$used" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui -exit scripts/layout_picture.tcl > build/pictures/coquimbo_vce_eco_window.log 2>&1
	convert $(ECO_ROOT)/build/pictures/coquimbo_vce_eco_window.png -colors 24 -strip PNG8:$(ECO_ROOT)/runs/coquimbo_vce_eco_window.png

# ============================================================================
# Cells against the base
# ============================================================================

# Every cell of the ECO'd top keeps its name, master and place. Sign-off's
# frozen figures count a tie pair whose used output moved as a cell added and
# a cell removed, so this comparison of the two DEFs stands in for those two
# goals. A base with one cell moved must fail it.
ECO_CELLS = python3 $(ECO_ROOT)/scripts/eco/cell_compare.py $(1) $(2) > $(3) 2>&1

.PHONY: eco-check-cells eco-check-cells-bad
eco-check-cells:
	@mkdir -p $(ECO_WORK)/cells
	@if $(call ECO_CELLS,$(TOP_FINAL)/6_final.def,$(ECO_RESULTS)/6_final.def,$(ECO_WORK)/cells/check.log); then \
	    echo "PASS  cells of the ECO'd top against release 2.0"; \
	else \
	    echo "FAIL  cells of the ECO'd top against release 2.0, see $(ECO_WORK)/cells/check.log"; status=1; \
	fi; \
	sed 's/^/      /' $(ECO_WORK)/cells/check.log; exit $${status:-0}

eco-check-cells-bad:
	@mkdir -p $(ECO_WORK)/cells
	@python3 $(ECO_ROOT)/tests/cases/bad_base_moved_cell.py $(ECO_RESULTS)/6_final.def $(ECO_WORK)/cells/moved.def
	@if $(call ECO_CELLS,$(TOP_FINAL)/6_final.def,$(ECO_WORK)/cells/moved.def,$(ECO_WORK)/cells/bad.log); then \
	    echo "FAIL  cell comparison with one cell moved: passed"; exit 1; fi
	@grep -q '^MISS moved' $(ECO_WORK)/cells/bad.log || { echo "FAIL  cell comparison: no MISS moved line"; exit 1; }
	@sed 's/^/      /' $(ECO_WORK)/cells/bad.log
	@echo "PASS  cell comparison with one cell moved: failed as it must"
