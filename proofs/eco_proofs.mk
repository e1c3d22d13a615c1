# ============================================================================
# eco_proofs.mk : register block proof of release 2.1
# ============================================================================

PROOF_ECO = $(ECO_WORK)/proofs

.PHONY: check-proof-eco check-proof-eco-bad

# ============================================================================
# DROP_COUNT and DROP_LOST on the patched copy
# ============================================================================

check-proof-eco: eco-source
	@rm -rf $(PROOF_ECO)/drop_prove $(PROOF_ECO)/drop_cover
	@mkdir -p $(PROOF_ECO)
	@failed=0; \
	for task in prove cover; do \
	    start=$$(date +%s); \
	    if $(call PROOF_RUN,$(ECO_SOURCE)/proofs,$(PROOF_ECO)/drop_$${task},vce_regs_drop.sby,$${task}); then \
	        echo "PASS  DROP_COUNT and DROP_LOST of the register block, release 2.1 ($${task}, $$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL  DROP_COUNT and DROP_LOST of the register block, release 2.1 ($${task}), see $(PROOF_ECO)/drop_$${task}.log"; failed=1; \
	    fi; \
	done; \
	grep -h -E 'DONE|successful proof' $(PROOF_ECO)/drop_prove.log $(PROOF_ECO)/drop_cover.log | \
	    sed -e 's/^SBY [0-9:]* //' -e 's/^/      /'; \
	echo "      $$(grep -c 'Reached cover' $(PROOF_ECO)/drop_cover.log) covers reached"; \
	exit $$failed

# ============================================================================
# Bad inputs
# ============================================================================

# The copy macro of proofs.mk takes its sources from PROOF_ROOT and its sed
# scripts from PROOF_CASES, so both point at the patched copy here. Each
# DROP_LOST case must fail on the assertion of its own rule. The two count
# cases of release 2.0 run again, to show that the patched proof still
# catches them.
check-proof-eco-bad: PROOF_ROOT := $(ECO_SOURCE)
check-proof-eco-bad: PROOF_CASES := $(ECO_SOURCE)/tests/cases

# $(1) run name, $(2) sed script, $(3) description, $(4) expected line
PROOF_ECO_BAD = $(call PROOF_BAD_COPY,$(PROOF_ECO)/bad/$(1),vce_regs.v,$(2),vce_regs_drop) && \
    $(call PROOF_MUST_FAIL,$(call PROOF_RUN,$(PROOF_ECO)/bad/$(1)/proofs,$(PROOF_ECO)/bad/drop_$(1),vce_regs_drop.sby,prove),$(3),$(4),$(PROOF_ECO)/bad/drop_$(1).log)

check-proof-eco-bad: eco-source
	@rm -rf $(PROOF_ECO)/bad
	@$(call PROOF_ECO_BAD,wrap,bad_regs_drop_wrap.sed,release 2.1 DROP_COUNT proof on a wrapping count,failed assertion .* step 1$$)
	@$(call PROOF_ECO_BAD,clear,bad_regs_drop_clear.sed,release 2.1 DROP_COUNT proof on a read that clears to 0,failed assertion)
	@$(call PROOF_ECO_BAD,lost_read_edge,bad_regs_lost_read_edge.sed,DROP_LOST proof on a flag set by a drop on the read's edge,failed assertion .*\.lost_read at)
	@$(call PROOF_ECO_BAD,lost_read_keep,bad_regs_lost_read_keep.sed,DROP_LOST proof on a flag that a read does not clear,failed assertion .*\.lost_read at)
	@$(call PROOF_ECO_BAD,lost_other_read,bad_regs_lost_other_read.sed,DROP_LOST proof on a flag cleared by a read of any lane,failed assertion .*\.lost_hold at)
	@$(call PROOF_ECO_BAD,lost_reset,bad_regs_lost_reset.sed,DROP_LOST proof on a flag that a core reset does not clear,failed assertion .*\.lost_reset at)
	@$(call PROOF_ECO_BAD,lost_any_drop,bad_regs_lost_any_drop.sed,DROP_LOST proof on a flag set without saturation,failed assertion .*\.lost_hold at)
	@$(call PROOF_ECO_BAD,lost_never_set,bad_regs_lost_never_set.sed,DROP_LOST proof on a flag that is never set,failed assertion .*\.lost_set at)
	@$(call PROOF_ECO_BAD,lost_bit17,bad_regs_lost_bit17.sed,DROP_LOST proof on the flag read on bit 17,failed assertion .*\.read_word at)
	@$(call PROOF_ECO_BAD,lost_bits16_17,bad_regs_lost_bits16_17.sed,DROP_LOST proof on the flag read on bits 16 and 17,failed assertion .*\.read_word at)
	@grep -h 'failed assertion' $(PROOF_ECO)/bad/drop_*.log | sed -e 's/^SBY [0-9:]* //' -e 's/^/      /'
