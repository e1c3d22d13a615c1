# ============================================================================
# handoff.mk : hand-off views, read-back and drop-in checks
# ============================================================================

HANDOFF_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The views come from the final databases of both levels, those of the
# flow's hold repair stage (variant eco), as make signoff builds them.
HANDOFF_WORK     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS  ?= 3
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift

# ============================================================================
# Inputs
# ============================================================================

HANDOFF_TOP_FINAL       ?= $(HANDOFF_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco
HANDOFF_LANE_FINAL      ?= $(HANDOFF_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/eco
HANDOFF_LANE_VIEWS      ?= $(HANDOFF_ROOT)/build/flow/vce_lane/views
HANDOFF_TOP_SIGNOFF     ?= $(HANDOFF_ROOT)/build/signoff/coquimbo_vce
HANDOFF_LANE_SIGNOFF    ?= $(HANDOFF_ROOT)/build/signoff/vce_lane

HANDOFF_TOP_ODB         ?= $(HANDOFF_TOP_FINAL)/6_final.odb
HANDOFF_TOP_GDS         ?= $(HANDOFF_TOP_FINAL)/6_final.gds
HANDOFF_LANE_ODB        ?= $(HANDOFF_LANE_FINAL)/6_final.odb
HANDOFF_LANE_GDS        ?= $(HANDOFF_LANE_FINAL)/6_final.gds
HANDOFF_LANE_LEF        ?= $(HANDOFF_LANE_VIEWS)/vce_lane.lef
HANDOFF_TOP_PARASITICS  ?= $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_LANE_PARASITICS ?= $(HANDOFF_LANE_SIGNOFF)/parasitics
HANDOFF_TOP_NETLIST     ?= $(HANDOFF_TOP_SIGNOFF)/layout/final.v
HANDOFF_LANE_NETLIST    ?= $(HANDOFF_LANE_SIGNOFF)/layout/final.v
HANDOFF_TECH_LEF        ?= $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_SRAM_LEF        ?= $(HANDOFF_PLATFORM)/lef/fakeram7_128x64.lef

# ============================================================================
# Views
# ============================================================================

# Absolute, since the bad inputs link files from H into folders below HW
H  := $(abspath $(HANDOFF_WORK))
HW := $(abspath $(HANDOFF_WORK))/work

HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(H)/vce_lane_$(corner).lib)
HANDOFF_TOP_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(H)/coquimbo_vce_$(corner).lib)
HANDOFF_SPEFS     := $(foreach level,vce_lane coquimbo_vce,$(foreach corner,$(HANDOFF_CORNERS),$(H)/$(level)_$(corner).spef))
HANDOFF_LANE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/vce_lane_$(mode)_$(corner).sdc))
HANDOFF_TOP_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/coquimbo_vce_$(mode)_$(corner).sdc))
HANDOFF_FILES     := $(H)/coquimbo_vce.gds $(H)/coquimbo_vce.lef $(H)/vce_lane.lef \
                     $(H)/coquimbo_vce.v $(H)/vce_lane.v $(HANDOFF_SPEFS) \
                     $(HANDOFF_LANE_LIBS) $(HANDOFF_TOP_LIBS) $(HANDOFF_LANE_SDCS) $(HANDOFF_TOP_SDCS)

# One tool run: $(1) log name, then the command. The run time goes to
# work/times.txt and the log stays in work/logs.
HANDOFF_RUN = mkdir -p $(HW)/logs && start=$$(date +%s) && \
    { $(2) > $(HW)/logs/$(1).log 2>&1; status=$$?; } ; \
    echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(HW)/times.txt; \
    if [ $$status -ne 0 ]; then tail -20 $(HW)/logs/$(1).log; echo "FAIL  $(1), see $(HW)/logs/$(1).log"; exit 1; fi

# A manifest row: file, generator, source
HANDOFF_ROW = printf '%s\t%s\t%s\n' $(notdir $(1)) '$(2)' '$(3)' >> $(HW)/rows.tsv

HANDOFF_OPENROAD = HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) \
    openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) \
    sta -no_init -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-readback handoff-budgets check-budgets handoff-bad-inputs check-dropin check-dropin-bad handoff-clean

# One tool run at a time, each on HANDOFF_THREADS
.NOTPARALLEL: handoff handoff-readback handoff-budgets check-budgets handoff-bad-inputs

# The release that the manifest names
HANDOFF_RELEASE ?= 3.2

handoff: $(HANDOFF_FILES)
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff/manifest.py $(H) $(HW)/rows.tsv $(H)/MANIFEST.csv $(HANDOFF_ROOT) \
	    $(HANDOFF_RELEASE)

