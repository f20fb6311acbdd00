# ============================================================================
# metal.mk
# Release 1.4, a metal-only change on release 1.3: an incoming TTL of 0 is
# forwarded with TTL 63
# ============================================================================

METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_DESIGN  := $(METAL_SRC)/design.json

# The release applies its own patches after those of releases 1.1 and 1.2.
METAL_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/ttl_zero/*.patch))

.PHONY: metal-src metal-test

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

METAL_SRC_INPUTS = $(ECO_SRC_INPUTS) $(METAL_PATCHES)
METAL_SRC_COMMAND = python3 flow/eco_source.py --out $(METAL_SRC) --patches $(METAL_PATCHES) \
    --period $(GRADE_PERIOD) --sdc $(GRADE_SDC)

$(METAL_DIR)/src.sha256: FORCE
	@$(call update_stamp,$@,$(METAL_SRC_INPUTS),$(METAL_SRC_COMMAND))

$(METAL_DESIGN): $(METAL_DIR)/src.sha256
	$(METAL_SRC_COMMAND)

metal-src: $(METAL_DESIGN)

# The release's bench at the grade's clock period
metal-test: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory test DESIGN_JSON=$(METAL_DESIGN) TB_LIST=$(METAL_SRC)/tb/bench.f TB_DIR=$(METAL_DIR)/tb

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The grade's script, settings and constraints. The netlist is the
# reference of the equivalence checks, not the layout's: the layout is
# release 1.3's, changed by the plan's edits.
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

METAL_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(METAL_RTL_FILES)" SDC_FUNC=$(GRADE_SDC) \
    SYN_DIR=$(METAL_DIR)/syn EQ_DIR=$(METAL_DIR)/eq

.PHONY: metal-syn

metal-syn: $(METAL_DESIGN)
	@$(METAL_MAKE) syn

# ----------------------------------------------------------------------------
# Netlist edit and its evidence
# ----------------------------------------------------------------------------

# The plan's edits, applied to the routed netlist of release 1.3. The
# values of every endpoint are compared with the synthesized netlist of
# the release's RTL, and the edited netlist is proved equal to that RTL.
METAL_EDITS     := eco/ttl_zero/edits.txt
METAL_PLAN      := $(METAL_DIR)/plan
METAL_EDITED    := $(METAL_PLAN)/catamaran_enc.edited.v
METAL_START_NET := $(SPARE_PNR)/final.v

.PHONY: metal-netlist metal-netlist-equivalence

$(METAL_EDITED): $(METAL_START_NET) $(METAL_EDITS) flow/metal_netlist.py flow/eco_cones.py $(METAL_DESIGN)
	@$(METAL_MAKE) syn
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/metal_netlist.py --netlist $(METAL_START_NET) --edits $(METAL_EDITS) --out $@ \
	    --report $(METAL_PLAN)/edit.rpt --reference $(METAL_DIR)/syn/$(TOP).v \
	    --lefs $(CELL_LEFS) $(CELL_LEFS_SLVT) $(MACRO_LEF) --libs $(LIBS_SS) $(LIBS_SS_SLVT)

metal-netlist: $(METAL_EDITED)

metal-netlist-equivalence: $(METAL_EDITED)
	@$(METAL_MAKE) equivalence EQ_NETLIST=$(METAL_EDITED) EQ_DIR=$(METAL_PLAN)/eq

# ----------------------------------------------------------------------------
# Layout stages on the final database of release 1.3
# ----------------------------------------------------------------------------

# The change starts from release 1.3's final database as the flow rebuilds
# it, whose DEF must be the one of the release record.
METAL_START_SHA256 := eed9fbb33594fda682b7224d01b6345f9e545d75c434cf0e8454fb6094aab6e1
METAL_PNR          := $(METAL_DIR)/pnr
METAL_START_DB     := $(SPARE_PNR)/final.odb
METAL_COMMON       := flow/functional_eco_common.tcl $(PNR_COMMON) $(SPARE_SETTINGS) flow/settings.tcl

RUN_METAL = PNR_BUILD=$(METAL_PNR) PNR_NETLIST=$(GRADE_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) \
    PNR_SETTINGS_GRADE="$(SPARE_SETTINGS)" PNR_ECO_START_DB=$(METAL_START_DB) PNR_ECO_EDITS=$(METAL_EDITS) \
    $(PNR) $(1) > $(METAL_PNR)/$(2).log 2>&1 || { tail -n 30 $(METAL_PNR)/$(2).log; exit 1; }

.PHONY: metal-start metal-edit metal-route metal-final metal-gds

metal-start: spare-final
	@echo "$(METAL_START_SHA256)  $(SPARE_PNR)/final.def" | sha256sum --check --quiet \
	    || { echo "FAIL: $(SPARE_PNR)/final.def is not release 1.3's final DEF"; exit 1; }
	@echo "pass: $(SPARE_PNR)/final.def is release 1.3's final DEF"

$(METAL_PNR)/1_edit.sha256: FORCE
	@$(call update_stamp,$@,flow/metal_edit.tcl $(METAL_COMMON) $(METAL_EDITS) $(SPARE_PNR)/final.def,metal_edit)

$(METAL_PNR)/1_edit.odb: $(METAL_PNR)/1_edit.sha256
	@$(MAKE) --no-print-directory metal-start
	$(call RUN_METAL,flow/metal_edit.tcl,1_edit)

$(METAL_PNR)/2_route.sha256: $(METAL_PNR)/1_edit.sha256 FORCE
	@$(call update_stamp,$@,flow/metal_route.tcl $(METAL_PNR)/1_edit.sha256,metal_route)

$(METAL_PNR)/2_route.odb: $(METAL_PNR)/2_route.sha256 $(METAL_PNR)/1_edit.odb
	$(call RUN_METAL,flow/metal_route.tcl,2_route)

$(METAL_PNR)/3_final.sha256: $(METAL_PNR)/2_route.sha256 FORCE
	@$(call update_stamp,$@,flow/metal_final.tcl flow/hold_census.tcl flow/extract.tcl $(METAL_PNR)/2_route.sha256,metal_final)

ifndef PNR_FINISHED
$(METAL_PNR)/final.def: $(METAL_PNR)/3_final.sha256 $(METAL_PNR)/2_route.odb
	$(call RUN_METAL,flow/metal_final.tcl,3_final)

$(METAL_PNR)/final.v $(METAL_PNR)/final.odb $(METAL_PNR)/final.spef $(METAL_PNR)/final_placed.def: $(METAL_PNR)/final.def ;

METAL_GDS_COMMAND = $(subst $(FINAL_DEF),$(METAL_PNR)/final.def,$(subst $(FINAL_GDS),$(METAL_PNR)/final.gds,$(GDS_COMMAND)))

$(METAL_PNR)/4_gds.sha256: $(METAL_PNR)/3_final.sha256 FORCE
	@$(call update_stamp,$@,flow/gds.py $(TECH_LYT) $(TECH_LEF) $(CELL_GDS) $(METAL_PNR)/3_final.sha256,$(METAL_GDS_COMMAND))

$(METAL_PNR)/final.gds: $(METAL_PNR)/4_gds.sha256 $(METAL_PNR)/final.def
	$(METAL_GDS_COMMAND) > $(METAL_PNR)/4_gds.log 2>&1 || { tail -n 30 $(METAL_PNR)/4_gds.log; exit 1; }
endif

metal-edit: $(METAL_PNR)/1_edit.odb
metal-route: $(METAL_PNR)/2_route.odb
metal-final: $(METAL_PNR)/final.def
metal-gds: $(METAL_PNR)/final.gds

# ----------------------------------------------------------------------------
# Paths through the change
# ----------------------------------------------------------------------------

# Before the change: the cut net, its inverted load and the four nets that
# feed the spare multiplexer, on release 1.3. After it: the same nets and
# the three new ones, on release 1.4. Setup at SS, hold at FF.
METAL_PLAN_NETS   := _07829_ _07841_ _00440_ _07647_ net4982 _08042_
METAL_RECORD_NETS := $(METAL_PLAN_NETS) ttl_bit0_n ttl_expired ttl_expired_n

RUN_PATHS = PNR_BUILD=$(1) PNR_NETLIST=$(GRADE_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) \
    PNR_SETTINGS_GRADE="$(SPARE_SETTINGS)" PNR_PATHS_CORNER=$(2) PNR_PATHS_NETS="$(3)" PNR_PATHS_REPORT=$(4) \
    $(PNR) flow/metal_paths.tcl > $(4:.rpt=.log) 2>&1 || { tail -n 30 $(4:.rpt=.log); exit 1; }

$(METAL_PLAN)/paths.%.rpt: $(SPARE_PNR)/final.def flow/metal_paths.tcl
	@mkdir -p $(@D)
	$(call RUN_PATHS,$(SPARE_PNR),$*,$(METAL_PLAN_NETS),$@)

$(METAL_PNR)/reports/paths.%.rpt: $(METAL_PNR)/final.def flow/metal_paths.tcl
	$(call RUN_PATHS,$(METAL_PNR),$*,$(METAL_RECORD_NETS),$@)

.PHONY: metal-plan-paths metal-paths

metal-plan-paths: $(METAL_PLAN)/paths.slow.rpt $(METAL_PLAN)/paths.fast.rpt
	@cat $^

metal-paths: $(METAL_PNR)/reports/paths.slow.rpt $(METAL_PNR)/reports/paths.fast.rpt
	@cat $^

# ----------------------------------------------------------------------------
# Views and own checks of release 1.4
# ----------------------------------------------------------------------------

# The release's targets run again on the finished folder, with the checks'
# own folders under the release's.
METAL_USED_SPARES := $(sort $(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $(METAL_EDITS)))

METAL_FINISHED_MAKE = $(MAKE) --no-print-directory PNR_FINISHED=1 PNR_BUILD=$(METAL_PNR) \
    RTL_FILES="$(METAL_RTL_FILES)" SDC_FUNC=$(GRADE_SDC) SYN_DIR=$(METAL_DIR)/syn EQ_DIR=$(METAL_DIR)/eq \
    PNR_NETLIST=$(GRADE_DIR)/syn/$(TOP).v PNR_SDC=$(GRADE_SDC) PNR_SETTINGS_GRADE="$(SPARE_SETTINGS)" PNR_SPARES=1 \
    CHECKS_DIR=$(METAL_DIR)/checks TARGETS_DIR=$(METAL_DIR)/checks/targets VIEW_CHECK_DIR=$(METAL_DIR)/checks/view_sdc \
    CORRELATE_SIGNOFF=build/signoff/catamaran_enc_metal

.PHONY: metal-views metal-checks check-metal-views check-metal-hold signoff-metal metal-image

metal-views: $(METAL_PNR)/final.def $(METAL_PNR)/final.gds
	@$(METAL_FINISHED_MAKE) release-views

# Release 1.4 keeps the abstract and the pins of release 1.3.
check-metal-views: metal-views spare-views
	python3 checks/compare_release_views.py --lef $(SPARE_PNR)/views/catamaran_enc.lef $(METAL_PNR)/views/catamaran_enc.lef \
	    --def $(SPARE_FINAL_DEF) $(METAL_PNR)/final.def

check-metal-hold: $(METAL_PNR)/final.def
	python3 checks/check_hold_floor.py --log $(METAL_PNR)/3_final.log --stage 3_final --floor $(GRADE_HOLD_FLOOR)

# The floorplan check holds the used spare cells to their connections, and
# must fail on a copy with one of their inputs open.
.PHONY: check-metal-floorplan
check-metal-floorplan: $(METAL_PNR)/final.def
	@$(SPARE_MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(METAL_PNR)/final.def \
	    CHECK_SPARES_USED="$(METAL_USED_SPARES)" CHECK_CASES=tests/cases/metal_spare_pin_open.tcl

metal-checks: metal-start $(METAL_PNR)/final.def $(METAL_PNR)/final.gds check-metal-hold metal-netlist-equivalence \
              check-metal-floorplan
	@$(METAL_FINISHED_MAKE) check-scan check-targets check-view-sdc test-view-sdc-check release-views hold-census \
	    port-slack check-spare-reach
	@$(METAL_FINISHED_MAKE) check-reset-x NETLIST=$(METAL_PNR)/final.v
	@$(MAKE) --no-print-directory check-metal-views check-metal-gds test-metal-gds-check metal-paths metal-image

signoff-metal: $(METAL_PNR)/final.gds $(METAL_PNR)/final.def $(METAL_PNR)/final.v $(METAL_DESIGN)
	@$(METAL_MAKE) syn
	@signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(METAL_PNR)/signoff.status
	@$(MAKE) --no-print-directory metal-checks; echo $$? >> $(METAL_PNR)/signoff.status
	@command=$$(sed -n 1p $(METAL_PNR)/signoff.status); checks=$$(sed -n 2p $(METAL_PNR)/signoff.status); \
	echo "signoff-metal: command exit $$command, own checks exit $$checks"; \
	test "$$command" = 0 && test "$$checks" = 0

METAL_SIGNOFF_CONFIG := signoff/catamaran_enc_metal.toml

# ----------------------------------------------------------------------------
# Views of every release
# ----------------------------------------------------------------------------

# make views gives the newest release's views; each release has its own
# target too.
.PHONY: views views-1.0 views-1.1 views-1.2 views-1.3 views-1.4 views-1.5 views-1.6 grade-views spare-views

grade-views: grade-release-views
spare-views: spare-release-views

views: views-1.6
views-1.0: release-views
views-1.1: eco-views
views-1.2: grade-views
views-1.3: spare-views
views-1.4: metal-views
views-1.5: compact-views
views-1.6: lowpower-views

# ----------------------------------------------------------------------------
# Further DRC draws
# ----------------------------------------------------------------------------

# Draws go on until every window that holds a wire of a changed net was
# drawn. Seeds 3 and 5 draw the four such windows between them, where
# seeds 1, 2, 4 and 6 each miss some. The report names each window and the
# run that covered it.
METAL_DRC_SEEDS ?= 3 5
METAL_DRC_DIR   := $(METAL_DIR)/drc
METAL_DRC_BASE  ?= build/signoff/catamaran_enc_metal
METAL_DRC_RUNS   = $(foreach seed,$(METAL_DRC_SEEDS),$(METAL_DRC_DIR)/seed_$(seed)/report.json)
METAL_NETS       = $(shell cat $(METAL_PNR)/reports/3_final.nets.txt)

$(METAL_DRC_DIR)/seed_%/report.json: $(METAL_PNR)/final.gds
	@mkdir -p $(METAL_DRC_DIR)
	signoff run $(METAL_SIGNOFF_CONFIG) --only drc --seed $* --out $(METAL_DRC_DIR)/seed_$* -j 4 \
	    > $(METAL_DRC_DIR)/seed_$*.log 2>&1; status=$$?; tail -n 4 $(METAL_DRC_DIR)/seed_$*.log; exit $$status

$(METAL_DRC_DIR)/windows.rpt: $(METAL_DRC_RUNS) flow/drc_windows.py
	$(KLAYOUT_PYTHON) flow/drc_windows.py --die $(DIE_SIZE_UM) --report $@ --def $(METAL_PNR)/final.def \
	    --prefix spare_ --nets $(METAL_NETS) --runs $(wildcard $(METAL_DRC_BASE)) $(dir $(METAL_DRC_RUNS))

.PHONY: metal-drc-draws
metal-drc-draws: $(METAL_DRC_DIR)/windows.rpt

# ----------------------------------------------------------------------------
# Close picture of the change
# ----------------------------------------------------------------------------

METAL_IMAGE     := $(METAL_PNR)/catamaran_enc_metal.png
METAL_IMAGE_BOX := 14 118 27 131

$(METAL_IMAGE): $(METAL_PNR)/final.def flow/image_metal.py
	$(KLAYOUT_PYTHON) flow/image_metal.py --def $< --nets $(METAL_NETS) --cells $(METAL_USED_SPARES) \
	    --cluster spare_c010_ --lefs $(README_IMAGE_LEFS) --box $(METAL_IMAGE_BOX) --out $@ \
	    > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

metal-image: $(METAL_IMAGE)
