# ============================================================================
# grade.mk
# Release 1.2, the 1.25 GHz speed grade of release 1.1
# ============================================================================

GRADE_DIR      := build/grade
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_DESIGN   := $(GRADE_SRC)/design.json
GRADE_PERIOD   := 0.8
GRADE_SDC      := constraints/catamaran_enc_1250mhz.func.sdc
GRADE_SETTINGS := flow/settings_1250mhz.tcl

# The grade applies its own RTL patches after those of release 1.1.
GRADE_PATCHES  := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))

.PHONY: grade-src grade-test

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

GRADE_SRC_INPUTS = $(ECO_SRC_INPUTS) $(GRADE_PATCHES)
GRADE_SRC_COMMAND = python3 flow/eco_source.py --out $(GRADE_SRC) --patches $(GRADE_PATCHES) \
    --period $(GRADE_PERIOD) --sdc $(GRADE_SDC)

$(GRADE_DIR)/src.sha256: FORCE
	@$(call update_stamp,$@,$(GRADE_SRC_INPUTS),$(GRADE_SRC_COMMAND))

$(GRADE_DESIGN): $(GRADE_DIR)/src.sha256
	$(GRADE_SRC_COMMAND)

grade-src: $(GRADE_DESIGN)

# The bench of release 1.1 at the grade's clock period
grade-test: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(GRADE_DESIGN) TB_LIST=$(GRADE_SRC)/tb/bench.f TB_DIR=$(GRADE_DIR)/tb

# ----------------------------------------------------------------------------
# Synthesis, layout, views and own checks
# ----------------------------------------------------------------------------

# Each target of the release runs again in its own make, on the grade's
# sources, constraints, settings and folders.
GRADE_RTL_FILES = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_PNR       := $(GRADE_DIR)/pnr

GRADE_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(GRADE_RTL_FILES)" SDC_FUNC=$(GRADE_SDC) \
    SYN_DIR=$(GRADE_DIR)/syn EQ_DIR=$(GRADE_DIR)/eq \
    PNR_BUILD=$(GRADE_PNR) PNR_NETLIST=$(GRADE_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) \
    PNR_SETTINGS_GRADE=$(GRADE_SETTINGS) CHECKS_DIR=$(GRADE_DIR)/checks \
    TARGETS_DIR=$(GRADE_DIR)/checks/targets VIEW_CHECK_DIR=$(GRADE_DIR)/checks/view_sdc \
    CORRELATE_SIGNOFF=build/signoff/catamaran_enc_1250mhz

GRADE_TARGETS := syn place dplace cts groute route eco final gds image release-views equivalence \
                 check-floorplan test-floorplan-check check-scan check-reset-x check-targets \
                 check-view-sdc test-view-sdc-check hold-census port-slack stage-slack correlation

.PHONY: $(addprefix grade-,$(GRADE_TARGETS))

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $*

# ----------------------------------------------------------------------------
# Views against release 1.1
# ----------------------------------------------------------------------------

# The grade keeps the abstract and the pins of release 1.1.
.PHONY: check-grade-views

check-grade-views: grade-views eco-views
	python3 checks/compare_release_views.py --lef $(ECO_PNR)/views/catamaran_enc.lef $(GRADE_PNR)/views/catamaran_enc.lef \
	    --def $(ECO_PNR)/final.def $(GRADE_PNR)/final.def

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

# The floorplan check reads the routed layout, whose signal nets reach the
# cells' M1 pins by vias alone, and must fail on a routed net with an M1
# wire of its own. The other bad inputs are placement cases, which CI runs.
GRADE_SIGNOFF_CONFIG := signoff/catamaran_enc_1250mhz.toml
GRADE_FINAL_DEF      := $(GRADE_PNR)/final.def

.PHONY: grade-checks signoff-grade

# The final layout keeps the 5 ps of hold that flat timing of the chip may
# take, in the flow's final view, which reads hold within 2 ps of sign-off
# (run correlation-1).
GRADE_HOLD_FLOOR := 5.0
.PHONY: check-grade-hold

check-grade-hold: grade-final
	python3 checks/check_hold_floor.py --log $(GRADE_PNR)/12_final.log --floor $(GRADE_HOLD_FLOOR)

# The check must fail on the final log with the worst hold just under the
# floor, and on a missing log.
.PHONY: test-grade-hold-check

test-grade-hold-check: grade-final
	@mkdir -p $(GRADE_DIR)/checks
	@sed -E 's/^(12_final: .*worst hold )-?[0-9.]+ ps$$/\14.9 ps/' $(GRADE_PNR)/12_final.log > $(GRADE_DIR)/checks/hold_under_floor.log
	@for log in $(GRADE_DIR)/checks/hold_under_floor.log $(GRADE_DIR)/checks/missing.log; do \
	    if python3 checks/check_hold_floor.py --log $$log --floor $(GRADE_HOLD_FLOOR) > $$log.out 2>&1; then \
	        echo "FAIL: the hold check passed $$log"; exit 1; \
	    fi; \
	    echo "PASS: the hold check fails on $$log: $$(tail -n 1 $$log.out)"; \
	done

grade-checks: grade-gds check-grade-hold test-grade-hold-check
	@$(GRADE_MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(GRADE_FINAL_DEF) \
	    CHECK_CASES=tests/cases/floorplan_wire_on_m1.tcl
	@$(GRADE_MAKE) check-scan check-targets check-view-sdc test-view-sdc-check release-views hold-census port-slack \
	    stage-slack image
	@$(GRADE_MAKE) check-reset-x NETLIST=$(GRADE_PNR)/final.v
	@$(MAKE) --no-print-directory check-grade-views

signoff-grade: grade-gds
	@signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(GRADE_PNR)/signoff.status
	@$(MAKE) --no-print-directory grade-checks; echo $$? >> $(GRADE_PNR)/signoff.status
	@command=$$(sed -n 1p $(GRADE_PNR)/signoff.status); checks=$$(sed -n 2p $(GRADE_PNR)/signoff.status); \
	echo "signoff-grade: command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# ----------------------------------------------------------------------------
# Further DRC draws
# ----------------------------------------------------------------------------

# As for release 1.1, each seed is another draw of sign-off's DRC windows
# on the grade's GDS, and the report counts what the draws covered together.
GRADE_DRC_SEEDS ?= 1 2 3 4 5 6
GRADE_DRC_DIR   := $(GRADE_DIR)/drc
GRADE_DRC_BASE  ?= build/signoff/catamaran_enc_1250mhz
GRADE_DRC_RUNS   = $(foreach seed,$(GRADE_DRC_SEEDS),$(GRADE_DRC_DIR)/seed_$(seed)/report.json)

$(GRADE_DRC_DIR)/seed_%/report.json: $(GRADE_PNR)/final.gds
	@mkdir -p $(GRADE_DRC_DIR)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only drc --seed $* --out $(GRADE_DRC_DIR)/seed_$* -j 4 \
	    > $(GRADE_DRC_DIR)/seed_$*.log 2>&1; status=$$?; tail -n 4 $(GRADE_DRC_DIR)/seed_$*.log; exit $$status

$(GRADE_DRC_DIR)/windows.rpt: $(GRADE_DRC_RUNS) flow/drc_windows.py
	$(KLAYOUT_PYTHON) flow/drc_windows.py --die $(DIE_SIZE_UM) --report $@ \
	    --runs $(wildcard $(GRADE_DRC_BASE)) $(dir $(GRADE_DRC_RUNS))

.PHONY: grade-drc-draws
grade-drc-draws: $(GRADE_DRC_DIR)/windows.rpt