$(HW):
	mkdir -p $(HW)/logs $(HW)/sdc

# ---------------------------------------------------------------- abstracts
# The block abstract and the list of its macro placements for the GDS check
$(H)/coquimbo_vce.lef: $(HANDOFF_TOP_ODB) $(HANDOFF_ROOT)/scripts/handoff/lef.tcl | $(HW)
	@$(call HANDOFF_RUN,lef_coquimbo_vce,HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$@ \
	    HANDOFF_PLACEMENT=$(HW)/macros.tsv $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/lef.tcl)
	@grep -q 'lef: supply VDD POWER .* on M9' $(HW)/logs/lef_coquimbo_vce.log || \
	    { echo "FAIL  coquimbo_vce.lef has no VDD pins on M9"; exit 1; }
	@$(call HANDOFF_ROW,$@,scripts/handoff/lef.tcl (write_abstract_lef),$(HANDOFF_TOP_ODB))

# The partition abstract the top was built on
$(H)/vce_lane.lef: $(HANDOFF_LANE_LEF) | $(HW)
	cp $(HANDOFF_LANE_LEF) $@
	@$(call HANDOFF_ROW,$@,copy of flow/vce_lane/abstract.tcl output,$(HANDOFF_LANE_LEF))

# ---------------------------------------------------------------- layout
# The top's final GDS already holds the partitions. It is taken only once
# the check finds both partition and SRAM cells as they must be.
$(H)/coquimbo_vce.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_LANE_GDS) $(H)/coquimbo_vce.lef \
                       $(HANDOFF_ROOT)/scripts/handoff/gds_check.py | $(HW)
	cp $(HANDOFF_TOP_GDS) $(HW)/coquimbo_vce.gds
	@$(call HANDOFF_RUN,gds_check,HANDOFF_GDS=$(HW)/coquimbo_vce.gds HANDOFF_LANE_GDS=$(HANDOFF_LANE_GDS) \
	    HANDOFF_PLACEMENT=$(HW)/macros.tsv HANDOFF_LEF=$(H)/coquimbo_vce.lef HANDOFF_TOP=coquimbo_vce \
	    HANDOFF_LANE=vce_lane HANDOFF_SRAM=fakeram7_128x64 $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff/gds_check.py)
	@grep -E '^(ok|MISS)' $(HW)/logs/gds_check.log | sed 's/^/      /'
	mv $(HW)/coquimbo_vce.gds $@
	@$(call HANDOFF_ROW,$@,copy checked by scripts/handoff/gds_check.py,$(HANDOFF_TOP_GDS) $(HANDOFF_LANE_GDS))

# ---------------------------------------------------------------- netlists
$(H)/coquimbo_vce.v: $(HANDOFF_TOP_ODB) $(HANDOFF_ROOT)/scripts/handoff/netlist.tcl | $(HW)
	@$(call HANDOFF_RUN,netlist_coquimbo_vce,HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/netlist.tcl)
	@$(call HANDOFF_ROW,$@,scripts/handoff/netlist.tcl (write_verilog),$(HANDOFF_TOP_ODB))

$(H)/vce_lane.v: $(HANDOFF_LANE_ODB) $(HANDOFF_ROOT)/scripts/handoff/netlist.tcl | $(HW)
	@$(call HANDOFF_RUN,netlist_vce_lane,HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_OUT=$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/netlist.tcl)
	@$(call HANDOFF_ROW,$@,scripts/handoff/netlist.tcl (write_verilog),$(HANDOFF_LANE_ODB))

# ---------------------------------------------------------------- parasitics
# Sign-off's extraction of each level, one file a corner. Make counts these
# sources of a pattern rule as intermediate files and deletes them after a
# run that marks them old (make -o), so they are kept explicitly.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_PARASITICS)/$(corner).spef $(HANDOFF_TOP_PARASITICS)/$(corner).spef)

$(H)/vce_lane_%.spef: $(HANDOFF_LANE_PARASITICS)/%.spef | $(HW)
	cp $< $@
	@$(call HANDOFF_ROW,$@,copy of signoff extraction,$<)

$(H)/coquimbo_vce_%.spef: $(HANDOFF_TOP_PARASITICS)/%.spef | $(HW)
	cp $< $@
	@$(call HANDOFF_ROW,$@,copy of signoff extraction,$<)

