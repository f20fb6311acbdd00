# ============================================================================
# checks.mk
# Scan shift and four-state reset checks
# ============================================================================

ifndef KIT_DIR
include flow/platform.mk
endif
include tools/sim_checks.mk

.PHONY: check-scan check-reset-x test-checks test-view-sdc-check

CHECKS_DIR        := build/checks
CHECKS_SEED       ?= 1
CHECKS_TIME_LIMIT := 600
CHECKS_TOP         = $(or $(TOP),catamaran_enc)

# ----------------------------------------------------------------------------
# Models and design files
# ----------------------------------------------------------------------------

CHECKS_CELL_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                      $(wildcard $(KIT_DIR)/verilog/stdcell/empty.v)
CHECKS_RAM_MODEL   := tb/models/fakeram_256x128.sv
CHECKS_RTL_MODELS   = $(sort $(wildcard tb/models/*.sv))
CHECKS_RTL_FILES    = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

# $(call check_models,NETLIST,DIR) writes DIR/threshold_cells.v, which
# gives the L and SL cells of NETLIST the models of their R twins.
check_models = { test -n "$(filter %empty.v,$(CHECKS_CELL_MODELS))" \
        || { echo "FAIL: no cell models in $(KIT_DIR)/verilog/stdcell"; false; }; } && \
    python3 checks/scan_chains.py --netlist $(1) --top $(CHECKS_TOP) \
        --models $(CHECKS_CELL_MODELS) $(CHECKS_RAM_MODEL) --cells $(2)/threshold_cells.v

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# $(call check_verdict,LOG,STATUS) passes a run that exited 0, printed no
# failure and ended on a count of passes with none failed.
check_verdict = \
    if [ $(2) -eq 124 ]; then echo "FAIL: time-out after $(CHECKS_TIME_LIMIT) s ($(1))"; exit 1; fi; \
    if [ $(2) -ne 0 ] || grep -q 'FAIL' $(1) || ! tail -n 1 $(1) | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
        echo "FAIL: exit $(2), see $(1)"; exit 1; \
    fi

# $(call check_refusal,LOG,STATUS,NAME,EXPECT) passes a run on a bad input
# that failed with EXPECT on one of its failure lines.
check_refusal = \
    if [ $(2) -eq 0 ] && ! grep -q 'FAIL' $(1); then \
        echo "FAIL: $(3) passed the check"; failed=$$((failed + 1)); \
    elif ! grep 'FAIL' $(1) | grep -q -F -- "$(4)"; then \
        echo "FAIL: $(3) did not fail on '$(4)'"; grep 'FAIL' $(1) | head -n 3; failed=$$((failed + 1)); \
    else \
        echo "pass: $(3) fails on '$(4)'"; passed=$$((passed + 1)); \
    fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

ifndef SCAN_NETLIST
SCAN_PNR_DIR := $(or $(PNR_BUILD),build/pnr)
SCAN_NETLIST := $(firstword $(shell ls -t $(SCAN_PNR_DIR)/final.v $(SCAN_PNR_DIR)/7_dplace.v \
                                          $(SCAN_PNR_DIR)/4_scan_stitch.v 2> /dev/null))
endif
SCAN_DIR     := $(CHECKS_DIR)/scan

# A layout with spare cells keeps its spare flip-flops off the chains.
SCAN_SPARES   = $(if $(filter 1,$(PNR_SPARES)),--spare-prefix spare_)

# $(call scan_run,NETLIST,DIR) traces the chains of NETLIST and shifts a
# pattern through all of them, logging to DIR/check.log.
scan_run = mkdir -p $(2) && \
    python3 checks/scan_chains.py --netlist $(1) --top $(CHECKS_TOP) \
        --models $(CHECKS_CELL_MODELS) $(CHECKS_RAM_MODEL) --cells $(2)/threshold_cells.v \
        --table $(2)/scan_chains.svh --report $(2)/chains.rpt $(SCAN_SPARES) > $(2)/check.log 2>&1 && \
    printf '%s\n' $(CHECKS_CELL_MODELS) $(2)/threshold_cells.v $(CHECKS_RAM_MODEL) $(1) \
        checks/scan_shift_tb.sv > $(2)/files.f && \
    timeout $(CHECKS_TIME_LIMIT) $(call SCAN_SIMULATE,$(2)) >> $(2)/check.log 2>&1

check-scan:
	@test -n "$(SCAN_NETLIST)" && test -f "$(SCAN_NETLIST)" \
	    || { echo "FAIL: no scan netlist '$(SCAN_NETLIST)' (make place, or set SCAN_NETLIST)"; exit 1; }
	@echo "scan shift on $(SCAN_NETLIST)"
	@start=$$(date +%s); \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)); status=$$?; \
	cat $(SCAN_DIR)/check.log; \
	echo "run time $$(($$(date +%s) - start)) s"; \
	$(call check_verdict,$(SCAN_DIR)/check.log,$$status)

# ----------------------------------------------------------------------------
# Reset from an unknown start
# ----------------------------------------------------------------------------

# The RTL runs by default. NETLIST names a netlist to run in its place.
NETLIST   ?=
RESET_DIR := $(CHECKS_DIR)/reset$(if $(NETLIST),_netlist)

# $(call reset_run,DIR,DESIGN FILES) runs the reset testbench on the
# design files, adding to DIR/check.log.
reset_run = printf '%s\n' $(2) checks/reset_xprop_tb.sv > $(1)/files.f && \
    timeout $(CHECKS_TIME_LIMIT) $(call RESET_SIMULATE,$(1)) >> $(1)/check.log 2>&1

check-reset-x:
	@test -z "$(NETLIST)" || test -f "$(NETLIST)" || { echo "FAIL: no netlist '$(NETLIST)'"; exit 1; }
	@test -n "$(CHECKS_RTL_FILES)" || { echo "FAIL: design.json lists no RTL"; exit 1; }
	@echo "reset from an unknown start on $(or $(NETLIST),the RTL)"
	@start=$$(date +%s); \
	mkdir -p $(RESET_DIR) && : > $(RESET_DIR)/check.log; \
	$(if $(NETLIST),\
	    $(call check_models,$(NETLIST),$(RESET_DIR)) >> $(RESET_DIR)/check.log && \
	    $(call reset_run,$(RESET_DIR),$(CHECKS_CELL_MODELS) $(RESET_DIR)/threshold_cells.v $(CHECKS_RAM_MODEL) $(NETLIST)),\
	    $(call reset_run,$(RESET_DIR),$(CHECKS_RTL_MODELS) $(CHECKS_RTL_FILES))); status=$$?; \
	cat $(RESET_DIR)/check.log; \
	echo "run time $$(($$(date +%s) - start)) s"; \
	$(call check_verdict,$(RESET_DIR)/check.log,$$status)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A scan case is a script that edits pin connections of SCAN_NETLIST, and a
# reset case a sed script for the RTL file named on its second line. Each
# must make its check fail with the text on its first line.
SCAN_CASES      := $(wildcard tests/cases/scan_*.py)
RESET_CASES     := $(wildcard tests/cases/reset_*.sed)
CHECKS_CASE_DIR := $(CHECKS_DIR)/cases

test-checks:
	@test -n "$(SCAN_CASES)" && test -n "$(RESET_CASES)" || { echo "FAIL: no scan or reset case in tests/cases"; exit 1; }
	@test -n "$(SCAN_NETLIST)" && test -f "$(SCAN_NETLIST)" \
	    || { echo "FAIL: no scan netlist '$(SCAN_NETLIST)' (make place, or set SCAN_NETLIST)"; exit 1; }
	@passed=0; failed=0; \
	for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .py); \
	    dir=$(CHECKS_CASE_DIR)/$$name; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "FAIL: $$name has no expect line"; failed=$$((failed + 1)); continue; }; \
	    mkdir -p $$dir; \
	    if ! python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) --top $(CHECKS_TOP) \
	        --models $(CHECKS_CELL_MODELS) $(CHECKS_RAM_MODEL) $(SCAN_SPARES) \
	        --case $$case --write $$dir/netlist.v > $$dir/apply.log 2>&1; then \
	        echo "FAIL: $$name could not be applied"; cat $$dir/apply.log; failed=$$((failed + 1)); continue; \
	    fi; \
	    $(call scan_run,$$dir/netlist.v,$$dir); status=$$?; \
	    $(call check_refusal,$$dir/check.log,$$status,$$name,$$expect); \
	done; \
	for case in $(RESET_CASES); do \
	    name=$$(basename $$case .sed); \
	    dir=$(CHECKS_CASE_DIR)/$$name; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    file=$$(sed -n '2s/^# file: //p' $$case); \
	    test -n "$$expect" || { echo "FAIL: $$name has no expect line"; failed=$$((failed + 1)); continue; }; \
	    rm -rf $$dir/rtl; mkdir -p $$dir/rtl; : > $$dir/check.log; \
	    cp $(CHECKS_RTL_FILES) $$dir/rtl/; \
	    if ! test -f "$$dir/$$file" || ! sed -i -f $$case $$dir/$$file || cmp -s $$file $$dir/$$file; then \
	        echo "FAIL: $$name could not be applied to '$$file'"; failed=$$((failed + 1)); continue; \
	    fi; \
	    $(call reset_run,$$dir,$(CHECKS_RTL_MODELS) $(patsubst rtl/%,$$dir/rtl/%,$(CHECKS_RTL_FILES))); status=$$?; \
	    $(call check_refusal,$$dir/check.log,$$status,$$name,$$expect); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad hand-off SDCs
# ----------------------------------------------------------------------------

# A view SDC case is a sed script for the generated SS and FF SDCs of the
# mode named on its second line, and the comparison with the committed SDC must then fail
# with the text on its first line. It must also fail on a missing SDC.
VIEW_SDC_CASES := $(wildcard tests/cases/view_sdc_*.sed)

test-view-sdc-check: $(VIEW_SDCS) $(VIEW_FINAL) $(PNR_BUILD)/final.v
	@test -n "$(VIEW_SDC_CASES)" || { echo "FAIL: no view SDC case in tests/cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(VIEW_SDC_CASES); do \
	    name=$$(basename $$case .sed); \
	    dir=$(CHECKS_CASE_DIR)/$$name; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    mode=$$(sed -n '2s/^# mode: //p' $$case); \
	    test -n "$$expect" && test -n "$$mode" || { echo "FAIL: $$name has no expect or mode line"; failed=$$((failed + 1)); continue; }; \
	    rm -rf $$dir; mkdir -p $$dir/sdc; \
	    applied=1; \
	    for view in ss ff; do \
	        sdc=catamaran_enc.$$mode.$$view.sdc; \
	        if ! sed -f $$case $(VIEW_DIR)/$$sdc > $$dir/sdc/$$sdc || cmp -s $(VIEW_DIR)/$$sdc $$dir/sdc/$$sdc; then \
	            applied=0; \
	        fi; \
	    done; \
	    if [ $$applied = 0 ]; then \
	        echo "FAIL: $$name could not be applied to the $$mode SDCs"; failed=$$((failed + 1)); continue; \
	    fi; \
	    ( $(call view_sdc_check,$$dir/sdc,$$dir/check,$$mode,$(VIEW_CHECK_CORNERS)) ) > $$dir/check.log 2>&1; status=$$?; \
	    $(call check_refusal,$$dir/check.log,$$status,$$name,$$expect); \
	done; \
	dir=$(CHECKS_CASE_DIR)/view_sdc_missing; rm -rf $$dir; mkdir -p $$dir/sdc; \
	( $(call view_sdc_check,$$dir/sdc,$$dir/check,func,slow) ) > $$dir/check.log 2>&1; status=$$?; \
	$(call check_refusal,$$dir/check.log,$$status,view_sdc_missing,cannot read); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Mutant at the ports
# ----------------------------------------------------------------------------

# The mutant that sign-off's release run leaves as a survivor: the fixup
# stage's clock-gate enable with its valid term stuck at 1. The probe traces
# every output port at every clock edge of every bench run, with and without
# it, and must find the traces equal. It must also find them unequal for a
# mutant that the bench catches (the fixup valid bit stuck at 1), or it
# could not tell the two apart.
.PHONY: mutant-ports
mutant-ports:
	@python3 checks/mutant_ports.py rtl/enc_fixup.sv \
	    'assign fixup_load = adv & merge_valid;' 'assign fixup_load = adv;'
	@python3 checks/mutant_ports.py rtl/enc_fixup.sv \
	    'fixup_valid <= merge_valid;' "fixup_valid <= 1'b1;"; status=$$?; \
	if [ $$status = 1 ]; then echo "pass: the probe sees a caught mutant at the ports"; \
	else echo "FAIL: the probe gave exit $$status on a caught mutant, not 1"; exit 1; fi
