# ============================================================================
# eco.mk
# Release 1.1: patched sources and the ECO on the routed 1.0 layout
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := $(ECO_SRC)/design.json

.PHONY: eco-src eco-test

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

ECO_SRC_INPUTS = flow/eco_source.py design.json $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv))

$(ECO_DIR)/src.sha256: FORCE
	@$(call update_stamp,$@,$(ECO_SRC_INPUTS),eco_source $(ECO_PATCHES))

$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	python3 flow/eco_source.py --out $(ECO_SRC) --patches $(ECO_PATCHES)

eco-src: $(ECO_DESIGN)

# The patched bench, in both simulators, as the test target runs the
# released one
eco-test: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(ECO_DESIGN) TB_LIST=$(ECO_SRC)/tb/bench.f TB_DIR=$(ECO_DIR)/tb

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Same script, settings and constraints as the release
ECO_SYN_DIR     := $(ECO_DIR)/syn
ECO_SYN_NETLIST := $(ECO_SYN_DIR)/$(TOP).v
ECO_RTL_FILES    = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYN_COMMAND  = $(call syn_command,$(ECO_SYN_DIR),$(ECO_RTL_FILES))
ECO_SYN_INPUTS   = $(filter-out $(RTL_FILES),$(SYN_INPUTS))

.PHONY: eco-syn

$(ECO_SYN_DIR)/inputs.sha256: FORCE $(ECO_DESIGN) $(TECH_LEF)
	@$(call update_stamp,$@,$(ECO_RTL_FILES) $(ECO_SYN_INPUTS),$(ECO_SYN_COMMAND) $(SYN_VERSION))

$(ECO_SYN_NETLIST): $(ECO_SYN_DIR)/inputs.sha256
	rm -rf $(ECO_SYN_DIR)/stages $(ECO_SYN_DIR)/reports
	$(ECO_SYN_COMMAND) > $(ECO_SYN_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYN_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_SYN_DIR)/synth.log || true
	@cat $(ECO_SYN_DIR)/reports/counts.txt