# ---------------------------------------------------------------- timing models
# One corner a session. The SDC copy leaves out set_driving_cell, which
# write_timing_model would count into every arc, and constraints/ stays as
# it is.
$(HW)/%_model.sdc: $(HANDOFF_ROOT)/constraints/%.sdc | $(HW)
	@grep -q '^[[:space:]]*set_driving_cell' $< || { echo "FAIL  no set_driving_cell line in $<"; exit 1; }
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

HANDOFF_MODEL_RUN = HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HW)/$(2)_model.sdc HANDOFF_OUT=$(HW)/models/$(2)_$(1).lib \
    HANDOFF_SOURCE_SDC=$(HANDOFF_ROOT)/constraints/$(2).sdc HANDOFF_CHECKS=$(HW)/models/$(2)_$(1).checks \
    HANDOFF_EARLY=$(HW)/models/$(2)_$(1)_early.lib $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/model.tcl

# The check values less the driver's delay into each model pin, timed in a
# session that reads the model as its user will
HANDOFF_DRIVE_RUN = HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(HW)/models/$(2)_$(1).lib \
    HANDOFF_MODEL_EARLY=$(HW)/models/$(2)_$(1)_early.lib HANDOFF_CHECKS=$(HW)/models/$(2)_$(1).checks \
    HANDOFF_NETLIST=$(H)/$(2).v HANDOFF_DRIVE_SDC=$(H)/$(2)_func_$(1).sdc \
    HANDOFF_OUT=$(H)/$(2)_$(1).lib HANDOFF_EARLY=$(H)/$(2)_$(1)_early.lib \
    $(HANDOFF_STA) $(HANDOFF_ROOT)/scripts/handoff/model_drive.tcl

HANDOFF_MODEL_SCRIPTS := $(addprefix $(HANDOFF_ROOT)/scripts/,handoff/model.tcl handoff/model_drive.tcl \
                         handoff/session.tcl timing_model.tcl)

$(HANDOFF_LANE_LIBS): $(H)/vce_lane_%.lib: $(HANDOFF_LANE_ODB) $(H)/vce_lane_%.spef $(HW)/vce_lane_model.sdc \
                      $(H)/vce_lane.v $(H)/vce_lane_func_%.sdc $(HANDOFF_MODEL_SCRIPTS)
	@mkdir -p $(HW)/models
	@$(call HANDOFF_RUN,model_vce_lane_$*,HANDOFF_LEVEL=vce_lane HANDOFF_ODB=$(HANDOFF_LANE_ODB) \
	    HANDOFF_SPEF=$(H)/vce_lane_$*.spef $(call HANDOFF_MODEL_RUN,$*,vce_lane))
	@$(call HANDOFF_RUN,drive_vce_lane_$*,$(call HANDOFF_DRIVE_RUN,$*,vce_lane))
	@$(call HANDOFF_ROW,$@,scripts/handoff/model.tcl (write_timing_model) and model_drive.tcl,$(HANDOFF_LANE_ODB) $(H)/vce_lane_$*.spef)
	@$(call HANDOFF_ROW,$(H)/vce_lane_$*_early.lib,scripts/handoff/model.tcl (write_timing_model) and model_drive.tcl,$(HANDOFF_LANE_ODB) $(H)/vce_lane_$*.spef)

$(HANDOFF_TOP_LIBS): $(H)/coquimbo_vce_%.lib: $(HANDOFF_TOP_ODB) $(H)/coquimbo_vce_%.spef $(H)/vce_lane_%.lib \
                     $(HW)/coquimbo_vce_model.sdc $(H)/coquimbo_vce.v $(H)/coquimbo_vce_func_%.sdc \
                     $(HANDOFF_MODEL_SCRIPTS)
	@mkdir -p $(HW)/models
	@$(call HANDOFF_RUN,model_coquimbo_vce_$*,HANDOFF_LEVEL=coquimbo_vce HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	    HANDOFF_SPEF=$(H)/coquimbo_vce_$*.spef HANDOFF_PARTITION_MODEL=$(H)/vce_lane_$*.lib \
	    HANDOFF_PARTITION_MODEL_EARLY=$(H)/vce_lane_$*_early.lib $(call HANDOFF_MODEL_RUN,$*,coquimbo_vce))
	@$(call HANDOFF_RUN,drive_coquimbo_vce_$*,$(call HANDOFF_DRIVE_RUN,$*,coquimbo_vce))
	@$(call HANDOFF_ROW,$@,scripts/handoff/model.tcl (write_timing_model) and model_drive.tcl,$(HANDOFF_TOP_ODB) $(H)/coquimbo_vce_$*.spef)
	@$(call HANDOFF_ROW,$(H)/coquimbo_vce_$*_early.lib,scripts/handoff/model.tcl (write_timing_model) and model_drive.tcl,$(HANDOFF_TOP_ODB) $(H)/coquimbo_vce_$*.spef)

