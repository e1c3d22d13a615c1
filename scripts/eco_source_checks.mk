# ============================================================================
# eco_source_checks.mk : four-state and read latency checks of the patched copy
# ============================================================================

ECO_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_SOURCE      ?= $(ECO_CHECKS_ROOT)/build/eco/source
ECO_XCHECK      ?= $(ECO_CHECKS_ROOT)/build/eco/xcheck
ECO_LATENCY     ?= $(ECO_CHECKS_ROOT)/build/eco/read_latency
ECO_LATENCY_BAD := $(ECO_LATENCY)/bad

.PHONY: eco-xcheck eco-xcheck-bad eco-check-read-latency eco-check-read-latency-bad

# ============================================================================
# Four-state check
# ============================================================================

eco-xcheck: eco-source
	@mkdir -p $(ECO_XCHECK)
	@start=$$(date +%s); \
	XCHECK_DIR=$(ECO_XCHECK)/good XCHECK_SOURCE=$(ECO_SOURCE) \
	    bash $(ECO_CHECKS_ROOT)/scripts/xcheck.sh > $(ECO_XCHECK)/good.log 2>&1; \
	status=$$?; \
	grep '^XCHECK' $(ECO_XCHECK)/good.log | sed 's/^/      /'; \
	if [ $$status -eq 0 ]; then echo "PASS  four-state check of the patched copy ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL  four-state check of the patched copy (exit $$status), see $(ECO_XCHECK)/good.log"; exit 1; fi

# Without its reset the control outputs must be unknown
eco-xcheck-bad: eco-source
	@mkdir -p $(ECO_XCHECK)
	@start=$$(date +%s); \
	XCHECK_DIR=$(ECO_XCHECK)/bad XCHECK_SOURCE=$(ECO_SOURCE) \
	    bash $(ECO_CHECKS_ROOT)/scripts/xcheck.sh -D XCHECK_NO_RESET > $(ECO_XCHECK)/bad.log 2>&1; \
	status=$$?; \
	grep -m 3 '^XCHECK' $(ECO_XCHECK)/bad.log | sed 's/^/      /'; \
	if [ $$status -ne 1 ]; then echo "FAIL  four-state check of the patched copy without reset: exit $$status, not 1"; exit 1; fi; \
	grep -q '^XCHECK FAIL [0-9]* unknown control outputs' $(ECO_XCHECK)/bad.log || \
	    { echo "FAIL  four-state check of the patched copy without reset: no count of unknown outputs"; exit 1; }; \
	echo "PASS  four-state check of the patched copy without reset: failed as it must ($$(( $$(date +%s) - start )) s)"

# ============================================================================
# Read latency of every lane
# ============================================================================

# The run and bad-input macros are those of read_latency.mk
ECO_LATENCY_RUN = READ_LATENCY_SOURCE=$(ECO_SOURCE) $(call READ_LATENCY_RUN,$(1),$(2),$(3))

eco-check-read-latency: eco-source
	@mkdir -p $(ECO_LATENCY)
	@start=$$(date +%s); \
	if $(call ECO_LATENCY_RUN,$(ECO_LATENCY),$(ECO_LATENCY)/check.log,); then \
	    echo "PASS  read latency of every lane, patched copy ($$(( $$(date +%s) - start )) s)"; failed=0; \
	else \
	    echo "FAIL  read latency of every lane, patched copy ($$(( $$(date +%s) - start )) s), see $(ECO_LATENCY)/check.log"; failed=1; \
	fi; \
	grep -E '^(run |FIGURE|READ LATENCY|[a-z_]*: BENCH FAIL)' $(ECO_LATENCY)/check.log | sed 's/^/      /'; \
	exit $$failed

# The bad inputs come from the copy's own tests/cases and bench, so that a
# bench patch that moves a line carries its bad input along.
eco-check-read-latency-bad: eco-source
	@rm -rf $(ECO_LATENCY_BAD)
	@mkdir -p $(ECO_LATENCY_BAD)/limit/tb $(ECO_LATENCY_BAD)/scan_enable/tb
	@sed -f $(ECO_SOURCE)/tests/cases/bad_read_latency_limit.sed $(ECO_SOURCE)/tb/vce_read_latency.sv \
	    > $(ECO_LATENCY_BAD)/limit/tb/vce_read_latency.sv
	@$(call READ_LATENCY_MUST_FAIL,$(call ECO_LATENCY_RUN,$(ECO_LATENCY_BAD)/limit,$(ECO_LATENCY_BAD)/limit.log,-t workload $(ECO_LATENCY_BAD)/limit/tb/vce_read_latency.sv),read latency limit of 4 cycles on the patched copy,$(READ_LATENCY_LIMIT_LINE),$(ECO_LATENCY_BAD)/limit.log)
	@sed -f $(ECO_SOURCE)/tests/cases/bad_bench_scan_enable.sed $(ECO_SOURCE)/tb/coquimbo_vce_tb.sv \
	    > $(ECO_LATENCY_BAD)/scan_enable/tb/coquimbo_vce_tb.sv
	@$(call READ_LATENCY_MUST_FAIL,$(call ECO_LATENCY_RUN,$(ECO_LATENCY_BAD)/scan_enable,$(ECO_LATENCY_BAD)/scan_enable.log,-t workload $(ECO_LATENCY_BAD)/scan_enable/tb/coquimbo_vce_tb.sv),scan_en raised in the sustained run of the patched copy,$(READ_LATENCY_SCAN_LINE),$(ECO_LATENCY_BAD)/scan_enable.log)
