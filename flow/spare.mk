# ============================================================================
# spare.mk
# Release 1.3, release 1.2 laid out again with spare-cell clusters
# ============================================================================

# The release takes the grade's sources, synthesis, constraints and
# settings as they are, and lays them out in its own folder with the
# spare-cell stage turned on.
SPARE_DIR      := build/spare
SPARE_PNR      := $(SPARE_DIR)/pnr
SPARE_SETTINGS := $(GRADE_SETTINGS) flow/settings_spare.tcl

SPARE_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(GRADE_RTL_FILES)" SDC_FUNC=$(GRADE_SDC) \
    SYN_DIR=$(GRADE_DIR)/syn EQ_DIR=$(SPARE_DIR)/eq \
    PNR_BUILD=$(SPARE_PNR) PNR_NETLIST=$(GRADE_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) \
    PNR_SETTINGS_GRADE="$(SPARE_SETTINGS)" PNR_SPARES=1 CHECKS_DIR=$(SPARE_DIR)/checks \
    TARGETS_DIR=$(SPARE_DIR)/checks/targets VIEW_CHECK_DIR=$(SPARE_DIR)/checks/view_sdc \
    CORRELATE_SIGNOFF=build/signoff/catamaran_enc_spare

SPARE_TARGETS := place dplace cts groute route eco final gds image release-views equivalence \
                 check-floorplan check-scan check-reset-x check-targets \
                 check-view-sdc test-view-sdc-check hold-census port-slack stage-slack correlation \
                 check-spare-reach

.PHONY: $(addprefix spare-,$(SPARE_TARGETS)) spare-syn

# The floorplan check must fail on a missing cluster and on a moved spare
# cell, besides the placement cases of every release.
SPARE_CASES := $(sort $(wildcard tests/cases/spares_*.tcl))
.PHONY: spare-test-floorplan-check

spare-test-floorplan-check: grade-syn
	@$(SPARE_MAKE) test-floorplan-check CHECK_CASES="$(CHECK_CASES) $(SPARE_CASES)"

# Synthesis is the grade's; the other targets run on the release's folder.
spare-syn: grade-syn

$(addprefix spare-,$(SPARE_TARGETS)): spare-%: grade-syn
	@$(SPARE_MAKE) $*

# The reach check must fail on the final layout with the clusters within
# 40 um of the tightest endpoint taken away.
REACH_CASE := tests/cases/reach_clusters_removed.tcl
.PHONY: test-spare-reach-check

test-spare-reach-check: spare-final
	@expect=$$(sed -n '1s/^# expect: //p' $(REACH_CASE)); case_def=$(SPARE_PNR)/reach_clusters_removed.def; \
	PNR_CASE=$(REACH_CASE) PNR_CASE_BASE=$(SPARE_FINAL_DEF) PNR_CASE_DEF=$$case_def \
	    $(OPENROAD) -exit checks/apply_case.tcl > $(SPARE_PNR)/reach_clusters_removed.apply.log 2>&1 \
	    || { echo "FAIL: $(REACH_CASE) could not be applied"; exit 1; }; \
	if $(SPARE_MAKE) check-spare-reach REACH_DEF=$$case_def > $(SPARE_PNR)/reach_clusters_removed.log 2>&1; then \
	    echo "FAIL: the reach check passed $$case_def"; exit 1; \
	elif ! grep '^FAIL' $(SPARE_PNR)/reach_clusters_removed.log | grep -q -F -- "$$expect"; then \
	    echo "FAIL: the reach check did not fail on '$$expect'"; exit 1; \
	else \
	    echo "PASS: the reach check fails on $$case_def: $$(grep '^FAIL' $(SPARE_PNR)/reach_clusters_removed.log | head -n 1)"; \
	fi

# ----------------------------------------------------------------------------
# Views against release 1.1
# ----------------------------------------------------------------------------

.PHONY: check-spare-views

check-spare-views: spare-views eco-views
	python3 checks/compare_release_views.py --lef $(ECO_PNR)/views/catamaran_enc.lef $(SPARE_PNR)/views/catamaran_enc.lef \
	    --def $(ECO_PNR)/final.def $(SPARE_PNR)/final.def

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------