# ---------------------------------------------------------------- constraints
# One plain SDC for each mode and corner, with the port reference as a
# figure. The session also keeps the port slacks under the source SDC,
# which the read-back compares.
HANDOFF_MODE_OF   = $(word 1,$(subst _, ,$(1)))
HANDOFF_CORNER_OF = $(word 2,$(subst _, ,$(1)))
HANDOFF_SDC_RUN = HANDOFF_MODE=$(call HANDOFF_MODE_OF,$(1)) HANDOFF_CORNER=$(call HANDOFF_CORNER_OF,$(1)) \
    HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(2).sdc HANDOFF_OUT=$(or $(3),$(H)/$(2)_$(1).sdc) \
    HANDOFF_SLACK=$(HW)/sdc/$(2)_$(1).slack HANDOFF_SPEF=$(H)/$(2)_$(call HANDOFF_CORNER_OF,$(1)).spef \
    $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/sdc.tcl

$(HANDOFF_LANE_SDCS): $(H)/vce_lane_%.sdc: $(HANDOFF_LANE_ODB) $(HANDOFF_ROOT)/constraints/vce_lane.sdc \
                      $(filter $(H)/vce_lane_%,$(HANDOFF_SPEFS)) $(HANDOFF_ROOT)/scripts/handoff/sdc.tcl | $(HW)
	@$(call HANDOFF_RUN,sdc_vce_lane_$*,HANDOFF_LEVEL=vce_lane HANDOFF_ODB=$(HANDOFF_LANE_ODB) \
	    $(call HANDOFF_SDC_RUN,$*,vce_lane))
	@$(call HANDOFF_ROW,$@,scripts/handoff/sdc.tcl (write_sdc),constraints/vce_lane.sdc $(HANDOFF_LANE_ODB) $(H)/vce_lane_$(call HANDOFF_CORNER_OF,$*).spef)

# The block's SDC as written leaves work/sdc/full, and the hand-off copy
# leaves out the case analysis on tied partition pins, which the block
# model does not have.
HANDOFF_BLOCK_SDC_RUN = HANDOFF_IN=$(1) HANDOFF_OUT=$(2) HANDOFF_BLOCK_NETLIST=$(H)/coquimbo_vce.v \
    HANDOFF_PARTITION_NETLIST=$(H)/vce_lane.v tclsh $(HANDOFF_ROOT)/scripts/handoff/block_sdc.tcl

$(HANDOFF_TOP_SDCS): $(H)/coquimbo_vce_%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF_ROOT)/constraints/coquimbo_vce.sdc \
                     $(filter $(H)/coquimbo_vce_%,$(HANDOFF_SPEFS)) $(HANDOFF_LANE_LIBS) \
                     $(H)/coquimbo_vce.v $(H)/vce_lane.v \
                     $(HANDOFF_ROOT)/scripts/handoff/sdc.tcl $(HANDOFF_ROOT)/scripts/handoff/block_sdc.tcl | $(HW)
	@mkdir -p $(HW)/sdc/full
	@$(call HANDOFF_RUN,sdc_coquimbo_vce_$*,HANDOFF_LEVEL=coquimbo_vce HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	    HANDOFF_PARTITION_MODEL=$(H)/vce_lane_$(call HANDOFF_CORNER_OF,$*).lib \
	    HANDOFF_PARTITION_MODEL_EARLY=$(H)/vce_lane_$(call HANDOFF_CORNER_OF,$*)_early.lib \
	    $(call HANDOFF_SDC_RUN,$*,coquimbo_vce,$(HW)/sdc/full/coquimbo_vce_$*.sdc))
	@$(call HANDOFF_RUN,block_sdc_$*,$(call HANDOFF_BLOCK_SDC_RUN,$(HW)/sdc/full/coquimbo_vce_$*.sdc,$@))
	@$(call HANDOFF_ROW,$@,scripts/handoff/sdc.tcl (write_sdc) and block_sdc.tcl,constraints/coquimbo_vce.sdc $(HANDOFF_TOP_ODB) $(H)/coquimbo_vce_$(call HANDOFF_CORNER_OF,$*).spef $(H)/vce_lane.v)

# ============================================================================
# Read-back
# ============================================================================