eco-syn: $(ECO_SYN_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages on the routed release
# ----------------------------------------------------------------------------

ECO_PNR       := $(ECO_DIR)/pnr
ECO_EDITS     := $(ECO_PNR)/edits.tcl
ECO_START_DB  := $(PNR_BUILD)/final.odb
ECO_COMMON    := flow/functional_eco_common.tcl $(PNR_COMMON)

# Each stage runs with the ECO's folder and netlist in place of the
# release's.
RUN_ECO = PNR_BUILD=$(ECO_PNR) PNR_NETLIST=$(ECO_SYN_NETLIST) PNR_ECO_START_DB=$(ECO_START_DB) \
    PNR_ECO_EDITS=$(ECO_EDITS) $(PNR) $(1) > $(ECO_PNR)/$(2).log 2>&1 || { tail -n 30 $(ECO_PNR)/$(2).log; exit 1; }

.PHONY: eco-cones eco-edit eco-place eco-repair eco-route eco-final eco-gds

$(ECO_PNR)/cones.sum: FORCE $(ECO_SYN_NETLIST) $(PNR_BUILD)/final.v
	$(call write_stamp,flow/eco_cones.py $(SYN_NETLIST) $(ECO_SYN_NETLIST) $(PNR_BUILD)/final.v,Functional ECO)

$(ECO_EDITS): $(ECO_PNR)/cones.sum
	python3 flow/eco_cones.py --released $(SYN_NETLIST) --patched $(ECO_SYN_NETLIST) --routed $(PNR_BUILD)/final.v \
	    --lefs $(CELL_LEFS) $(CELL_LEFS_SLVT) $(MACRO_LEF) --libs $(LIBS_SS) $(LIBS_SS_SLVT) --inserted 'scan_out*' \
	    --edits $@ --report $(ECO_PNR)/cones.rpt > $(ECO_PNR)/cones.log 2>&1 || { tail -n 30 $(ECO_PNR)/cones.log; exit 1; }

$(ECO_PNR)/1_edit.sum: $(ECO_PNR)/cones.sum FORCE $(ECO_START_DB)
	$(call write_stamp,flow/functional_eco_edit.tcl $(ECO_COMMON) $(ECO_START_DB),Functional ECO,$<)

$(ECO_PNR)/1_edit.odb: $(ECO_PNR)/1_edit.sum $(ECO_EDITS)
	$(call RUN_ECO,flow/functional_eco_edit.tcl,1_edit)

$(ECO_PNR)/2_place.sum: $(ECO_PNR)/1_edit.sum FORCE
	$(call write_stamp,flow/functional_eco_place.tcl $(ECO_COMMON),Functional ECO|Repair after the tree,$<)

$(ECO_PNR)/2_place.odb: $(ECO_PNR)/2_place.sum $(ECO_PNR)/1_edit.odb
	$(call RUN_ECO,flow/functional_eco_place.tcl,2_place)

eco-cones: $(ECO_EDITS)
eco-edit: $(ECO_PNR)/1_edit.odb
eco-place: $(ECO_PNR)/2_place.odb

$(ECO_PNR)/3_repair.sum: $(ECO_PNR)/2_place.sum FORCE
	$(call write_stamp,flow/functional_eco_repair.tcl $(ECO_COMMON),Functional ECO|Repair at placement|Repair after the tree,$<)

$(ECO_PNR)/3_repair.odb: $(ECO_PNR)/3_repair.sum $(ECO_PNR)/2_place.odb
	$(call RUN_ECO,flow/functional_eco_repair.tcl,3_repair)

$(ECO_PNR)/4_route.sum: $(ECO_PNR)/3_repair.sum FORCE
	$(call write_stamp,flow/functional_eco_route.tcl $(ECO_COMMON),Functional ECO|Global route|Detailed route,$<)

$(ECO_PNR)/4_route.odb: $(ECO_PNR)/4_route.sum $(ECO_PNR)/3_repair.odb
	$(call RUN_ECO,flow/functional_eco_route.tcl,4_route)

eco-repair: $(ECO_PNR)/3_repair.odb
eco-route: $(ECO_PNR)/4_route.odb

$(ECO_PNR)/5_final.sum: $(ECO_PNR)/4_route.sum FORCE
	$(call write_stamp,flow/functional_eco_final.tcl flow/hold_census.tcl $(ECO_COMMON),Functional ECO|Detailed route|ECO|Repair at placement|Repair after the tree|Finish,$<)

ifndef PNR_FINISHED
$(ECO_PNR)/final.def: $(ECO_PNR)/5_final.sum $(ECO_PNR)/4_route.odb
	$(call RUN_ECO,flow/functional_eco_final.tcl,5_final)

$(ECO_PNR)/final.v $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef $(ECO_PNR)/final_placed.def: $(ECO_PNR)/final.def ;

ECO_GDS_COMMAND = $(subst $(FINAL_DEF),$(ECO_PNR)/final.def,$(subst $(FINAL_GDS),$(ECO_PNR)/final.gds,$(GDS_COMMAND)))

$(ECO_PNR)/6_gds.sum: $(ECO_PNR)/5_final.sum FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/gds.py $(TECH_LYT) $(TECH_LEF) $(CELL_GDS); echo '$(ECO_GDS_COMMAND)'; cat $<; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

$(ECO_PNR)/final.gds: $(ECO_PNR)/6_gds.sum $(ECO_PNR)/final.def
	$(ECO_GDS_COMMAND) > $(ECO_PNR)/6_gds.log 2>&1 || { tail -n 30 $(ECO_PNR)/6_gds.log; exit 1; }
endif

eco-final: $(ECO_PNR)/final.def
eco-gds: $(ECO_PNR)/final.gds

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------

# The committed table is written from the final stage's change list, and
# check-eco-frozen holds it to the layout.
ECO_FROZEN       := signoff/catamaran_enc_eco.frozen.toml
ECO_FROZEN_BUILD := $(ECO_PNR)/catamaran_enc_eco.frozen.toml

.PHONY: eco-frozen check-eco-frozen

$(ECO_FROZEN_BUILD): $(ECO_PNR)/final.def flow/eco_frozen.py
	python3 flow/eco_frozen.py --changes $(ECO_PNR)/reports/5_final.changes.txt --start $(FINAL_DEF) --out $@

eco-frozen: $(ECO_FROZEN_BUILD)
	cp $< $(ECO_FROZEN)

check-eco-frozen: $(ECO_FROZEN_BUILD)
	@cmp -s $< $(ECO_FROZEN) || { echo "FAIL: $(ECO_FROZEN) differs from the ECO's change list (make eco-frozen)"; exit 1; }
	@echo "pass: $(ECO_FROZEN) matches the ECO's change list"

# ----------------------------------------------------------------------------
# Views and own checks of the ECO layout
# ----------------------------------------------------------------------------

# The release's targets run again on the finished ECO folder, with the
# checks' own folders under the ECO's.
ECO_FINISHED_MAKE = $(MAKE) --no-print-directory PNR_FINISHED=1 PNR_BUILD=$(ECO_PNR) \
    CHECKS_DIR=$(ECO_DIR)/checks TARGETS_DIR=$(ECO_DIR)/checks/targets VIEW_CHECK_DIR=$(ECO_DIR)/checks/view_sdc

.PHONY: eco-views eco-checks check-eco-views test-eco-views-check

eco-views: $(ECO_PNR)/final.def $(ECO_PNR)/final.gds
	@$(ECO_FINISHED_MAKE) release-views

# Release 1.1 keeps the abstract and the pins of release 1.0.
check-eco-views: eco-views release-views
	python3 checks/compare_release_views.py --lef $(VIEW_DIR)/catamaran_enc.lef $(ECO_PNR)/views/catamaran_enc.lef \
	    --def $(FINAL_DEF) $(ECO_PNR)/final.def

# The comparison must fail on an abstract with one pin moved.
test-eco-views-check: eco-views release-views
	@mkdir -p $(ECO_DIR)/checks
	@awk '/^ *RECT / && !done { $$2 = $$2 + 0.036; done = 1 } { print }' $(ECO_PNR)/views/catamaran_enc.lef \
	    > $(ECO_DIR)/checks/moved_pin.lef
	@if python3 checks/compare_release_views.py --lef $(VIEW_DIR)/catamaran_enc.lef $(ECO_DIR)/checks/moved_pin.lef \
	    --def $(FINAL_DEF) $(ECO_PNR)/final.def > $(ECO_DIR)/checks/moved_pin.log; then \
	    echo "FAIL: the view comparison passed an abstract with a moved pin"; exit 1; \
	else \
	    grep '^FAIL' $(ECO_DIR)/checks/moved_pin.log; echo "PASS: the view comparison fails on a moved pin"; \
	fi

eco-checks: $(ECO_PNR)/final.def $(ECO_PNR)/final.gds
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_PNR)/final.def
	@$(ECO_FINISHED_MAKE) check-scan check-targets check-view-sdc test-view-sdc-check hold-census port-slack
	@$(ECO_FINISHED_MAKE) check-reset-x NETLIST=$(ECO_PNR)/final.v
	@$(MAKE) --no-print-directory check-eco-frozen check-eco-views test-eco-views-check eco-image eco-cone-paths

