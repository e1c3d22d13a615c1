# ============================================================================
# checks.mk : flat timing, clock, target and scan checks
# ============================================================================

# Inputs default to the output folders of 'signoff run' for each level and
# to the final databases of the flows; each can be set on make's command line.
CHECK_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_WORK       ?= $(CHECK_ROOT)/build/checks
CHECK_THREADS    ?= 3
CHECK_TOP_OUT    ?= $(CHECK_ROOT)/build/signoff/coquimbo_vce
CHECK_LANE_OUT   ?= $(CHECK_ROOT)/build/signoff/vce_lane
CHECK_TOP_ODB    ?= $(CHECK_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb
CHECK_LANE_ODB   ?= $(CHECK_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.odb
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_LANE_NETLIST ?= $(CHECK_LANE_OUT)/layout/final.v
CHECK_CASES      := $(CHECK_ROOT)/tests/cases

# One flat session: $(1) mode, $(2) corner, $(3) script, $(4) log, then
# extra variables for a bad case and a time limit in seconds. A session that
# is still running at the limit is stopped and fails with a MISS line.
CHECK_TIMEOUT    ?= 1800
CHECK_FLAT = ( cd $(CHECK_ROOT) && \
    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
    FLAT_TOP_SPEF=$(CHECK_TOP_OUT)/parasitics/$(2).spef FLAT_LANE_SPEF=$(CHECK_LANE_OUT)/parasitics/$(2).spef \
    FLAT_CORNER=$(2) SIGNOFF_MODE=$(1) FLAT_REPORTS=$(CHECK_WORK)/flat/reports $(5) \
    timeout --kill-after=60 $(or $(6),$(CHECK_TIMEOUT)) \
    sta -no_init -exit -threads $(CHECK_THREADS) scripts/$(3) > $(4) 2>&1; \
    status=$$?; \
    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
        echo "MISS time-out: no result after $(or $(6),$(CHECK_TIMEOUT)) s" >> $(4); \
    fi; \
    exit $$status )

CHECK_TARGETS = cd $(CHECK_ROOT) && TARGETS_ODB=$(1) openroad -no_init -exit -threads 1 scripts/targets.tcl > $(2) 2>&1

# A bad case passes when its check fails with the expected line
CHECK_MUST_FAIL = if $(1); then echo "FAIL  $(2): the check passed"; exit 1; fi; \
    grep -q -- '$(3)' $(4) || { echo "FAIL  $(2): no '$(3)' in $(4)"; exit 1; }; \
    echo "PASS  $(2): failed as it must"

.PHONY: check-flat-timing check-clocks check-targets check-scan check-bad-inputs

# ============================================================================
# Flat timing, both modes at SS and FF
# ============================================================================

check-flat-timing:
	@mkdir -p $(CHECK_WORK)/flat
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    log=$(CHECK_WORK)/flat/$${mode}_$${corner}.log; \
	    start=$$(date +%s); \
	    if $(call CHECK_FLAT,$${mode},$${corner},flat_timing.tcl,$${log}) && \
	            grep -q '^flat_timing: 0 miss(es)' $${log}; then \
	        echo "PASS  flat timing $${mode} $${corner} ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL  flat timing $${mode} $${corner} ($$(( $$(date +%s) - start )) s), see $${log}"; failed=1; \
	    fi; \
	    grep -E '^(MISS|mode|func|shift|reference|flat mean) ' $${log} | sed 's/^/      /'; \
	done; done; \
	exit $$failed

# ============================================================================
# Clock insertion and skew, SS and FF
# ============================================================================

check-clocks:
	@mkdir -p $(CHECK_WORK)/flat
	@failed=0; \
	for corner in SS FF; do \
	    log=$(CHECK_WORK)/flat/clocks_$${corner}.log; \
	    start=$$(date +%s); \
	    if $(call CHECK_FLAT,func,$${corner},clock_report.tcl,$${log}) && \
	            grep -q '^clock_report: 0 miss(es)' $${log}; then \
	        echo "PASS  clocks $${corner} ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL  clocks $${corner} ($$(( $$(date +%s) - start )) s), see $${log}"; failed=1; \
	    fi; \
	    sed -n '/^group /,/^block /p' $${log} | sed 's/^/      /'; \
	    grep -E '^(MISS|ok  |note nominal) ' $${log} | sed 's/^/      /'; \
	done; \
	exit $$failed

# ============================================================================
# Utilization, channels, SLVT and hold buffers
# ============================================================================

check-targets:
	@mkdir -p $(CHECK_WORK)/targets
	@failed=0; \
	for level in vce_lane coquimbo_vce; do \
	    odb=$$([ $$level = vce_lane ] && echo $(CHECK_LANE_ODB) || echo $(CHECK_TOP_ODB)); \
	    log=$(CHECK_WORK)/targets/$${level}.log; \
	    if $(call CHECK_TARGETS,$${odb},$${log}); then \
	        echo "PASS  targets $${level}"; \
	    else \
	        echo "FAIL  targets $${level}, see $${log}"; failed=1; \
	    fi; \
	    grep -E '^(MISS|ok  ) |channels: top core|^note spares' $${log} | sed 's/^/      /'; \
	done; \
	exit $$failed

# ============================================================================
# Scan shift through every chain of each level
# ============================================================================

check-scan:
	@mkdir -p $(CHECK_WORK)/scan
	@failed=0; \
	cd $(CHECK_ROOT); \
	if SCAN_WORK=$(CHECK_WORK)/scan/vce_lane scripts/scan_shift_sim.sh vce_lane $(CHECK_LANE_NETLIST) \
	        > $(CHECK_WORK)/scan/vce_lane.log 2>&1; then \
	    echo "PASS  scan vce_lane"; \
	else \
	    echo "FAIL  scan vce_lane, see $(CHECK_WORK)/scan/vce_lane.log"; failed=1; \
	fi; \
	if SCAN_WORK=$(CHECK_WORK)/scan/coquimbo_vce scripts/scan_shift_sim.sh coquimbo_vce $(CHECK_TOP_NETLIST) \
	        $(CHECK_LANE_NETLIST) > $(CHECK_WORK)/scan/coquimbo_vce.log 2>&1; then \
	    echo "PASS  scan coquimbo_vce"; \
	else \
	    echo "FAIL  scan coquimbo_vce, see $(CHECK_WORK)/scan/coquimbo_vce.log"; failed=1; \
	fi; \
	grep -hE '^(MISS|SCAN|chain [0-9]+:)' $(CHECK_WORK)/scan/vce_lane.log $(CHECK_WORK)/scan/coquimbo_vce.log \
	    | sed 's/^/      /'; \
	exit $$failed

# ============================================================================
# Bad inputs: each check must fail on its own
# ============================================================================

CHECK_BAD := $(CHECK_WORK)/bad

# The budget cases go first, because they need no database: the verdict
# step of check-budgets on figures from tests/cases.
CHECK_BUDGET_BASE := $(CHECK_CASES)/bad_budgets_base.tsv

check-bad-inputs:
	@rm -rf $(CHECK_BAD)
	@mkdir -p $(CHECK_BAD)
	@$(call CHECK_MUST_FAIL,$(call HANDOFF_BUDGET_VERDICT,$(CHECK_BUDGET_BASE) \
	    $(CHECK_CASES)/bad_budgets_slack.tsv,$(CHECK_BAD)/budgets_slack.rst,$(CHECK_BUDGET_BASE),$(CHECK_BAD)/budgets_slack.log),budgets with a negative outside hold,MISS slack: outside rx func FF hold -3.1 ps at u_lane0,$(CHECK_BAD)/budgets_slack.log)
	@$(call CHECK_MUST_FAIL,$(call HANDOFF_BUDGET_VERDICT,$(CHECK_BUDGET_BASE) \
	    $(CHECK_CASES)/bad_budgets_slack.tsv,$(CHECK_BAD)/budgets_untimed.rst,$(CHECK_BUDGET_BASE),$(CHECK_BAD)/budgets_untimed.log),budgets with scan_in untimed inside in shift,MISS untimed: inside scan_in shift FF setup,$(CHECK_BAD)/budgets_untimed.log)
	@$(call CHECK_MUST_FAIL,$(call HANDOFF_BUDGET_VERDICT,$(CHECK_BUDGET_BASE) \
	    $(CHECK_CASES)/bad_budgets_latency.tsv,$(CHECK_BAD)/budgets_latency.rst,$(CHECK_BUDGET_BASE),$(CHECK_BAD)/budgets_latency.log),budgets with one partition clock pin late,MISS latency: shift SS. u_lane2/clk at 152.4 ps is 17.0 ps after,$(CHECK_BAD)/budgets_latency.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,SS,flat_timing.tcl,$(CHECK_BAD)/flat_missing.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_LANE_SPEF=$(CHECK_BAD)/no_such.spef),flat timing without a lane SPEF,MISS inputs: FLAT_LANE_SPEF,$(CHECK_BAD)/flat_missing.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,SS,flat_timing.tcl,$(CHECK_BAD)/flat_timeout.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports,30),flat timing stopped at its time limit,MISS time-out,$(CHECK_BAD)/flat_timeout.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,SS,flat_timing.tcl,$(CHECK_BAD)/flat_spef.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_LANE_SPEF=$(CHECK_CASES)/bad_flat_timing_empty.spef),flat timing on an empty lane SPEF,MISS annotation,$(CHECK_BAD)/flat_spef.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,SS,flat_timing.tcl,$(CHECK_BAD)/flat_reference.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_SDC=$(CHECK_CASES)/bad_flat_timing_virtual_clock.sdc),flat timing with a budget on a virtual clock,MISS reference: port delays on,$(CHECK_BAD)/flat_reference.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,shift,SS,flat_timing.tcl,$(CHECK_BAD)/flat_setup.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_SDC=$(CHECK_CASES)/bad_flat_timing_uncertainty.sdc),flat timing with no setup margin,MISS setup: shift SS,$(CHECK_BAD)/flat_setup.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,SS,clock_report.tcl,$(CHECK_BAD)/clocks_slow.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_SDC=$(CHECK_CASES)/bad_clock_report_slow_tree.sdc),clock report on a slow tree,MISS insertion,$(CHECK_BAD)/clocks_slow.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,FF,clock_report.tcl,$(CHECK_BAD)/clocks_ocv.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_SDC=$(CHECK_CASES)/bad_clock_report_ocv_derate.sdc),clock report with 50% clock OCV at FF,MISS skew: [2-9][0-9][0-9]\.[0-9] ps under OCV,$(CHECK_BAD)/clocks_ocv.log)
	@python3 $(CHECK_CASES)/bad_scan_netlist.py spare_clock_low $(CHECK_LANE_NETLIST) $(CHECK_BAD)/clocks_spare.v
	@$(call CHECK_MUST_FAIL,$(call CHECK_FLAT,func,SS,clock_report.tcl,$(CHECK_BAD)/clocks_spare.log,\
	    FLAT_REPORTS=$(CHECK_BAD)/reports FLAT_LANE_NETLIST=$(CHECK_BAD)/clocks_spare.v),clock report with a spare flop clocked by 0,MISS sinks: [0-9]* flop or SRAM clock pins get no rising edge.*spare_[0-9]*_sdff_[0-9]*/CLK,$(CHECK_BAD)/clocks_spare.log)
	@$(call CHECK_MUST_FAIL,$(call CHECK_TARGETS,$(CHECK_BAD)/no_such.odb,$(CHECK_BAD)/targets_missing.log),targets without a database,MISS inputs: cannot read database,$(CHECK_BAD)/targets_missing.log)
	@cd $(CHECK_ROOT) && CASE_ODB=$(CHECK_TOP_ODB) CASE_OUT=$(CHECK_BAD)/wide_channel.odb \
	    openroad -no_init -exit $(CHECK_CASES)/bad_targets_wide_channel.tcl > $(CHECK_BAD)/wide_channel_make.log 2>&1
	@$(call CHECK_MUST_FAIL,$(call CHECK_TARGETS,$(CHECK_BAD)/wide_channel.odb,$(CHECK_BAD)/targets_channel.log),targets with a wide channel,MISS channels: 13.,$(CHECK_BAD)/targets_channel.log)
	@python3 $(CHECK_CASES)/bad_scan_netlist.py cut $(CHECK_LANE_NETLIST) $(CHECK_BAD)/scan_cut.v
	@$(call CHECK_MUST_FAIL,cd $(CHECK_ROOT) && SCAN_WORK=$(CHECK_BAD)/scan_cut scripts/scan_shift_sim.sh vce_lane \
	    $(CHECK_BAD)/scan_cut.v > $(CHECK_BAD)/scan_cut.log 2>&1,scan shift with a cut chain,MISS chain,$(CHECK_BAD)/scan_cut.log)
	@python3 $(CHECK_CASES)/bad_scan_netlist.py enable $(CHECK_LANE_NETLIST) $(CHECK_BAD)/scan_enable.v
	@$(call CHECK_MUST_FAIL,cd $(CHECK_ROOT) && SCAN_WORK=$(CHECK_BAD)/scan_enable scripts/scan_shift_sim.sh vce_lane \
	    $(CHECK_BAD)/scan_enable.v > $(CHECK_BAD)/scan_enable.log 2>&1,scan shift with a flop out of shift,SCAN SIM FAIL,$(CHECK_BAD)/scan_enable.log)
	@python3 $(CHECK_CASES)/bad_scan_netlist.py spare_clock $(CHECK_LANE_NETLIST) $(CHECK_BAD)/scan_spare_clock.v
	@$(call CHECK_MUST_FAIL,cd $(CHECK_ROOT) && SCAN_WORK=$(CHECK_BAD)/scan_spare_clock scripts/scan_shift_sim.sh vce_lane \
	    $(CHECK_BAD)/scan_spare_clock.v > $(CHECK_BAD)/scan_spare_clock.log 2>&1,scan shift with a spare flop on the clock,MISS spare spare_[0-9]*_sdff_[0-9]*: CLK not on the net of D,$(CHECK_BAD)/scan_spare_clock.log)