# Every view is read again in sessions of its own. The netlist, parasitics
# and plain SDC of each level must give the port slacks that the source SDC
# gave on the database, within HANDOFF_SDC_TOLERANCE. Flat timing of both
# netlists must give the top's port slacks, and each level's timing model,
# read as its late and early pair, that level's port slacks in func, both
# within HANDOFF_MODEL_TOLERANCE.
HANDOFF_SDC_TOLERANCE     ?= 0.5
HANDOFF_MODEL_TOLERANCE   ?= 10
HANDOFF_READBACK_CORNERS  ?= $(HANDOFF_CORNERS)
HANDOFF_READBACK          := $(HW)/readback
HANDOFF_LANE_SAMPLES      := rx_sample[5] rx_symbol[64] rx_valid rd_req rd_addr[3] cfg_enable est_release \
                             rd_data[40] rd_valid est_done scan_in[2] scan_out[2]
HANDOFF_TOP_SAMPLES       := rx0_sample[5] rx3_symbol[100] rx1_valid coef0_ready coef2_ready coef0_data[3] \
                             coef3_valid coef1_last ring_in_data[7] ring_out_valid rst_n scan_in[2] scan_out[2]

# One read-back session: $(1) step, $(2) level, $(3) mode, $(4) corner,
# $(5) reference slack file or none, $(6) tolerance, $(7) log name, and
# $(8) a views folder in place of the hand-off's
HANDOFF_READBACK_RUN = HANDOFF_STEP=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
    HANDOFF_VIEWS=$(or $(8),$(H)) HANDOFF_SLACK=$(HANDOFF_READBACK)/$(7).slack HANDOFF_REFERENCE=$(5) \
    HANDOFF_TOLERANCE=$(6) HANDOFF_SAMPLES='$(if $(filter vce_lane,$(2)),$(HANDOFF_LANE_SAMPLES),$(HANDOFF_TOP_SAMPLES))' \
    $(HANDOFF_STA) $(HANDOFF_ROOT)/scripts/handoff/readback.tcl > $(HANDOFF_READBACK)/$(7).log 2>&1

# Runs one session, prints its verdict and figures, and marks a failure
HANDOFF_READBACK_STEP = start=$$(date +%s); \
    if $(call HANDOFF_READBACK_RUN,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); then \
        echo "PASS  $(7) ($$(( $$(date +%s) - start )) s)"; \
    else \
        echo "FAIL  $(7) ($$(( $$(date +%s) - start )) s), see $(HANDOFF_READBACK)/$(7).log"; failed=1; \
    fi; \
    grep -E '^(MISS|largest) ' $(HANDOFF_READBACK)/$(7).log | head -12 | sed 's/^/      /'

handoff-readback: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_READBACK)
	@mkdir -p $(HANDOFF_READBACK)
	@failed=0; \
	if HANDOFF_VIEWS=$(H) HANDOFF_LEVELS='vce_lane coquimbo_vce' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	        HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_SRAM_LEF=$(HANDOFF_SRAM_LEF) \
	        HANDOFF_SIGNOFF_NETLIST_vce_lane=$(HANDOFF_LANE_NETLIST) HANDOFF_SIGNOFF_NETLIST_coquimbo_vce=$(HANDOFF_TOP_NETLIST) \
	        $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/readback_views.tcl > $(HANDOFF_READBACK)/views.log 2>&1; then \
	    echo "PASS  views"; \
	else \
	    echo "FAIL  views, see $(HANDOFF_READBACK)/views.log"; failed=1; \
	fi; \
	grep -E '^(MISS|ok) ' $(HANDOFF_READBACK)/views.log | sed 's/^/      /'; \
	for corner in $(HANDOFF_READBACK_CORNERS); do \
	    for level in vce_lane coquimbo_vce; do for mode in $(HANDOFF_MODES); do \
	        $(call HANDOFF_READBACK_STEP,netlist,$${level},$${mode},$${corner},$(HW)/sdc/$${level}_$${mode}_$${corner}.slack,$(HANDOFF_SDC_TOLERANCE),netlist_$${level}_$${mode}_$${corner}); \
	    done; done; \
	    $(call HANDOFF_READBACK_STEP,flat,coquimbo_vce,func,$${corner},$(HANDOFF_READBACK)/netlist_coquimbo_vce_func_$${corner}.slack,$(HANDOFF_MODEL_TOLERANCE),flat_coquimbo_vce_func_$${corner}); \
	    $(call HANDOFF_READBACK_STEP,model,vce_lane,func,$${corner},$(HANDOFF_READBACK)/netlist_vce_lane_func_$${corner}.slack,$(HANDOFF_MODEL_TOLERANCE),model_vce_lane_$${corner}); \
	    $(call HANDOFF_READBACK_STEP,model,coquimbo_vce,func,$${corner},$(HANDOFF_READBACK)/flat_coquimbo_vce_func_$${corner}.slack,$(HANDOFF_MODEL_TOLERANCE),model_coquimbo_vce_$${corner}); \
	done; \
	exit $$failed

