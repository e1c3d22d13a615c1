# ============================================================================
# Makefile : build, test and sign-off targets of Coquimbo-VCE
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8
SIGNOFF      := signoff
LEVELS       := vce_lane coquimbo_vce
export TMPDIR := /tmp

.PHONY: all ci test cases bench xcheck early check-floorplan signoff clean-signoff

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

# ---------------------------------------------------------------- continuous integration
ci test:
	bash scripts/ci.sh

# ---------------------------------------------------------------- flows
-include flow/vce_lane.mk
-include flow/coquimbo_vce.mk
