# ============================================================================
# compact.mk
# Release 1.5, release 1.4's function at 1.25 GHz in the compact outline
# ============================================================================

# The release takes release 1.4's patched sources, the grade's synthesis
# script and constraints, and release 1.3's spare-cell stage, and lays them
# out anew from synthesis in its own folder with the compact outline.
COMPACT_DIR      := build/compact
COMPACT_PNR      := $(COMPACT_DIR)/pnr
COMPACT_SETTINGS := $(SPARE_SETTINGS) flow/settings_compact.tcl
COMPACT_BUMPS    := signoff/catamaran_enc_compact.bumps.toml
COMPACT_TARGETS  := checks/targets_compact.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(METAL_RTL_FILES)" SDC_FUNC=$(GRADE_SDC) \
    SYN_DIR=$(COMPACT_DIR)/syn EQ_DIR=$(COMPACT_DIR)/eq \
    PNR_BUILD=$(COMPACT_PNR) PNR_NETLIST=$(COMPACT_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) \
    PNR_SETTINGS_GRADE="$(COMPACT_SETTINGS)" PNR_SPARES=1 BUMPS_TOML=$(COMPACT_BUMPS) \
    CHECK_SETTINGS="$(COMPACT_SETTINGS)" CHECK_TARGETS=$(COMPACT_TARGETS) \
    CHECKS_DIR=$(COMPACT_DIR)/checks TARGETS_DIR=$(COMPACT_DIR)/checks/targets \
    VIEW_CHECK_DIR=$(COMPACT_DIR)/checks/view_sdc CORRELATE_SIGNOFF=build/signoff/catamaran_enc_compact

COMPACT_TARGETS_LIST := syn floorplan bumps place dplace cts groute route eco final gds image release-views \
                        equivalence check-floorplan check-scan check-reset-x check-targets \
                        check-view-sdc test-view-sdc-check hold-census port-slack stage-slack correlation \
                        check-spare-reach floorplan-paths power-estimate power-breakdown

.PHONY: $(addprefix compact-,$(COMPACT_TARGETS_LIST)) compact-test

$(addprefix compact-,$(COMPACT_TARGETS_LIST)): compact-%: $(METAL_DESIGN)
	@$(COMPACT_MAKE) $*

# The release's bench is release 1.4's.
compact-test: metal-test

# ----------------------------------------------------------------------------
# Own checks of release 1.5
# ----------------------------------------------------------------------------

# The floorplan check holds the compact targets (checks/targets_compact.tcl),
# and must fail on a die grown past the goal, besides the cases of release
# 1.3 on the routed layout.
COMPACT_FINAL_DEF := $(COMPACT_PNR)/final.def
COMPACT_CASES     := tests/cases/floorplan_wire_on_m1.tcl $(SPARE_CASES) $(sort $(wildcard tests/cases/compact_*.tcl))

.PHONY: compact-test-floorplan-check check-compact-hold check-pin-order test-pin-order-check compact-checks \
        signoff-compact compact-views

# On the placed layout, as CI runs it
compact-test-floorplan-check: $(METAL_DESIGN)
	@$(COMPACT_MAKE) test-floorplan-check CHECK_CASES="$(CHECK_CASES) $(SPARE_CASES) $(sort $(wildcard tests/cases/compact_*.tcl))"

check-compact-hold: compact-final
	python3 checks/check_hold_floor.py --log $(COMPACT_PNR)/12_final.log --floor $(GRADE_HOLD_FLOOR)

# The pin files that the floorplan reads against the integration notes'
# tables, which the neighbours build to; the check must fail on a copy with
# two pins of the west edge swapped.
PIN_ORDER_CHECK = python3 checks/check_pin_order.py --notes doc/integration.rst

check-pin-order:
	$(PIN_ORDER_CHECK) --west pins/resolver.pins --east pins/deparser.pins

test-pin-order-check:
	@mkdir -p $(COMPACT_DIR)/checks
	@sed 's/^scan_clk$$/swap/; s/^clk$$/scan_clk/; s/^swap$$/clk/' pins/resolver.pins > $(COMPACT_DIR)/checks/swapped.pins
	@if $(PIN_ORDER_CHECK) --west $(COMPACT_DIR)/checks/swapped.pins --east pins/deparser.pins \
	        > $(COMPACT_DIR)/checks/swapped.log 2>&1; then \
	    echo "FAIL: the pin-order check passed $(COMPACT_DIR)/checks/swapped.pins"; exit 1; \
	fi; echo "PASS: the pin-order check fails on swapped clk and scan_clk: $$(grep '^FAIL' $(COMPACT_DIR)/checks/swapped.log | cut -c1-80)"

compact-views: compact-release-views

compact-checks: compact-gds check-compact-hold check-pin-order test-pin-order-check compact-check-spare-reach
	@$(COMPACT_MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(COMPACT_FINAL_DEF) CHECK_CASES="$(COMPACT_CASES)"
	@$(COMPACT_MAKE) check-scan check-targets check-view-sdc test-view-sdc-check release-views hold-census port-slack \
	    stage-slack image floorplan-paths PATHS_STAGE=final
	@$(COMPACT_MAKE) check-reset-x NETLIST=$(COMPACT_PNR)/final.v

# ----------------------------------------------------------------------------
# Sign-off of release 1.5
# ----------------------------------------------------------------------------

COMPACT_SIGNOFF_CONFIG := signoff/catamaran_enc_compact.toml

signoff-compact: compact-gds
	@signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(COMPACT_PNR)/signoff.status
	@$(MAKE) --no-print-directory compact-checks; echo $$? >> $(COMPACT_PNR)/signoff.status
	@command=$$(sed -n 1p $(COMPACT_PNR)/signoff.status); checks=$$(sed -n 2p $(COMPACT_PNR)/signoff.status); \
	echo "signoff-compact: command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# ----------------------------------------------------------------------------
# Picture beside release 1.4's outline
# ----------------------------------------------------------------------------

COMPACT_IMAGE := $(COMPACT_PNR)/catamaran_enc_compact.png
.PHONY: compact-image-outline

$(COMPACT_IMAGE): $(COMPACT_FINAL_DEF) $(METAL_PNR)/final.def flow/image_compact.py
	$(KLAYOUT_PYTHON) flow/image_compact.py --def $(COMPACT_FINAL_DEF) --outline $(METAL_PNR)/final.def \
	    --lefs $(README_IMAGE_LEFS) --out $@ > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

compact-image-outline: compact-final metal-final
	@$(MAKE) --no-print-directory $(COMPACT_IMAGE)