# ============================================================================
# Budget sheet, measured, and its check
# ============================================================================

# Clock latency to the partition pins, the port reference of each level and
# the worst slack of each port group of the budget sheet, inside and outside
# the partition boundary, one level, mode and corner a session. The top
# session takes the partition's reference and port budgets from the
# partition session of its mode and corner.
HANDOFF_BUDGET_CORNERS  ?= SS FF
HANDOFF_BUDGET_WORK     ?= $(HW)/budgets
HANDOFF_BUDGET_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(mode)_$(corner)))
HANDOFF_BUDGET_FIGURES  := $(foreach level,vce_lane coquimbo_vce,$(foreach session,$(HANDOFF_BUDGET_SESSIONS),$(HANDOFF_BUDGET_WORK)/$(level)_$(session).tsv))
HANDOFF_BUDGET_SCRIPT   := $(HANDOFF_ROOT)/scripts/handoff/budgets.tcl
HANDOFF_BUDGET_TABLE    := $(H)/budgets_measured.rst
HANDOFF_BUDGET_DOC      ?= $(HANDOFF_ROOT)/doc/budgets_measured.rst
HANDOFF_BUDGET_SOURCES  := $(HANDOFF_TOP_ODB) $(HANDOFF_LANE_ODB)

# The latency at the four partition pins must be equal within this many ps
# (budget sheet, section 1)
HANDOFF_LATENCY_TOLERANCE ?= 15

# Names of the runs that made the databases, for the table's text
HANDOFF_BUDGET_RUNS     ?= none

HANDOFF_BUDGET_RUN = HANDOFF_MODE=$(call HANDOFF_MODE_OF,$(1)) HANDOFF_CORNER=$(call HANDOFF_CORNER_OF,$(1)) \
    HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(2).sdc HANDOFF_SPEF=$(H)/$(2)_$(call HANDOFF_CORNER_OF,$(1)).spef \
    HANDOFF_OUT=$(HANDOFF_BUDGET_WORK)/$(2)_$(1).tsv $(HANDOFF_OPENROAD) $(HANDOFF_BUDGET_SCRIPT)

$(HANDOFF_BUDGET_WORK)/vce_lane_%.tsv: $(HANDOFF_LANE_ODB) $(filter $(H)/vce_lane_%,$(HANDOFF_SPEFS)) \
                                       $(HANDOFF_ROOT)/constraints/vce_lane.sdc $(HANDOFF_BUDGET_SCRIPT) | $(HW)
	@mkdir -p $(@D)
	@$(call HANDOFF_RUN,budgets_vce_lane_$*,HANDOFF_STEP=lane HANDOFF_ODB=$(HANDOFF_LANE_ODB) \
	    $(call HANDOFF_BUDGET_RUN,$*,vce_lane))

$(HANDOFF_BUDGET_WORK)/coquimbo_vce_%.tsv: $(HANDOFF_BUDGET_WORK)/vce_lane_%.tsv $(HANDOFF_TOP_ODB) \
                                           $(filter $(H)/coquimbo_vce_%,$(HANDOFF_SPEFS)) $(HANDOFF_LANE_LIBS) \
                                           $(HANDOFF_ROOT)/constraints/coquimbo_vce.sdc $(HANDOFF_BUDGET_SCRIPT)
	@$(call HANDOFF_RUN,budgets_coquimbo_vce_$*,HANDOFF_STEP=top HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	    HANDOFF_PARTITION_MODEL=$(H)/vce_lane_$(call HANDOFF_CORNER_OF,$*).lib \
	    HANDOFF_PARTITION_MODEL_EARLY=$(H)/vce_lane_$(call HANDOFF_CORNER_OF,$*)_early.lib \
	    HANDOFF_LANE_FIGURES=$< $(call HANDOFF_BUDGET_RUN,$*,coquimbo_vce))

# The table and the verdict on its figures, with no tool session: $(1)
# figure files, $(2) table, $(3) sources named in the table, $(4) log. It
# fails on a miss, and the table is written either way.
HANDOFF_BUDGET_VERDICT = HANDOFF_STEP=table HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_FIGURES='$(1)' \
    HANDOFF_CORNERS='$(HANDOFF_BUDGET_CORNERS)' HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_SOURCES='$(3)' \
    HANDOFF_RUNS='$(HANDOFF_BUDGET_RUNS)' HANDOFF_LATENCY_TOLERANCE=$(HANDOFF_LATENCY_TOLERANCE) \
    HANDOFF_OUT=$(2) tclsh $(HANDOFF_BUDGET_SCRIPT) > $(4) 2>&1

