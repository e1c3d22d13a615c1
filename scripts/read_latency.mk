# ============================================================================
# read_latency.mk : read latency runs of the testbench
# ============================================================================

READ_LATENCY_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
READ_LATENCY_DIR    ?= $(READ_LATENCY_ROOT)/build/read_latency
READ_LATENCY_BAD    := $(READ_LATENCY_DIR)/bad
READ_LATENCY_CASES  := $(READ_LATENCY_ROOT)/tests/cases
READ_LATENCY_SCRIPT := $(READ_LATENCY_ROOT)/scripts/read_latency.sh

# $(1) work folder, $(2) log, then the script's arguments
READ_LATENCY_RUN = READ_LATENCY_DIR=$(1) bash $(READ_LATENCY_SCRIPT) $(3) > $(2) 2>&1

# A bad case passes when its check fails with the expected line. A check
# that could not run (exit 2) does not count as a failure here.
READ_LATENCY_MUST_FAIL = $(1); status=$$?; \
    if [ $$status -eq 0 ]; then echo "FAIL  $(2): the check passed"; exit 1; fi; \
    if [ $$status -ne 1 ]; then echo "FAIL  $(2): the check could not run (exit $$status), see $(4)"; exit 1; fi; \
    grep -q -- '$(3)' $(4) || { echo "FAIL  $(2): no '$(3)' in $(4)"; exit 1; }; \
    echo "PASS  $(2): failed as it must"

READ_LATENCY_LIMIT_LINE := read took [0-9]* cycles, limit 4
READ_LATENCY_SCAN_LINE  := scan_en is 1 in a functional run

.PHONY: check-read-latency check-read-latency-bad

# ============================================================================
# Read latency of every lane
# ============================================================================

check-read-latency:
	@mkdir -p $(READ_LATENCY_DIR)
	@start=$$(date +%s); \
	if $(call READ_LATENCY_RUN,$(READ_LATENCY_DIR),$(READ_LATENCY_DIR)/check.log,); then \
	    echo "PASS  read latency of every lane ($$(( $$(date +%s) - start )) s)"; failed=0; \
	else \
	    echo "FAIL  read latency of every lane ($$(( $$(date +%s) - start )) s), see $(READ_LATENCY_DIR)/check.log"; failed=1; \
	fi; \
	grep -E '^(run |FIGURE|READ LATENCY|[a-z_]*: BENCH FAIL)' $(READ_LATENCY_DIR)/check.log | sed 's/^/      /'; \
	exit $$failed

# ============================================================================
# Bad inputs: a read limit below the path, scan_en raised in a run
# ============================================================================

check-read-latency-bad:
	@rm -rf $(READ_LATENCY_BAD)
	@mkdir -p $(READ_LATENCY_BAD)/limit/tb $(READ_LATENCY_BAD)/scan_enable/tb
	@sed -f $(READ_LATENCY_CASES)/bad_read_latency_limit.sed $(READ_LATENCY_ROOT)/tb/vce_read_latency.sv \
	    > $(READ_LATENCY_BAD)/limit/tb/vce_read_latency.sv
	@$(call READ_LATENCY_MUST_FAIL,$(call READ_LATENCY_RUN,$(READ_LATENCY_BAD)/limit,$(READ_LATENCY_BAD)/limit.log,-t workload $(READ_LATENCY_BAD)/limit/tb/vce_read_latency.sv),read latency limit of 4 cycles,$(READ_LATENCY_LIMIT_LINE),$(READ_LATENCY_BAD)/limit.log)
	@sed -f $(READ_LATENCY_CASES)/bad_bench_scan_enable.sed $(READ_LATENCY_ROOT)/tb/coquimbo_vce_tb.sv \
	    > $(READ_LATENCY_BAD)/scan_enable/tb/coquimbo_vce_tb.sv
	@$(call READ_LATENCY_MUST_FAIL,$(call READ_LATENCY_RUN,$(READ_LATENCY_BAD)/scan_enable,$(READ_LATENCY_BAD)/scan_enable.log,-t workload $(READ_LATENCY_BAD)/scan_enable/tb/coquimbo_vce_tb.sv),scan_en raised in the sustained run,$(READ_LATENCY_SCAN_LINE),$(READ_LATENCY_BAD)/scan_enable.log)
