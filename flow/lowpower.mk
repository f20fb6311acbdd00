# ============================================================================
# lowpower.mk
# Release 1.6, release 1.5 at lower power: the next-hop banks' clocks are
# gated, and the layout is built anew from synthesis in the compact outline
# ============================================================================

LOWPOWER_DIR      := build/lowpower
LOWPOWER_SRC      := $(LOWPOWER_DIR)/src
LOWPOWER_DESIGN   := $(LOWPOWER_SRC)/design.json
LOWPOWER_PNR      := $(LOWPOWER_DIR)/pnr
LOWPOWER_SETTINGS := $(COMPACT_SETTINGS) flow/settings_lowpower.tcl

# The release applies its own patch after those of releases 1.1, 1.2 and
# 1.4, so that releases 1.0 to 1.5 keep their sources.
LOWPOWER_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/lowpower/*.patch))

.PHONY: lowpower-src lowpower-test

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

LOWPOWER_SRC_INPUTS = $(ECO_SRC_INPUTS) $(LOWPOWER_PATCHES)
LOWPOWER_SRC_COMMAND = python3 flow/eco_source.py --out $(LOWPOWER_SRC) --patches $(LOWPOWER_PATCHES) \
    --period $(GRADE_PERIOD) --sdc $(GRADE_SDC)

$(LOWPOWER_DIR)/src.sha256: FORCE
	@$(call update_stamp,$@,$(LOWPOWER_SRC_INPUTS),$(LOWPOWER_SRC_COMMAND))

$(LOWPOWER_DESIGN): $(LOWPOWER_DIR)/src.sha256
	$(LOWPOWER_SRC_COMMAND)

lowpower-src: $(LOWPOWER_DESIGN)

# The locked bench with its two patches, on the release's RTL
lowpower-test: $(LOWPOWER_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(LOWPOWER_DESIGN) TB_LIST=$(LOWPOWER_SRC)/tb/bench.f \
	    TB_DIR=$(LOWPOWER_DIR)/tb

# ----------------------------------------------------------------------------
# Synthesis, layout, views and own checks
# ----------------------------------------------------------------------------

# The grade's synthesis script and constraints, release 1.5's outline,
# pins, bumps, grid and spare stage, and the release's own settings.
LOWPOWER_RTL_FILES = $(patsubst rtl/%,$(LOWPOWER_SRC)/rtl/%,$(RTL_FILES))

LOWPOWER_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(LOWPOWER_RTL_FILES)" SDC_FUNC=$(GRADE_SDC) \
    SYN_DIR=$(LOWPOWER_DIR)/syn EQ_DIR=$(LOWPOWER_DIR)/eq \
    PNR_BUILD=$(LOWPOWER_PNR) PNR_NETLIST=$(LOWPOWER_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) \
    PNR_SETTINGS_GRADE="$(LOWPOWER_SETTINGS)" PNR_SPARES=1 BUMPS_TOML=$(COMPACT_BUMPS) \
    CHECK_SETTINGS="$(LOWPOWER_SETTINGS)" CHECK_TARGETS=$(COMPACT_TARGETS) \
    CHECKS_DIR=$(LOWPOWER_DIR)/checks TARGETS_DIR=$(LOWPOWER_DIR)/checks/targets \
    VIEW_CHECK_DIR=$(LOWPOWER_DIR)/checks/view_sdc CORRELATE_SIGNOFF=build/signoff/catamaran_enc_lowpower

LOWPOWER_TARGETS_LIST := syn floorplan bumps place dplace cts groute route eco final gds image release-views \
                         equivalence check-floorplan check-scan check-reset-x check-targets \
                         check-view-sdc test-view-sdc-check hold-census port-slack stage-slack correlation \
                         check-spare-reach floorplan-paths power-estimate power-breakdown

.PHONY: $(addprefix lowpower-,$(LOWPOWER_TARGETS_LIST))

$(addprefix lowpower-,$(LOWPOWER_TARGETS_LIST)): lowpower-%: $(LOWPOWER_DESIGN)
	@$(LOWPOWER_MAKE) $*

# ----------------------------------------------------------------------------
# Own checks of release 1.6
# ----------------------------------------------------------------------------

LOWPOWER_FINAL_DEF := $(LOWPOWER_PNR)/final.def
LOWPOWER_CASES     := $(COMPACT_CASES)

.PHONY: lowpower-test-floorplan-check check-lowpower-hold lowpower-checks signoff-lowpower lowpower-views

# On the placed layout, as CI runs it
lowpower-test-floorplan-check: $(LOWPOWER_DESIGN)
	@$(LOWPOWER_MAKE) test-floorplan-check CHECK_CASES="$(CHECK_CASES) $(SPARE_CASES) $(sort $(wildcard tests/cases/compact_*.tcl))"

check-lowpower-hold: lowpower-final
	python3 checks/check_hold_floor.py --log $(LOWPOWER_PNR)/12_final.log --floor $(GRADE_HOLD_FLOOR)

lowpower-views: lowpower-release-views

lowpower-checks: lowpower-gds check-lowpower-hold check-pin-order test-pin-order-check lowpower-check-spare-reach \
                 check-bank-gate test-bank-gate-check
	@$(LOWPOWER_MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(LOWPOWER_FINAL_DEF) CHECK_CASES="$(LOWPOWER_CASES)"
	@$(LOWPOWER_MAKE) check-scan check-targets check-view-sdc test-view-sdc-check release-views hold-census port-slack \
	    stage-slack image floorplan-paths PATHS_STAGE=final
	@$(LOWPOWER_MAKE) check-reset-x NETLIST=$(LOWPOWER_PNR)/final.v

# ----------------------------------------------------------------------------
# Sign-off of release 1.6
# ----------------------------------------------------------------------------

LOWPOWER_SIGNOFF_CONFIG := signoff/catamaran_enc_lowpower.toml

signoff-lowpower: lowpower-gds
	@signoff run $(LOWPOWER_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(LOWPOWER_PNR)/signoff.status
	@$(MAKE) --no-print-directory lowpower-checks; echo $$? >> $(LOWPOWER_PNR)/signoff.status
	@command=$$(sed -n 1p $(LOWPOWER_PNR)/signoff.status); checks=$$(sed -n 2p $(LOWPOWER_PNR)/signoff.status); \
	echo "signoff-lowpower: command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# ----------------------------------------------------------------------------
# Bank clock gates
# ----------------------------------------------------------------------------

# The next-hop unit alone through stalls after writes, whose rows the
# block's ports never show. The check must fail on the two mutants of the
# bank gates that every bench run passes.
BANK_GATE_DIR   := $(LOWPOWER_DIR)/checks/bank_gate
BANK_GATE_CASES := tests/cases/fault_P1_bank_gate_without_stage1.patch \
                   tests/cases/fault_P6_bank_gate_on_stage1_clock.patch

# $(call bank_gate_build,RTL,DIR) compiles the testbench on the units in RTL.
bank_gate_build = rm -rf $(2) && mkdir -p $(2) && \
    $(VERILATOR) --binary --timing -Wno-fatal -j $(TOOL_THREADS) --top-module bank_gate_tb -Mdir $(2)/obj \
    -o bank_gate_sim checks/bank_gate_tb.sv $(LOWPOWER_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv \
    $(LOWPOWER_SRC)/tb/models/fakeram_256x128.sv $(1)/enc_clock_gate.sv $(1)/enc_sram_256x128.sv \
    $(1)/enc_nexthop.sv > $(2)/build.log 2>&1

.PHONY: check-bank-gate test-bank-gate-check

check-bank-gate: $(LOWPOWER_DESIGN)
	@$(call bank_gate_build,$(LOWPOWER_SRC)/rtl,$(BANK_GATE_DIR)/release) || { tail -n 20 $(BANK_GATE_DIR)/release/build.log; exit 1; }
	@$(BANK_GATE_DIR)/release/obj/bank_gate_sim > $(BANK_GATE_DIR)/release/run.log 2>&1 || { tail -n 20 $(BANK_GATE_DIR)/release/run.log; exit 1; }
	@grep -q '^BANK GATE PASS' $(BANK_GATE_DIR)/release/run.log || { tail -n 20 $(BANK_GATE_DIR)/release/run.log; exit 1; }
	@echo "pass: $$(grep '^BANK GATE PASS' $(BANK_GATE_DIR)/release/run.log)"

test-bank-gate-check: $(LOWPOWER_DESIGN)
	@for case in $(BANK_GATE_CASES); do \
	    name=$$(basename $$case .patch); copy=$(BANK_GATE_DIR)/$$name; \
	    rm -rf $$copy && mkdir -p $$copy/rtl && cp $(LOWPOWER_SRC)/rtl/*.sv $$copy/rtl/ && \
	    patch -s -p5 -d $$copy/rtl -i $(CURDIR)/$$case || exit 1; \
	    $(call bank_gate_build,$$copy/rtl,$$copy/run) || { tail -n 20 $$copy/run/build.log; exit 1; }; \
	    if $$copy/run/obj/bank_gate_sim > $$copy/run/run.log 2>&1; then \
	        echo "FAIL: the bank gate check passed $$case"; exit 1; \
	    fi; \
	    grep -q 'BANK GATE FAIL' $$copy/run/run.log || { echo "FAIL: $$case ended without a verdict"; exit 1; }; \
	    echo "PASS: the bank gate check fails on $$name: $$(grep -m1 '^FAIL' $$copy/run/run.log | cut -c1-72)"; \
	done