SPARE_SIGNOFF_CONFIG := signoff/catamaran_enc_spare.toml
SPARE_FINAL_DEF      := $(SPARE_PNR)/final.def

.PHONY: spare-checks signoff-spare check-spare-hold

# The grade's hold floor of 5 ps holds here too.
check-spare-hold: spare-final
	python3 checks/check_hold_floor.py --log $(SPARE_PNR)/12_final.log --floor $(GRADE_HOLD_FLOOR)

spare-checks: spare-gds check-spare-hold spare-check-spare-reach test-spare-reach-check
	@$(SPARE_MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(SPARE_FINAL_DEF) \
	    CHECK_CASES="tests/cases/floorplan_wire_on_m1.tcl $(SPARE_CASES)"
	@$(SPARE_MAKE) check-scan check-targets check-view-sdc test-view-sdc-check release-views hold-census port-slack \
	    stage-slack image
	@$(SPARE_MAKE) check-reset-x NETLIST=$(SPARE_PNR)/final.v
	@$(MAKE) --no-print-directory check-spare-views

signoff-spare: spare-gds
	@signoff run $(SPARE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(SPARE_PNR)/signoff.status
	@$(MAKE) --no-print-directory spare-checks; echo $$? >> $(SPARE_PNR)/signoff.status
	@command=$$(sed -n 1p $(SPARE_PNR)/signoff.status); checks=$$(sed -n 2p $(SPARE_PNR)/signoff.status); \
	echo "signoff-spare: command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# ----------------------------------------------------------------------------
# Further DRC draws
# ----------------------------------------------------------------------------

SPARE_DRC_SEEDS ?= 1 2 3 4 5 6
SPARE_DRC_DIR   := $(SPARE_DIR)/drc
SPARE_DRC_BASE  ?= build/signoff/catamaran_enc_spare
SPARE_DRC_RUNS   = $(foreach seed,$(SPARE_DRC_SEEDS),$(SPARE_DRC_DIR)/seed_$(seed)/report.json)

$(SPARE_DRC_DIR)/seed_%/report.json: $(SPARE_PNR)/final.gds
	@mkdir -p $(SPARE_DRC_DIR)
	signoff run $(SPARE_SIGNOFF_CONFIG) --only drc --seed $* --out $(SPARE_DRC_DIR)/seed_$* -j 4 \
	    > $(SPARE_DRC_DIR)/seed_$*.log 2>&1; status=$$?; tail -n 4 $(SPARE_DRC_DIR)/seed_$*.log; exit $$status

$(SPARE_DRC_DIR)/windows.rpt: $(SPARE_DRC_RUNS) flow/drc_windows.py
	$(KLAYOUT_PYTHON) flow/drc_windows.py --die $(DIE_SIZE_UM) --report $@ --def $(SPARE_FINAL_DEF) --prefix spare_ \
	    --runs $(wildcard $(SPARE_DRC_BASE)) $(dir $(SPARE_DRC_RUNS))

.PHONY: spare-drc-draws
spare-drc-draws: $(SPARE_DRC_DIR)/windows.rpt

# ----------------------------------------------------------------------------
# Spare-cell list of the integration notes
# ----------------------------------------------------------------------------

SPARE_LIST := doc/spare_clusters.rst

.PHONY: spare-list
# The list reads the newest release, whose used cells it names.
spare-list: metal-final
	python3 flow/spare_list.py --def $(METAL_PNR)/final.def --out $(SPARE_LIST)

# ----------------------------------------------------------------------------
# Picture with the spare clusters marked
# ----------------------------------------------------------------------------

SPARE_IMAGE := $(SPARE_PNR)/catamaran_enc_spare.png
.PHONY: spare-image-clusters

$(SPARE_IMAGE): $(SPARE_FINAL_DEF) flow/image_eco.py
	$(KLAYOUT_PYTHON) flow/image_eco.py --def $(SPARE_FINAL_DEF) --prefix spare_ --lefs $(README_IMAGE_LEFS) --out $@ \
	    > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

spare-image-clusters: spare-final
	@$(MAKE) --no-print-directory $(SPARE_IMAGE)
