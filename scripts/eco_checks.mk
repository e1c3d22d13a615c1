# ============================================================================
# eco_checks.mk : spare and revision checks of the ECO'd top
# ============================================================================

# Included after spares.mk and revision.mk, whose macros and targets these
# reuse: the spare check with its ECO list, and the revision targets run
# again by make with the ECO'd top and metal revision 1.
ECO_CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_CHECK_WORK    ?= $(ECO_CHECK_ROOT)/build/checks/eco
ECO_CHECK_CASES   := $(ECO_CHECK_ROOT)/tests/cases
ECO_CHECK_RESULTS ?= $(ECO_CHECK_ROOT)/build/eco/flow/results/asap7/coquimbo_vce/metal_1
ECO_CHECK_REPORTS ?= $(ECO_CHECK_ROOT)/build/eco/flow/reports/asap7/coquimbo_vce/metal_1
ECO_CHECK_BASE    ?= $(ECO_CHECK_ROOT)/build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco
ECO_SPARE_ODB     ?= $(ECO_CHECK_RESULTS)/6_final.odb
ECO_SPARE_LIST    ?= $(ECO_CHECK_REPORTS)/eco_spares.tsv
ECO_REVISION_ODB     ?= $(ECO_CHECK_RESULTS)/6_final.odb
ECO_REVISION_NETLIST ?= $(ECO_CHECK_RESULTS)/6_final.v
ECO_REVISION_METAL   := 1
ECO_COMMA            := ,

# ============================================================================
# Spares against the ECO's list
# ============================================================================

# $(1) database, $(2) list, $(3) log
ECO_SPARE_CHECK = SPARE_ECO_LIST=$(2) $(call SPARE_CHECK,$(1),$(SPARE_TOP_UNITS),$(3))
ECO_SPARE_LINES = grep -E '^(PASS|FAIL|SKIP|NOTE) |^  (miss|centroid|free) ' $(1) | cut -c1-200 | sed 's/^/      /'

# A bad case passes when the check ran to a verdict (exit 1, never 2) and
# its log holds the expected lines: $(1) check, $(2) case, $(3) log, then
# the extended regular expressions that must each match a line.
ECO_SPARE_MUST_FAIL = ( $(1) ); status=$$?; \
    if [ $$status -eq 0 ]; then echo "FAIL  $(2): the check passed"; exit 1; fi; \
    if [ $$status -ne 1 ]; then echo "FAIL  $(2): the check could not run (exit $$status), see $(3)"; exit 1; fi; \
    for line in $(4); do \
        grep -qE -- "$$line" $(3) || { echo "FAIL  $(2): no line '$$line' in $(3)"; exit 1; }; \
    done; \
    grep -E '^FAIL |^  miss ' $(3) | cut -c1-200 | sed 's/^/      /'; \
    echo "PASS  $(2): failed as it must"

.PHONY: eco-check-spares eco-check-spares-bad eco-check-revision eco-check-revision-bad

eco-check-spares:
	@mkdir -p $(ECO_CHECK_WORK)/spares
	@log=$(ECO_CHECK_WORK)/spares/coquimbo_vce.log; \
	if $(call ECO_SPARE_CHECK,$(ECO_SPARE_ODB),$(ECO_SPARE_LIST),$$log); then \
	    echo "PASS  spares of the ECO'd top against $(notdir $(ECO_SPARE_LIST))"; failed=0; \
	else \
	    echo "FAIL  spares of the ECO'd top against $(notdir $(ECO_SPARE_LIST)), see $$log"; failed=1; \
	fi; \
	$(call ECO_SPARE_LINES,$$log); \
	exit $$failed

# The ECO'd top with one used spare tied and open again, and with a list
# that moves one pin, must each fail with one line, naming that spare. A
# list that names a spare no cell has must fail too, as must release 2.0's
# top against the list and a check without its list.
ECO_SPARE_BAD := $(ECO_CHECK_WORK)/spares/bad

