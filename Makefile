# ============================================================================
# Makefile : build, test and sign-off targets of Coquimbo-VCE
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8
# The partition's thread count, in its stages' stamps; THREADS by default
LANE_THREADS ?= $(THREADS)
SIGNOFF      := signoff
LEVELS       := vce_lane coquimbo_vce
export TMPDIR := /tmp

.PHONY: all ci test cases bench xcheck xcheck-bad early check-floorplan signoff pictures drop-map pin-tables clean-signoff

all: ci

# ---------------------------------------------------------------- vectors
cases:
	python3 model/gen_cases.py

# ---------------------------------------------------------------- function
bench:
	$(SIGNOFF) run signoff/coquimbo_vce.toml --only lock,design,bench --out $(BUILD)/signoff/bench_coquimbo_vce
	$(SIGNOFF) run signoff/vce_lane.toml --only lock,design,bench --out $(BUILD)/signoff/bench_vce_lane

xcheck:
	bash scripts/xcheck.sh

# The same check without its reset, where the outputs must be unknown
XCHECK_BAD := $(BUILD)/xcheck_bad

xcheck-bad:
	@mkdir -p $(XCHECK_BAD)
	@XCHECK_DIR=$(XCHECK_BAD) bash scripts/xcheck.sh -D XCHECK_NO_RESET > $(XCHECK_BAD).log 2>&1; \
	status=$$?; \
	grep -m 3 '^XCHECK' $(XCHECK_BAD).log | sed 's/^/      /'; \
	if [ $$status -ne 1 ]; then echo "FAIL  four-state check without reset: exit $$status, not 1"; exit 1; fi; \
	grep -q '^XCHECK FAIL [0-9]* unknown control outputs' $(XCHECK_BAD).log || \
	    { echo "FAIL  four-state check without reset: no count of unknown outputs"; exit 1; }; \
	echo "PASS  four-state check without reset: failed as it must"

# ---------------------------------------------------------------- continuous integration
ci test:
	bash scripts/ci.sh

# ---------------------------------------------------------------- flows
include flow/stamps.mk
-include flow/vce_lane.mk
-include flow/coquimbo_vce.mk
-include flow/handoff.mk
include scripts/checks.mk
include scripts/grid.mk
include scripts/gaps.mk
include scripts/spares.mk
include proofs/proofs.mk
include scripts/read_latency.mk
include scripts/revision.mk

# ---------------------------------------------------------------- sign-off
# Both levels from the sources to GDS, the partition's views one corner a
# session, a whole sign-off run of each level, and the project's own checks
# (the partition views read back first). Every step runs even when an
# earlier verdict is not PASS, and the target fails at the end if any of
# them failed. A level fails the target unless its verdict is SIGNOFF PASS:
# the command exits 0 on OPEN as well.
CONFIGS := $(LEVELS)

BASE_CHECKS := vce_lane-check-views vce_lane-check-views-bad check-short-gaps check-short-gaps-bad check-flat-timing check-clocks check-targets check-scan \
               check-bad-inputs check-budgets check-read-latency check-read-latency-bad check-grid-vias \
               check-grid-vias-bad drop-map check-dropin check-dropin-bad check-spares check-spares-bad \
               check-revision check-revision-bad check-proof-regs check-proof-regs-bad check-proofs check-proofs-bad \
               xcheck xcheck-bad pictures pin-tables

signoff:
	$(MAKE) vce_lane-final LANE_CORES=$(LANE_THREADS)
	$(MAKE) vce_lane-eco LANE_CORES=$(LANE_THREADS)
	$(MAKE) vce_lane-abstract LANE_CORES=$(LANE_THREADS)
	$(MAKE) coquimbo_vce-final TOP_THREADS=$(THREADS)
	$(MAKE) coquimbo_vce-eco TOP_THREADS=$(THREADS)
	@failed=0; \
	for config in $(CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) --out $(BUILD)/signoff/$$config || failed=1; \
	done; \
	$(MAKE) --no-print-directory signoff-verdicts || failed=1; \
	for check in $(BASE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# The verdict of each configuration's last run in build/signoff, read from
# its report: the target fails unless every one is SIGNOFF PASS, since the
# command exits 0 on an OPEN verdict as well. A missing report fails.
.PHONY: signoff-verdicts
signoff-verdicts:
	@failed=0; \
	for config in $(CONFIGS); do \
	    report=$(BUILD)/signoff/$$config/report.json; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report 2>/dev/null); \
	    if [ "$$verdict" = PASS ]; then echo "PASS  verdict of $$config: SIGNOFF PASS"; \
	    else echo "FAIL  verdict of $$config: $${verdict:-no report in $$report}"; failed=1; fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- pictures
# Routed layouts of both levels for runs/, reduced to 24 colours, and the
# top's cells with its spare groups highlighted
PICTURE = mkdir -p $(BUILD)/pictures && \
    PICTURE_ODB=$(1) PICTURE_PNG=$(BUILD)/pictures/$(notdir $(2)) PICTURE_WIDTH=$(3) PICTURE_HIGHLIGHT='$(4)' \
    QT_QPA_PLATFORM=offscreen \
    openroad -no_init -gui -exit scripts/layout_picture.tcl > $(BUILD)/pictures/$(notdir $(2)).log 2>&1 && \
    convert $(BUILD)/pictures/$(notdir $(2)) -colors 24 -strip PNG8:$(2)

pictures:
	$(call PICTURE,build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.odb,runs/vce_lane_routed.png,480)
	$(call PICTURE,build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb,runs/coquimbo_vce_routed.png,900)
	$(call PICTURE,build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb,runs/coquimbo_vce_spares.png,900,spare_*)

# Static drop of VDD in the top, from the voltage file of its sign-off run
DROP_VOLTAGES ?= $(BUILD)/signoff/coquimbo_vce/ir/VDD.voltage.csv
DROP_NAME     ?= coquimbo_vce

drop-map:
	mkdir -p $(BUILD)/pictures
	python3 scripts/drop_map.py $(DROP_VOLTAGES) 0.7 $(BUILD)/pictures/$(DROP_NAME)_drop_vdd.ppm 900
	convert $(BUILD)/pictures/$(DROP_NAME)_drop_vdd.ppm -colors 24 -strip PNG8:runs/$(DROP_NAME)_drop_vdd.png

# ---------------------------------------------------------------- pin tables
# The frozen pin positions of both levels, from their final databases
pin-tables:
	PIN_ODB=build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.odb PIN_OUT=doc/pins_vce_lane.rst \
	    PIN_TITLE="Coquimbo-VCE partition pins" openroad -no_init -exit scripts/pin_table.tcl
	PIN_ODB=build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb PIN_OUT=doc/pins_coquimbo_vce.rst \
	    PIN_TITLE="Coquimbo-VCE block pins" openroad -no_init -exit scripts/pin_table.tcl

clean-signoff:
	rm -rf $(BUILD)/signoff $(BUILD)/checks