# The table alone, whatever the verdict
handoff-budgets: $(HANDOFF_BUDGET_FIGURES)
	@log=$(HANDOFF_BUDGET_WORK)/table.log; \
	$(call HANDOFF_BUDGET_VERDICT,$(HANDOFF_BUDGET_FIGURES),$(HANDOFF_BUDGET_TABLE),$(HANDOFF_BUDGET_SOURCES),$${log}); \
	grep -q '^budgets: [0-9]* miss(es)' $${log} || { tail -20 $${log}; echo "FAIL  budget table, see $${log}"; exit 1; }; \
	echo "budgets: $(HANDOFF_BUDGET_TABLE), $$(grep -c '^MISS ' $${log}) miss(es)"
	@$(call HANDOFF_ROW,$(HANDOFF_BUDGET_TABLE),scripts/handoff/budgets.tcl,$(HANDOFF_BUDGET_SOURCES) $(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(filter %_$(corner).spef,$(HANDOFF_SPEFS))))

# Both sides of every partition port group against the budgets of the
# partition SDC at SS and FF in both modes over the four placements, and
# the latency at the partition pins. The sheet's measured column is copied
# from the same run, missed or not.
check-budgets: $(HANDOFF_BUDGET_FIGURES)
	@log=$(HANDOFF_BUDGET_WORK)/check.log; \
	failed=0; \
	if $(call HANDOFF_BUDGET_VERDICT,$(HANDOFF_BUDGET_FIGURES),$(HANDOFF_BUDGET_TABLE),$(HANDOFF_BUDGET_SOURCES),$${log}) && \
	        grep -q '^budgets: 0 miss(es)' $${log}; then \
	    echo "PASS  budgets"; \
	else \
	    echo "FAIL  budgets, see $${log}"; failed=1; \
	fi; \
	grep -E '^(MISS|ok  |note) ' $${log} | sed 's/^/      /'; \
	if grep -q '^budgets: [0-9]* miss(es)' $${log}; then \
	    $(call HANDOFF_ROW,$(HANDOFF_BUDGET_TABLE),scripts/handoff/budgets.tcl,$(HANDOFF_BUDGET_SOURCES) $(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(filter %_$(corner).spef,$(HANDOFF_SPEFS)))); \
	    cp $(HANDOFF_BUDGET_TABLE) $(HANDOFF_BUDGET_DOC) && echo "      table: $(HANDOFF_BUDGET_DOC)" || failed=1; \
	else \
	    tail -20 $${log} | sed 's/^/      /'; failed=1; \
	fi; \
	exit $$failed

# ============================================================================
# Drop-in
# ============================================================================

# Each abstract's outline and pins against its frozen pin table
HANDOFF_DROPIN = HANDOFF_LEVEL=$(1) HANDOFF_LEF=$(2) HANDOFF_PIN_TABLE=$(HANDOFF_ROOT)/doc/pins_$(1).rst \
    HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff/dropin.tcl > $(3) 2>&1

check-dropin: $(H)/coquimbo_vce.lef $(H)/vce_lane.lef
	@mkdir -p $(HW)/dropin
	@failed=0; \
	for level in coquimbo_vce vce_lane; do \
	    log=$(HW)/dropin/$${level}.log; \
	    if $(call HANDOFF_DROPIN,$${level},$(H)/$${level}.lef,$${log}); then \
	        echo "PASS  drop-in $${level}"; \
	    else \
	        echo "FAIL  drop-in $${level}, see $${log}"; failed=1; \
	    fi; \
	    grep -E '^(MISS|ok) ' $${log} | sed 's/^/      /'; \
	done; \
	exit $$failed

# ============================================================================
# Bad inputs: each check must fail on its own
# ============================================================================

# A bad case passes when its check fails with the expected line
HANDOFF_MUST_FAIL = if $(1); then echo "FAIL  $(2): the check passed"; exit 1; fi; \
    grep -q -- '$(3)' $(4) || { echo "FAIL  $(2): no '$(3)' in $(4)"; exit 1; }; \
    echo "PASS  $(2): failed as it must"

HANDOFF_BAD := $(HW)/bad