eco-check-spares-bad:
	@rm -rf $(ECO_SPARE_BAD)
	@mkdir -p $(ECO_SPARE_BAD)
	@CASE_ODB=$(ECO_SPARE_ODB) CASE_LIST=$(ECO_SPARE_LIST) CASE_OUT=$(ECO_SPARE_BAD)/tied.odb \
	    openroad -no_init -exit -threads 1 $(ECO_CHECK_CASES)/bad_eco_spare_tied.tcl > $(ECO_SPARE_BAD)/tied_make.log 2>&1 \
	    && [ -s $(ECO_SPARE_BAD)/tied.odb.spare ] || \
	    { echo "FAIL  spares with a used spare tied again: no copy, see $(ECO_SPARE_BAD)/tied_make.log"; exit 1; }
	@spare=$$(cat $(ECO_SPARE_BAD)/tied.odb.spare); group=$${spare%_*_*}; \
	$(call ECO_SPARE_MUST_FAIL,$(call ECO_SPARE_CHECK,$(ECO_SPARE_BAD)/tied.odb,$(ECO_SPARE_LIST),$(ECO_SPARE_BAD)/tied.log),spares with $$spare tied again,$(ECO_SPARE_BAD)/tied.log,'^FAIL eco: .* 1 wrong$$' "^  miss $$spare \([a-z0-9_]+\): [A-Z0-9]+ on $${group}_low$(ECO_COMMA) listed ")
	@for kind in pin name; do \
	    awk -v kind=$$kind -v note=$(ECO_SPARE_BAD)/$$kind.note -f $(ECO_CHECK_CASES)/bad_eco_spare_list.awk \
	        $(ECO_SPARE_LIST) > $(ECO_SPARE_BAD)/$$kind.tsv 2> $(ECO_SPARE_BAD)/$${kind}_make.log || \
	        { echo "FAIL  spares against a list with one $$kind wrong: no list, see $(ECO_SPARE_BAD)/$${kind}_make.log"; exit 1; }; \
	done
	@read spare pin was now < $(ECO_SPARE_BAD)/pin.note; \
	was_pattern=$$(printf '%s' "$$was" | sed 's/[][\.*^$$()+?{}|]/\\&/g'); \
	now_pattern=$$(printf '%s' "$$now" | sed 's/[][\.*^$$()+?{}|]/\\&/g'); \
	$(call ECO_SPARE_MUST_FAIL,$(call ECO_SPARE_CHECK,$(ECO_SPARE_ODB),$(ECO_SPARE_BAD)/pin.tsv,$(ECO_SPARE_BAD)/pin.log),spares against a list with $$spare/$$pin on $$now,$(ECO_SPARE_BAD)/pin.log,'^FAIL eco: .* 1 wrong$$' "^  miss $$spare \([a-z0-9_]+\): $$pin on $$was_pattern$(ECO_COMMA) listed $$now_pattern\$$")
	@read spare renamed < $(ECO_SPARE_BAD)/name.note; \
	$(call ECO_SPARE_MUST_FAIL,$(call ECO_SPARE_CHECK,$(ECO_SPARE_ODB),$(ECO_SPARE_BAD)/name.tsv,$(ECO_SPARE_BAD)/name.log),spares against a list with $$spare named $$renamed,$(ECO_SPARE_BAD)/name.log,'^FAIL eco: ' "^  miss $$renamed \([a-z0-9_]+\): listed$(ECO_COMMA) but no spare cell has this name" "^  miss $$spare \(not listed\): ")
	@$(call ECO_SPARE_MUST_FAIL,$(call ECO_SPARE_CHECK,$(ECO_CHECK_BASE)/6_final.odb,$(ECO_SPARE_LIST),$(ECO_SPARE_BAD)/base.log),spares of release 2.0's top against $(notdir $(ECO_SPARE_LIST)),$(ECO_SPARE_BAD)/base.log,'^FAIL eco: 0 of [1-9][0-9]* listed spares connected as listed')
	@log=$(ECO_SPARE_BAD)/no_list.log; \
	if $(call ECO_SPARE_CHECK,$(ECO_SPARE_ODB),$(ECO_SPARE_BAD)/no_such.tsv,$$log); then \
	    echo "FAIL  spares without their list: the check passed"; exit 1; fi; \
	grep -q '^FAIL inputs: cannot read ECO list' $$log || { echo "FAIL  spares without their list: no 'FAIL inputs' line in $$log"; exit 1; }; \
	echo "PASS  spares without their list: failed as it must"

# ============================================================================
# Revision field at metal revision 1
# ============================================================================

# revision.mk's own targets, run again on other inputs: $(1) target, $(2)
# work folder, $(3) metal revision, $(4) database, $(5) netlist, $(6) log
ECO_REVISION = $(MAKE) --no-print-directory -C $(ECO_CHECK_ROOT) $(1) REVISION_WORK=$(2) REVISION_METAL=$(3) \
    REVISION_TOP_ODB=$(4) REVISION_TOP_NETLIST=$(5) > $(6) 2>&1

# The pairs of bits 1 to 3 must read as in release 2.0, word for word, and
# bit 0 as in release 2.0 with its net on the TIEHI and the TIELO open:
# $(1) pairs log of release 2.0, $(2) that of the ECO'd top, $(3) the
# differences
ECO_REVISION_SAME = sed -n '/^REVISION PASS bit[0-3]: /p' $(1) | \
        sed '/^REVISION PASS bit0: /{s/, L on /, H on /;s/, H open, reads 0$$/, L open, reads 1/}' > $(3).expected; \
    sed -n '/^REVISION PASS bit[0-3]: /p' $(2) > $(3).found; \
    [ $$(wc -l < $(3).expected) -eq 4 ] && diff $(3).expected $(3).found > $(3)

eco-check-revision:
	@mkdir -p $(ECO_CHECK_WORK)/revision
	@$(call ECO_REVISION,check-revision,$(ECO_CHECK_WORK)/revision/base,0,$(ECO_CHECK_BASE)/6_final.odb,$(ECO_CHECK_BASE)/6_final.v,$(ECO_CHECK_WORK)/revision/base.log) || \
	    { echo "FAIL  revision of release 2.0's top at metal revision 0, see $(ECO_CHECK_WORK)/revision/base.log"; exit 1; }
	@$(call ECO_REVISION,check-revision,$(ECO_CHECK_WORK)/revision/eco,$(ECO_REVISION_METAL),$(ECO_REVISION_ODB),$(ECO_REVISION_NETLIST),$(ECO_CHECK_WORK)/revision/eco.log); \
	status=$$?; \
	sed 's/^/  /' $(ECO_CHECK_WORK)/revision/eco.log | grep -v '^  make'; \
	if [ $$status -ne 0 ]; then echo "FAIL  revision of the ECO'd top at metal revision $(ECO_REVISION_METAL)"; exit 1; fi; \
	echo "PASS  revision of the ECO'd top at metal revision $(ECO_REVISION_METAL)"
	@same=$(ECO_CHECK_WORK)/revision/same.diff; \
	if $(call ECO_REVISION_SAME,$(ECO_CHECK_WORK)/revision/base/pairs.log,$(ECO_CHECK_WORK)/revision/eco/pairs.log,$$same); then \
	    echo "PASS  revision pairs of the ECO'd top as in release 2.0, bit 0 moved to its TIEHI"; \
	else \
	    echo "FAIL  revision pairs of the ECO'd top differ from release 2.0's, see $$same"; \
	    sed 's/^/      /' $$same; exit 1; \
	fi

# Release 2.0's top against metal revision 1, and the ECO'd top against
# revision 0, must fail on the pairs and on the read. The split and renamed
# pairs of revision.mk are made from the ECO'd database, and that target's
# read against metal revision 1 is then taken on release 2.0's netlist.
ECO_REVISION_BAD := $(ECO_CHECK_WORK)/revision/bad

# $(1) case, $(2) work folder, $(3) metal revision read, $(4) revision
# expected, $(5) and $(6) the VCE_ID read and expected
ECO_REVISION_MUST_FAIL = status=$$?; \
    if [ $$status -eq 0 ]; then echo "FAIL  $(1): the check passed"; exit 1; fi; \
    grep -qF 'REVISION FAIL metal: the pairs hold revision $(3), expected $(4)' $(2)/pairs.log || \
        { echo "FAIL  $(1): no failed metal revision $(3) in $(2)/pairs.log"; exit 1; }; \
    grep -qF 'REVISION FAIL base: VCE_ID $(5), expected $(6)' $(2)/sim.log || \
        { echo "FAIL  $(1): no failed read of $(5) in $(2)/sim.log"; exit 1; }; \
    grep -hE '^REVISION FAIL (metal|base):' $(2)/pairs.log $(2)/sim.log | sed 's/^/      /'; \
    echo "PASS  $(1): failed as it must"

eco-check-revision-bad:
	@rm -rf $(ECO_REVISION_BAD)
	@mkdir -p $(ECO_REVISION_BAD)
	@$(call ECO_REVISION,check-revision,$(ECO_REVISION_BAD)/base,1,$(ECO_CHECK_BASE)/6_final.odb,$(ECO_CHECK_BASE)/6_final.v,$(ECO_REVISION_BAD)/base.log); \
	$(call ECO_REVISION_MUST_FAIL,revision of release 2.0's top at metal revision 1,$(ECO_REVISION_BAD)/base,0,1,56434520,56434521)
	@same=$(ECO_REVISION_BAD)/same.diff; \
	if $(call ECO_REVISION_SAME,$(ECO_REVISION_BAD)/base/pairs.log,$(ECO_REVISION_BAD)/base/pairs.log,$$same); then \
	    echo "FAIL  revision pairs of release 2.0's top compared as ECO'd: the comparison passed"; exit 1; fi; \
	grep -q '^> REVISION PASS bit0: .*, L on .*, H open, reads 0$$' $$same || \
	    { echo "FAIL  revision pairs of release 2.0's top compared as ECO'd: no bit 0 line in $$same"; exit 1; }; \
	grep '^[<>]' $$same | cut -c1-200 | sed 's/^/      /'; \
	echo "PASS  revision pairs of release 2.0's top compared as ECO'd: failed as it must"
	@$(call ECO_REVISION,check-revision,$(ECO_REVISION_BAD)/eco,0,$(ECO_REVISION_ODB),$(ECO_REVISION_NETLIST),$(ECO_REVISION_BAD)/eco.log); \
	$(call ECO_REVISION_MUST_FAIL,revision of the ECO'd top at metal revision 0,$(ECO_REVISION_BAD)/eco,1,0,56434521,56434520)
	@echo "      split and renamed pairs from the ECO'd database, read at metal revision 1 on release 2.0's netlist:"
	@$(call ECO_REVISION,check-revision-bad,$(ECO_REVISION_BAD)/cases,$(ECO_REVISION_METAL),$(ECO_REVISION_ODB),$(ECO_CHECK_BASE)/6_final.v,$(ECO_REVISION_BAD)/cases.log); \
	status=$$?; \
	sed 's/^/  /' $(ECO_REVISION_BAD)/cases.log | grep -v '^  make'; \
	if [ $$status -ne 0 ]; then echo "FAIL  revision bad cases of the ECO'd top"; exit 1; fi
