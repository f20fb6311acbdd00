# ============================================================================
# metal_gds.mk
# GDS of release 1.4 compared with release 1.3
# ============================================================================

.PHONY: check-metal-gds test-metal-gds-check

METAL_GDS_DIR   := $(METAL_DIR)/checks
METAL_GDS_CASES := $(wildcard tests/cases/metal_gds_*.py)
METAL_GDS_TIME  := 900

# $(call METAL_GDS_CHECK,FINAL_GDS,REPORT)
METAL_GDS_CHECK = $(KLAYOUT_PYTHON) checks/compare_metal_gds.py \
    --start-gds $(SPARE_PNR)/final.gds --start-def $(SPARE_PNR)/final.def \
    --final-gds $(1) --final-def $(METAL_PNR)/final.def \
    --lyt $(TECH_LYT) --tech-lef $(TECH_LEF) --top $(TOP) --report $(2)

# The GDS files are not prerequisites, because the stamps behind their rules
# would start the layout again. A missing file fails the check itself.

# ----------------------------------------------------------------------------
# Release pair
# ----------------------------------------------------------------------------

check-metal-gds:
	@mkdir -p $(METAL_GDS_DIR)
	@timeout $(METAL_GDS_TIME) $(call METAL_GDS_CHECK,$(METAL_PNR)/final.gds,$(METAL_GDS_DIR)/gds_compare.rpt)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case edits a copy of release 1.4's GDS, and the check must then fail
# with the text on the case's first line. A missing GDS must fail as well.
METAL_GDS_CASE_DIR := $(METAL_GDS_DIR)/cases

# $(call metal_gds_refusal,NAME,EXPECT,FINAL_GDS)
metal_gds_refusal = log=$(METAL_GDS_CASE_DIR)/$(1).log; \
    timeout $(METAL_GDS_TIME) $(call METAL_GDS_CHECK,$(3),$(METAL_GDS_CASE_DIR)/$(1).rpt) > $$log 2>&1; status=$$?; \
    if [ $$status -eq 0 ]; then \
        echo "FAIL: $(1) passed the check"; failed=$$((failed + 1)); \
    elif ! grep '^FAIL' $$log | grep -q -F -- "$(2)"; then \
        echo "FAIL: $(1) did not fail on '$(2)'"; grep '^FAIL' $$log | head -n 3; failed=$$((failed + 1)); \
    else \
        echo "pass: $(1) fails on '$(2)'"; passed=$$((passed + 1)); \
    fi

test-metal-gds-check:
	@test -n "$(METAL_GDS_CASES)" || { echo "FAIL: no metal_gds case in tests/cases"; exit 1; }
	@mkdir -p $(METAL_GDS_CASE_DIR)
	@passed=0; failed=0; \
	for case in $(METAL_GDS_CASES); do \
	    name=$$(basename $$case .py); \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "FAIL: $$name has no expect line"; failed=$$((failed + 1)); continue; }; \
	    $(KLAYOUT_PYTHON) $$case $(METAL_PNR)/final.gds $(METAL_GDS_CASE_DIR)/$$name.gds \
	        > $(METAL_GDS_CASE_DIR)/$$name.apply.log 2>&1 \
	        || { echo "FAIL: $$name could not be applied"; failed=$$((failed + 1)); continue; }; \
	    $(call metal_gds_refusal,$$name,$$expect,$(METAL_GDS_CASE_DIR)/$$name.gds); \
	done; \
	$(call metal_gds_refusal,missing_gds,cannot run,$(METAL_GDS_CASE_DIR)/missing.gds); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