check-dropin-bad: $(H)/coquimbo_vce.lef
	@rm -rf $(HANDOFF_BAD)/dropin
	@mkdir -p $(HANDOFF_BAD)/dropin
	@CASE_LEF=$(H)/coquimbo_vce.lef CASE_OUT=$(HANDOFF_BAD)/dropin/moved_clk.lef \
	    tclsh $(HANDOFF_ROOT)/tests/cases/bad_dropin_moved_pin.tcl
	@$(call HANDOFF_MUST_FAIL,$(call HANDOFF_DROPIN,coquimbo_vce,$(HANDOFF_BAD)/dropin/moved_clk.lef,$(HANDOFF_BAD)/dropin/moved_clk.log),\
	    drop-in with clk moved,MISS pins: clk (north M5),$(HANDOFF_BAD)/dropin/moved_clk.log)
	@$(call HANDOFF_MUST_FAIL,$(call HANDOFF_DROPIN,coquimbo_vce,$(HANDOFF_BAD)/dropin/no_such.lef,$(HANDOFF_BAD)/dropin/missing.log),\
	    drop-in without an abstract,MISS inputs: cannot read,$(HANDOFF_BAD)/dropin/missing.log)

# The block model of FF read against flat timing at SS must fail, and so
# must the block model session on a block SDC that holds a partition pin
# again, and the block SDC filter on a pin held against its tie. The flat
# session runs first if the read-back has not left its slacks.
handoff-bad-inputs: check-dropin-bad $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_READBACK)
	@if [ ! -s $(HANDOFF_READBACK)/flat_coquimbo_vce_func_SS.slack ]; then \
	    $(call HANDOFF_READBACK_RUN,flat,coquimbo_vce,func,SS,none,$(HANDOFF_MODEL_TOLERANCE),flat_coquimbo_vce_func_SS) || \
	    { echo "FAIL  flat session for the bad case, see $(HANDOFF_READBACK)/flat_coquimbo_vce_func_SS.log"; exit 1; }; \
	fi
	@$(call HANDOFF_MUST_FAIL,HANDOFF_MODEL=$(H)/coquimbo_vce_FF.lib HANDOFF_MODEL_EARLY=$(H)/coquimbo_vce_FF_early.lib \
	    $(call HANDOFF_READBACK_RUN,model,coquimbo_vce,func,SS,$(HANDOFF_READBACK)/flat_coquimbo_vce_func_SS.slack,$(HANDOFF_MODEL_TOLERANCE),bad_wrong_corner),\
	    block model of the wrong corner,MISS setup: output coef0_data,$(HANDOFF_READBACK)/bad_wrong_corner.log)
	@rm -rf $(HANDOFF_BAD)/sdc
	@mkdir -p $(HANDOFF_BAD)/sdc
	@ln -s $(H)/coquimbo_vce.v $(HANDOFF_BAD)/sdc/coquimbo_vce.v
	@sed -f $(HANDOFF_ROOT)/tests/cases/bad_handoff_partition_pin.sed $(H)/coquimbo_vce_func_SS.sdc \
	    > $(HANDOFF_BAD)/sdc/coquimbo_vce_func_SS.sdc
	@$(call HANDOFF_MUST_FAIL,HANDOFF_MODEL=$(H)/coquimbo_vce_SS.lib HANDOFF_MODEL_EARLY=$(H)/coquimbo_vce_SS_early.lib \
	    $(call HANDOFF_READBACK_RUN,model,coquimbo_vce,func,SS,$(HANDOFF_READBACK)/flat_coquimbo_vce_func_SS.slack,$(HANDOFF_MODEL_TOLERANCE),bad_partition_pin,$(HANDOFF_BAD)/sdc),\
	    block SDC holding a partition pin,MISS constraints: .*pin .u_lane0/rd_data\[0\]. not found,$(HANDOFF_READBACK)/bad_partition_pin.log)
	@sed -f $(HANDOFF_ROOT)/tests/cases/bad_block_sdc_untied_pin.sed $(H)/coquimbo_vce_func_SS.sdc \
	    > $(HANDOFF_BAD)/sdc/untied_pin.sdc
	@$(call HANDOFF_MUST_FAIL,$(call HANDOFF_BLOCK_SDC_RUN,$(HANDOFF_BAD)/sdc/untied_pin.sdc,$(HANDOFF_BAD)/sdc/untied_pin_out.sdc) \
	    > $(HANDOFF_BAD)/sdc/untied_pin.log 2>&1,\
	    block SDC filter on a pin held against its tie,does not tie rd_data\[1\] to 1,$(HANDOFF_BAD)/sdc/untied_pin.log)

handoff-clean:
	rm -rf $(HANDOFF_WORK)