# The ECO's picture marks every cell that the release did not have.
$(ECO_PNR)/catamaran_enc_eco.png: $(ECO_PNR)/final.def flow/image_eco.py
	$(KLAYOUT_PYTHON) flow/image_eco.py --def $< --start $(FINAL_DEF) --lefs $(README_IMAGE_LEFS) --out $@ \
	    > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

.PHONY: eco-image
eco-image: $(ECO_PNR)/catamaran_enc_eco.png

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/catamaran_enc_eco.toml

.PHONY: signoff-eco

signoff-eco: $(ECO_PNR)/final.gds $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_DESIGN) $(ECO_SYN_NETLIST)
	@signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(ECO_PNR)/signoff.status
	@$(MAKE) --no-print-directory eco-checks; echo $$? >> $(ECO_PNR)/signoff.status
	@command=$$(sed -n 1p $(ECO_PNR)/signoff.status); checks=$$(sed -n 2p $(ECO_PNR)/signoff.status); \
	echo "signoff-eco: command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

# ----------------------------------------------------------------------------
# Worst paths into the changed registers
# ----------------------------------------------------------------------------

ECO_CONE_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_PNR)/reports/cone.$(mode).$(corner).rpt))

$(ECO_PNR)/reports/cone.%.rpt: $(ECO_PNR)/final.def flow/eco_cone_paths.tcl
	PNR_BUILD=$(ECO_PNR) PNR_CONE_MODE=$(basename $*) PNR_CONE_CORNER=$(subst .,,$(suffix $*)) PNR_CONE_REPORT=$@ \
	    $(PNR) flow/eco_cone_paths.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

$(ECO_PNR)/reports/cone.rpt: $(ECO_CONE_REPORTS)
	cat $^ > $@

.PHONY: eco-cone-paths
eco-cone-paths: $(ECO_PNR)/reports/cone.rpt

# ----------------------------------------------------------------------------
# Further DRC draws
# ----------------------------------------------------------------------------

# Sign-off checks a fifth of the die's windows, drawn by its seed. Each
# seed here is another draw on the ECO's GDS, and the window report counts
# the windows that the draws have covered together. The whole run's own
# draw, ECO_DRC_BASE, counts too where it exists.
ECO_DRC_SEEDS ?= 1 2 3 4 5 6
ECO_DRC_DIR   := $(ECO_DIR)/drc
ECO_DRC_BASE  ?= build/signoff/catamaran_enc_eco
ECO_DRC_RUNS   = $(foreach seed,$(ECO_DRC_SEEDS),$(ECO_DRC_DIR)/seed_$(seed)/report.json)
DIE_SIZE_UM   := 155.952 234.360

$(ECO_DRC_DIR)/seed_%/report.json: $(ECO_PNR)/final.gds
	@mkdir -p $(ECO_DRC_DIR)
	signoff run $(ECO_SIGNOFF_CONFIG) --only drc --seed $* --out $(ECO_DRC_DIR)/seed_$* -j 4 \
	    > $(ECO_DRC_DIR)/seed_$*.log 2>&1; status=$$?; tail -n 4 $(ECO_DRC_DIR)/seed_$*.log; exit $$status

$(ECO_DRC_DIR)/windows.rpt: $(ECO_DRC_RUNS) flow/drc_windows.py
	$(KLAYOUT_PYTHON) flow/drc_windows.py --die $(DIE_SIZE_UM) --report $@ \
	    --runs $(wildcard $(ECO_DRC_BASE)) $(dir $(ECO_DRC_RUNS))

.PHONY: eco-drc-draws
eco-drc-draws: $(ECO_DRC_DIR)/windows.rpt
