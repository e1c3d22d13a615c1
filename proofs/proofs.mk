# ============================================================================
# proofs.mk : formal proofs of queue, dwell, enables and registers
# ============================================================================

PROOF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROOF_WORK  ?= $(PROOF_ROOT)/build/proofs
PROOF_CASES := $(PROOF_ROOT)/tests/cases
PROOF_BAD   := $(PROOF_WORK)/bad

# sby takes the paths of its [files] from the folder that it runs in:
# $(1) folder, $(2) run folder, $(3) sby file, $(4) task
PROOF_RUN = cd $(1) && sby -j 1 -f -d $(2) $(3) $(4) > $(2).log 2>&1

# $(1) folder of the RTL, $(2) build folder, $(3) log
PROOF_IDLE_SIM = verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module vce_lane_idle_sim -Mdir $(2) $(1)/vce_lane_control.v \
    $(PROOF_ROOT)/proofs/vce_lane_idle.sv $(PROOF_CASES)/vce_lane_idle_sim.sv > $(3).build 2>&1 && \
    $(2)/Vvce_lane_idle_sim > $(3) 2>&1

# $(1) folder that gets rtl/, the tie cell model and proofs/, $(2) RTL file,
# $(3) sed script, $(4) proof. A sed script that matches nothing would leave
# the proof to pass.
PROOF_BAD_COPY = rm -rf $(1) && mkdir -p $(1)/rtl $(1)/tb/models $(1)/proofs && \
    cp $(PROOF_ROOT)/rtl/*.v $(1)/rtl/ && \
    cp $(PROOF_ROOT)/tb/models/vce_tie_cells.v $(1)/tb/models/ && \
    sed -f $(PROOF_CASES)/$(3) $(PROOF_ROOT)/rtl/$(2) > $(1)/rtl/$(2) && \
    cp $(PROOF_ROOT)/proofs/$(4).sby $(PROOF_ROOT)/proofs/$(4).sv $(1)/proofs/ && \
    if cmp -s $(PROOF_ROOT)/rtl/$(2) $(1)/rtl/$(2); then \
        echo "FAIL  $(3) changed nothing in $(2)"; exit 1; fi

# A bad case passes when its check fails with the expected line
PROOF_MUST_FAIL = if $(1); then echo "FAIL  $(2): the check passed"; exit 1; fi; \
    grep -q -- '$(3)' $(4) || { echo "FAIL  $(2): no '$(3)' in $(4)"; exit 1; }; \
    echo "PASS  $(2): failed as it must"

.PHONY: check-proofs check-proofs-bad check-proof-regs check-proof-regs-bad

# ============================================================================
# Proofs
# ============================================================================

check-proofs:
	@mkdir -p $(PROOF_WORK)
	@failed=0; \
	for task in prove cover; do \
	    if $(call PROOF_RUN,$(PROOF_ROOT)/proofs,$(PROOF_WORK)/stream_$${task},vce_stream_credit.sby,$${task}); then \
	        echo "PASS  stream queue under the credit rule ($${task})"; \
	    else \
	        echo "FAIL  stream queue under the credit rule ($${task}), see $(PROOF_WORK)/stream_$${task}.log"; failed=1; \
	    fi; \
	done; \
	if $(call PROOF_RUN,$(PROOF_ROOT)/proofs,$(PROOF_WORK)/idle,vce_lane_idle.sby,); then \
	    echo "PASS  idle column clock enables"; \
	else \
	    echo "FAIL  idle column clock enables, see $(PROOF_WORK)/idle.log"; failed=1; \
	fi; \
	for task in prove cover; do \
	    if $(call PROOF_RUN,$(PROOF_ROOT)/proofs,$(PROOF_WORK)/enable_$${task},vce_enable_reset.sby,$${task}); then \
	        echo "PASS  partition enables through a core reset ($${task})"; \
	    else \
	        echo "FAIL  partition enables through a core reset ($${task}), see $(PROOF_WORK)/enable_$${task}.log"; failed=1; \
	    fi; \
	done; \
	grep -h 'DONE' $(PROOF_WORK)/stream_prove.log $(PROOF_WORK)/stream_cover.log $(PROOF_WORK)/idle.log \
	    $(PROOF_WORK)/enable_prove.log $(PROOF_WORK)/enable_cover.log | sed 's/^/      /'; \
	exit $$failed

# ============================================================================
# Bad inputs: each proof must fail on its own
# ============================================================================

check-proofs-bad:
	@rm -rf $(PROOF_BAD)
	@mkdir -p $(PROOF_BAD)/rtl $(PROOF_BAD)/proofs $(PROOF_BAD)/idle_rtl
	@$(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_ROOT)/proofs,$(PROOF_BAD)/stream_no_credit_rule,vce_stream_credit.sby,no_credit_rule),stream queue without the credit rule,failed assertion,$(PROOF_BAD)/stream_no_credit_rule.log)
	@sed -f $(PROOF_CASES)/bad_lane_control_enable.sed $(PROOF_ROOT)/rtl/vce_lane_control.v > $(PROOF_BAD)/rtl/vce_lane_control.v
	@cp $(PROOF_ROOT)/proofs/vce_lane_idle.sby $(PROOF_ROOT)/proofs/vce_lane_idle.sv $(PROOF_BAD)/proofs/
	@$(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_BAD)/proofs,$(PROOF_BAD)/idle_enable,vce_lane_idle.sby,),idle proof on full columns live while disabled,failed assertion,$(PROOF_BAD)/idle_enable.log)
	@# Column 9 clocked in the last group first shows at valid word 20,489,
	@# beyond the depth that bounded checking reaches, so that bad case runs
	@# the same properties in simulation, next to a run of the RTL.
	@if $(call PROOF_IDLE_SIM,$(PROOF_ROOT)/rtl,$(PROOF_BAD)/sim_rtl,$(PROOF_BAD)/sim_rtl.log); then \
	    echo "PASS  idle properties in simulation of the RTL"; \
	else \
	    echo "FAIL  idle properties in simulation of the RTL, see $(PROOF_BAD)/sim_rtl.log"; exit 1; \
	fi
	@sed -f $(PROOF_CASES)/bad_lane_control_idle.sed $(PROOF_ROOT)/rtl/vce_lane_control.v > $(PROOF_BAD)/idle_rtl/vce_lane_control.v
	@$(call PROOF_MUST_FAIL,$(call PROOF_IDLE_SIM,$(PROOF_BAD)/idle_rtl,$(PROOF_BAD)/sim_idle,$(PROOF_BAD)/sim_idle.log),idle properties in simulation with column 9 clocked in the last group,Assertion failed,$(PROOF_BAD)/sim_idle.log)
	@# The three cases below carry the faults of mutants that no port shows:
	@# a lane enabled at its partition during a core reset, a stream queue
	@# that takes words of a cut set, and the sample multiples clocked for a
	@# disabled lane (mutants 22, 93 and 104 of the draw with seed 2).
	@$(call PROOF_BAD_COPY,$(PROOF_BAD)/enable,coquimbo_vce.v,bad_top_enable_reset.sed,vce_enable_reset)
	@$(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_BAD)/enable/proofs,$(PROOF_BAD)/enable_reset,vce_enable_reset.sby,prove),enable proof on lane 0 enabled during a core reset,failed assertion,$(PROOF_BAD)/enable_reset.log)
	@$(call PROOF_BAD_COPY,$(PROOF_BAD)/stream,vce_stream.v,bad_stream_cut.sed,vce_stream_credit)
	@$(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_BAD)/stream/proofs,$(PROOF_BAD)/stream_cut,vce_stream_credit.sby,prove),stream queue proof on words of a cut set taken,failed assertion,$(PROOF_BAD)/stream_cut.log)
	@$(call PROOF_BAD_COPY,$(PROOF_BAD)/accept,vce_lane_control.v,bad_lane_control_accept.sed,vce_lane_idle)
	@$(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_BAD)/accept/proofs,$(PROOF_BAD)/idle_accept,vce_lane_idle.sby,),idle proof on multiples clocked for a disabled lane,failed assertion,$(PROOF_BAD)/idle_accept.log)

# ============================================================================
# DROP_COUNT of the register block
# ============================================================================

PROOF_REGS := $(PROOF_WORK)/regs

check-proof-regs:
	@mkdir -p $(PROOF_REGS)
	@failed=0; \
	for task in prove cover; do \
	    start=$$(date +%s); \
	    if $(call PROOF_RUN,$(PROOF_ROOT)/proofs,$(PROOF_REGS)/drop_$${task},vce_regs_drop.sby,$${task}); then \
	        echo "PASS  DROP_COUNT and DROP_LOST of the register block ($${task}, $$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL  DROP_COUNT and DROP_LOST of the register block ($${task}), see $(PROOF_REGS)/drop_$${task}.log"; failed=1; \
	    fi; \
	done; \
	grep -h -E 'DONE|successful proof' $(PROOF_REGS)/drop_prove.log $(PROOF_REGS)/drop_cover.log | \
	    sed -e 's/^SBY [0-9:]* //' -e 's/^/      /'; \
	echo "      $$(grep -c 'Reached cover' $(PROOF_REGS)/drop_cover.log) covers reached"; \
	exit $$failed

# $(1) run name, $(2) sed script, $(3) description, $(4) expected line
PROOF_REGS_BAD = $(call PROOF_BAD_COPY,$(PROOF_REGS)/bad/$(1),vce_regs.v,$(2),vce_regs_drop) && \
    $(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_REGS)/bad/$(1)/proofs,$(PROOF_REGS)/bad/drop_$(1),vce_regs_drop.sby,prove),$(3),$(4),$(PROOF_REGS)/bad/drop_$(1).log)

# The wrapping counter must fail at step 1, the first edge after the start
# at any count, and not after 65,535 drops. Each DROP_LOST case must fail on
# the assertion of its own rule.
check-proof-regs-bad:
	@rm -rf $(PROOF_REGS)/bad
	@$(call PROOF_REGS_BAD,wrap,bad_regs_drop_wrap.sed,DROP_COUNT proof on a wrapping count,failed assertion .* step 1$$)
	@$(call PROOF_REGS_BAD,clear,bad_regs_drop_clear.sed,DROP_COUNT proof on a read that clears to 0,failed assertion)
	@$(call PROOF_REGS_BAD,lost_read_edge,bad_regs_lost_read_edge.sed,DROP_LOST proof on a flag set by a drop on the read's edge,failed assertion .*\.lost_read at)
	@$(call PROOF_REGS_BAD,lost_read_keep,bad_regs_lost_read_keep.sed,DROP_LOST proof on a flag that a read does not clear,failed assertion .*\.lost_read at)
	@$(call PROOF_REGS_BAD,lost_other_read,bad_regs_lost_other_read.sed,DROP_LOST proof on a flag cleared by a read of any lane,failed assertion .*\.lost_hold at)
	@$(call PROOF_REGS_BAD,lost_reset,bad_regs_lost_reset.sed,DROP_LOST proof on a flag that a core reset does not clear,failed assertion .*\.lost_reset at)
	@$(call PROOF_REGS_BAD,lost_any_drop,bad_regs_lost_any_drop.sed,DROP_LOST proof on a flag set without saturation,failed assertion .*\.lost_hold at)
	@$(call PROOF_REGS_BAD,lost_never_set,bad_regs_lost_never_set.sed,DROP_LOST proof on a flag that is never set,failed assertion .*\.lost_set at)
	@$(call PROOF_REGS_BAD,lost_bit17,bad_regs_lost_bit17.sed,DROP_LOST proof on the flag read on bit 17,failed assertion .*\.read_word at)
	@$(call PROOF_REGS_BAD,lost_bits16_17,bad_regs_lost_bits16_17.sed,DROP_LOST proof on the flag read on bits 16 and 17,failed assertion .*\.read_word at)
	@grep -h 'failed assertion' $(PROOF_REGS)/bad/drop_*.log | sed -e 's/^SBY [0-9:]* //' -e 's/^/      /'
