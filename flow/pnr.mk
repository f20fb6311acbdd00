# ============================================================================
# pnr.mk
# Layout stages, hand-off views and sign-off with content stamps
# ============================================================================

ifndef KIT_DIR
include flow/platform.mk
endif
ifndef PNR
include tools/tools.mk
endif

PNR_BUILD   ?= build/pnr
PNR_NETLIST ?= build/syn/catamaran_enc.v
PNR_SDC     ?= constraints/catamaran_enc.func.sdc
PNR_SDC_SHIFT ?= constraints/catamaran_enc.shift.sdc
PNR_THREADS ?= $(or $(TOOL_THREADS),8)
OPENROAD    ?= openroad

# The last netlist of the flow that CI runs, for the equivalence check
PLACED_NETLIST := $(PNR_BUILD)/4_scan_stitch.v

# Every stage script reads its paths from these.
export PNR_BUILD PNR_NETLIST PNR_SDC PNR_SDC_SHIFT PNR_THREADS PNR_SETTINGS_GRADE OPENROAD
export TECH_LEF TECH_SET_RC TECH_TRACKS
export CELL_LEFS CELL_LEFS_SLVT MACRO_LEF MACRO_LIB
export LIBS_SS := $(LIBS_SS)
export LIBS_SS_SLVT := $(LIBS_SS_SLVT)
export LIBS_FF := $(LIBS_FF)
export LIBS_FF_SLVT := $(LIBS_FF_SLVT)
export LIBS_TT := $(LIBS_TT)
export LIBS_TT_SLVT := $(LIBS_TT_SLVT)
export RCX_RULES

PNR_COMMON := flow/common.tcl $(PNR_HOOKS)
PNR_PINS   := pins/resolver.pins pins/deparser.pins

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its own inputs, of the settings
# sections it reads and of the stamp of the stage before it. The stamp is
# rewritten only when that content changes, so make restarts the flow from
# the first stage whose inputs differ, whatever the file dates say.
settings_of = awk -v want='^($(1))$$' \
    '/^\# -+$$/ { rule++; next } rule % 2 == 1 && /^\# / { name = substr($$0, 3); next } name ~ want' \
    flow/settings.tcl $(PNR_SETTINGS_GRADE) | sha256sum | sed 's/-$$/settings: $(1)/'

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(call settings_of,Design and views|$(2)); $(if $(3),cat $(3);) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# $(call mode_sdc,MODE) is the committed SDC of the mode.
mode_sdc = $(if $(filter func,$(1)),$(PNR_SDC),$(PNR_SDC_SHIFT))

RUN_PNR = $(PNR) $(1) > $(PNR_BUILD)/$(2).log 2>&1 || { tail -n 30 $(PNR_BUILD)/$(2).log; exit 1; }

.PHONY: floorplan bumps place dplace check-floorplan test-floorplan-check
.PHONY: cts groute route eco final gds release-views image hold-census port-slack
.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Floorplan, bump openings and power grid
# ----------------------------------------------------------------------------

$(PNR_BUILD)/1_floorplan.sum: FORCE $(TECH_LEF) $(PNR_NETLIST)
	$(call write_stamp,flow/floorplan.tcl flow/pdn.tcl flow/track_share.tcl $(PNR_COMMON) $(PNR_PINS) \
	    $(PNR_NETLIST) $(TECH_VIEWS) $(CELL_LEFS) $(CELL_LEFS_SLVT) $(MACRO_LEF),Floorplan|Macros|Pins|Bump pads|Power grid|Taps)

$(PNR_BUILD)/1_floorplan.odb: $(PNR_BUILD)/1_floorplan.sum
	$(call RUN_PNR,flow/floorplan.tcl,1_floorplan)

# The feed points that sign-off reads are committed. check-floorplan holds
# them to the floorplan, and 'make bumps' writes them anew.
BUMPS_TOML := signoff/catamaran_enc.bumps.toml

$(PNR_BUILD)/catamaran_enc.bumps.toml: $(PNR_BUILD)/1_floorplan.odb flow/bumps.tcl
	$(call RUN_PNR,flow/bumps.tcl,bumps)

bumps: $(PNR_BUILD)/catamaran_enc.bumps.toml
	cp $< $(BUMPS_TOML)

floorplan: $(PNR_BUILD)/1_floorplan.odb $(PNR_BUILD)/catamaran_enc.bumps.toml

# ----------------------------------------------------------------------------
# Scan flip-flops, global placement and scan chains
# ----------------------------------------------------------------------------

$(PNR_BUILD)/2_scan_swap.sum: $(PNR_BUILD)/1_floorplan.sum FORCE
	$(call write_stamp,flow/scan_swap.tcl $(PNR_COMMON),Scan,$<)

$(PNR_BUILD)/2_scan_swap.odb: $(PNR_BUILD)/2_scan_swap.sum $(PNR_BUILD)/1_floorplan.odb
	$(call RUN_PNR,flow/scan_swap.tcl,2_scan_swap)

# Spare cells, where the release's settings ask for them (PNR_SPARES = 1),
# are placed fixed before global placement, which then starts from them.
PNR_SPARES ?= 0
export PNR_SPARES
PLACE_START := $(if $(filter 1,$(PNR_SPARES)),2_spares,2_scan_swap)
export PNR_PLACE_START := $(PLACE_START)

$(PNR_BUILD)/2_spares.sum: $(PNR_BUILD)/2_scan_swap.sum FORCE
	$(call write_stamp,flow/spares.tcl $(PNR_COMMON),Floorplan|Placement|Clock tree|Spare cells,$<)

$(PNR_BUILD)/2_spares.odb: $(PNR_BUILD)/2_spares.sum $(PNR_BUILD)/2_scan_swap.odb
	$(call RUN_PNR,flow/spares.tcl,2_spares)

$(PNR_BUILD)/3_place.sum: $(PNR_BUILD)/$(PLACE_START).sum FORCE
	$(call write_stamp,flow/place.tcl $(PNR_COMMON) $(PNR_SDC),Placement,$<)

$(PNR_BUILD)/3_place.odb: $(PNR_BUILD)/3_place.sum $(PNR_BUILD)/$(PLACE_START).odb
	$(call RUN_PNR,flow/place.tcl,3_place)

$(PNR_BUILD)/4_scan_stitch.sum: $(PNR_BUILD)/3_place.sum FORCE
	$(call write_stamp,flow/scan_stitch.tcl $(PNR_COMMON),Scan,$<)

$(PNR_BUILD)/4_scan_stitch.odb: $(PNR_BUILD)/4_scan_stitch.sum $(PNR_BUILD)/3_place.odb
	$(call RUN_PNR,flow/scan_stitch.tcl,4_scan_stitch)

$(PLACED_NETLIST): $(PNR_BUILD)/4_scan_stitch.odb ;

place: $(PNR_BUILD)/4_scan_stitch.odb

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

$(PNR_BUILD)/5_repair_design.sum: $(PNR_BUILD)/4_scan_stitch.sum FORCE
	$(call write_stamp,flow/repair_design.tcl $(PNR_COMMON),Placement|Repair at placement,$<)

$(PNR_BUILD)/5_repair_design.odb: $(PNR_BUILD)/5_repair_design.sum $(PNR_BUILD)/4_scan_stitch.odb
	$(call RUN_PNR,flow/repair_design.tcl,5_repair_design)

$(PNR_BUILD)/6_repair_timing.sum: $(PNR_BUILD)/5_repair_design.sum FORCE
	$(call write_stamp,flow/repair_timing.tcl $(PNR_COMMON),Repair at placement,$<)

$(PNR_BUILD)/6_repair_timing.odb: $(PNR_BUILD)/6_repair_timing.sum $(PNR_BUILD)/5_repair_design.odb
	$(call RUN_PNR,flow/repair_timing.tcl,6_repair_timing)

$(PNR_BUILD)/7_dplace.sum: $(PNR_BUILD)/6_repair_timing.sum FORCE
	$(call write_stamp,flow/dplace.tcl $(PNR_COMMON),Placement|Repair at placement,$<)

$(PNR_BUILD)/7_dplace.odb: $(PNR_BUILD)/7_dplace.sum $(PNR_BUILD)/6_repair_timing.odb
	$(call RUN_PNR,flow/dplace.tcl,7_dplace)

# The layout tool draws no pictures, so OpenROAD reads the DEF.
# $(call draw_layout,DEF,VIEW) draws the DEF as the target, with the layers
# that the settings give for VIEW (placed or routed).
draw_layout = QT_QPA_PLATFORM=offscreen PNR_IMAGE_DEF=$(1) PNR_IMAGE_VIEW=$(2) PNR_IMAGE=$@ \
    $(OPENROAD) -exit flow/image.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

$(PNR_BUILD)/catamaran_enc_placed.png: $(PNR_BUILD)/7_dplace.odb flow/image.tcl flow/settings.tcl
	$(call draw_layout,$(PNR_BUILD)/7_dplace.def,placed)

dplace: $(PNR_BUILD)/7_dplace.odb $(PNR_BUILD)/catamaran_enc_placed.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(PNR_BUILD)/7_dplace.def
CHECK_RUN  = PNR_CHECK_FLOORPLAN_DEF=$(PNR_BUILD)/1_floorplan.def PNR_CHECK_SPARE_DEF=$(PNR_BUILD)/2_spares.def \
             PNR_CHECK_SPARES_USED="$(CHECK_SPARES_USED)" PNR_CHECK_SETTINGS="$(CHECK_SETTINGS)" \
             PNR_CHECK_TARGETS="$(CHECK_TARGETS)" $(OPENROAD) -exit checks/check_floorplan.tcl

check-floorplan: $(PNR_BUILD)/7_dplace.odb $(PNR_BUILD)/catamaran_enc.bumps.toml
	PNR_CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN)
	@cmp -s $(PNR_BUILD)/catamaran_enc.bumps.toml $(BUMPS_TOML) \
	    || { echo "FAIL: $(BUMPS_TOML) differs from the floorplan's feed points (make bumps)"; exit 1; }
	@echo "pass: $(BUMPS_TOML) matches the floorplan"

# Each case edits the placed DEF, and the check must then fail for the
# reason that the case names on its first line.
CHECK_CASES := $(wildcard tests/cases/floorplan_*.tcl)

test-floorplan-check: $(PNR_BUILD)/7_dplace.odb
	@for case in $(CHECK_CASES); do \
	    name=$$(basename $$case .tcl); \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    PNR_CASE=$$case PNR_CASE_BASE=$(CHECK_DEF) PNR_CASE_DEF=$(PNR_BUILD)/$$name.def \
	        $(OPENROAD) -exit checks/apply_case.tcl > $(PNR_BUILD)/$$name.apply.log 2>&1 \
	        || { echo "FAIL: $$name could not be applied"; tail -n 5 $(PNR_BUILD)/$$name.apply.log; exit 1; }; \
	    if PNR_CHECK_DEF=$(PNR_BUILD)/$$name.def $(CHECK_RUN) > $(PNR_BUILD)/$$name.log 2>&1; then \
	        echo "FAIL: $$name passed the check"; exit 1; \
	    elif ! grep "^FAIL" $(PNR_BUILD)/$$name.log | grep -q -F -- "$$expect"; then \
	        echo "FAIL: $$name did not fail on '$$expect'"; grep "^FAIL" $(PNR_BUILD)/$$name.log | head -n 5; exit 1; \
	    else \
	        echo "PASS: $$name fails the check on '$$expect'"; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------

$(PNR_BUILD)/8_cts.sum: $(PNR_BUILD)/7_dplace.sum FORCE
	$(call write_stamp,flow/cts.tcl flow/hold_census.tcl $(PNR_COMMON),Clock tree|Repair at placement|Repair after the tree,$<)

$(PNR_BUILD)/8_cts.odb: $(PNR_BUILD)/8_cts.sum $(PNR_BUILD)/7_dplace.odb
	$(call RUN_PNR,flow/cts.tcl,8_cts)

$(PNR_BUILD)/9_groute.sum: $(PNR_BUILD)/8_cts.sum FORCE
	$(call write_stamp,flow/groute.tcl flow/hold_census.tcl $(PNR_COMMON),Clock tree|Global route|Repair at placement|Repair after the tree,$<)

$(PNR_BUILD)/9_groute.odb: $(PNR_BUILD)/9_groute.sum $(PNR_BUILD)/8_cts.odb
	$(call RUN_PNR,flow/groute.tcl,9_groute)

$(PNR_BUILD)/10_route.sum: $(PNR_BUILD)/9_groute.sum FORCE
	$(call write_stamp,flow/droute.tcl $(PNR_COMMON),Clock tree|Detailed route,$<)

$(PNR_BUILD)/10_route.odb: $(PNR_BUILD)/10_route.sum $(PNR_BUILD)/9_groute.odb
	$(call RUN_PNR,flow/droute.tcl,10_route)

$(PNR_BUILD)/11_eco.sum: $(PNR_BUILD)/10_route.sum FORCE
	$(call write_stamp,flow/eco.tcl flow/hold_census.tcl $(PNR_COMMON),Clock tree|Detailed route|ECO|Repair at placement|Repair after the tree,$<)

$(PNR_BUILD)/11_eco.odb: $(PNR_BUILD)/11_eco.sum $(PNR_BUILD)/10_route.odb
	$(call RUN_PNR,flow/eco.tcl,11_eco)

cts: $(PNR_BUILD)/8_cts.odb
groute: $(PNR_BUILD)/9_groute.odb
route: $(PNR_BUILD)/10_route.odb
eco: $(PNR_BUILD)/11_eco.odb

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

FINAL_DEF := $(PNR_BUILD)/final.def
FINAL_GDS := $(PNR_BUILD)/final.gds

$(PNR_BUILD)/12_final.sum: $(PNR_BUILD)/11_eco.sum FORCE
	$(call write_stamp,flow/final.tcl $(PNR_COMMON),Clock tree|Finish,$<)

# PNR_FINISHED names a folder whose final layout another flow made, such
# as the ECO, so that its views and checks are made from it as it stands.
ifdef PNR_FINISHED
$(FINAL_DEF) $(FINAL_GDS): ;
else
$(FINAL_DEF): $(PNR_BUILD)/12_final.sum $(PNR_BUILD)/11_eco.odb
	$(call RUN_PNR,flow/final.tcl,12_final)
endif

$(PNR_BUILD)/final.v $(PNR_BUILD)/final.odb $(PNR_BUILD)/final.spef: $(FINAL_DEF) ;

# The merge reads every LEF by its full path, because the technology file's
# own LEF list would count from the DEF's folder. The SRAM has no layout and
# stays a black box.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS        = $(abspath $(TECH_LEF)) $(CELL_LEFS) $(CELL_LEFS_SLVT) $(MACRO_LEF)
GDS_COMMAND     = $(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --lyt $(TECH_LYT) --lefs $(GDS_LEFS) \
                  --cells $(CELL_GDS) --black-boxes $(notdir $(basename $(MACRO_LEF))) \
                  --top catamaran_enc --out $(FINAL_GDS)

$(PNR_BUILD)/13_gds.sum: $(PNR_BUILD)/12_final.sum FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/gds.py $(TECH_LYT) $(TECH_LEF) $(CELL_GDS); echo '$(GDS_COMMAND)'; cat $<; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

ifndef PNR_FINISHED
$(FINAL_GDS): $(PNR_BUILD)/13_gds.sum $(FINAL_DEF)
	$(GDS_COMMAND) > $(PNR_BUILD)/13_gds.log 2>&1 || { tail -n 30 $(PNR_BUILD)/13_gds.log; exit 1; }
endif

$(PNR_BUILD)/catamaran_enc_routed.png: $(FINAL_DEF) flow/image.tcl flow/settings.tcl
	$(call draw_layout,$(FINAL_DEF),routed)

# The README picture colours the cells by unit and names the SRAMs. OpenROAD
# has eight fixed highlight colours and no legend, so KLayout draws it.
README_IMAGE_LEFS = $(CELL_LEFS) $(CELL_LEFS_SLVT) $(MACRO_LEF)

$(PNR_BUILD)/catamaran_enc_readme.png: $(FINAL_DEF) flow/image_readme.py
	$(KLAYOUT_PYTHON) flow/image_readme.py --def $(FINAL_DEF) --lefs $(README_IMAGE_LEFS) --out $@ \
	    > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

final: $(FINAL_DEF)
gds: $(FINAL_GDS)
image: $(PNR_BUILD)/catamaran_enc_placed.png $(PNR_BUILD)/catamaran_enc_routed.png \
       $(PNR_BUILD)/catamaran_enc_readme.png

# ----------------------------------------------------------------------------
# Hold census
# ----------------------------------------------------------------------------

# Hold slack by endpoint class at FF in the flow's own view and in each
# sign-off mode, and the hold cells by the class that they serve
CENSUS_MODES   := flow func shift
CENSUS_REPORTS := $(foreach mode,$(CENSUS_MODES),$(PNR_BUILD)/reports/census_$(mode).rpt)

$(PNR_BUILD)/reports/census_%.rpt: $(FINAL_DEF) flow/census.tcl flow/hold_census.tcl
	PNR_CENSUS_DB=$(PNR_BUILD)/final.odb PNR_CENSUS_SPEF=$(PNR_BUILD)/final.spef PNR_CENSUS_MODE=$* \
	    PNR_CENSUS_REPORT=$@ $(PNR) flow/census.tcl > $(PNR_BUILD)/census_$*.log 2>&1 \
	    || { tail -n 30 $(PNR_BUILD)/census_$*.log; exit 1; }

hold-census: $(CENSUS_REPORTS)

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Worst setup and hold slack of each port group, one corner a session, and
# the clock arrival at the sinks in the functional mode
PORT_SLACK_REPORTS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(PNR_BUILD)/reports/ports.$(mode).$(corner).rpt))

$(PNR_BUILD)/reports/ports.%.rpt: $(FINAL_DEF) flow/port_slack.tcl $(PNR_SDC) $(PNR_SDC_SHIFT)
	PNR_PORT_MODE=$(basename $*) PNR_PORT_CORNER=$(subst .,,$(suffix $*)) PNR_PORT_REPORT=$@ \
	    $(PNR) flow/port_slack.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

$(PNR_BUILD)/reports/ports.rpt: $(PORT_SLACK_REPORTS)
	{ head -n 1 $<; for report in $^; do awk 'NR > 1 && $$1 != "clock" && $$1 != "clk"' $$report; done; \
	  echo; grep -h '^clock ' $^ | head -n 1; grep -h '^clk ' $^; } > $@

port-slack: $(PNR_BUILD)/reports/ports.rpt

# ----------------------------------------------------------------------------
# Slack by pipeline edge
# ----------------------------------------------------------------------------

# Worst setup slack at SS into each edge of the pipeline, under the
# functional constraints as sign-off reads them
.PHONY: stage-slack

$(PNR_BUILD)/reports/stages.rpt: $(FINAL_DEF) flow/stage_slack.tcl $(PNR_SDC)
	@mkdir -p $(@D)
	PNR_STAGE_REPORT=$@ $(PNR) flow/stage_slack.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

stage-slack: $(PNR_BUILD)/reports/stages.rpt

# Figures that judge a floorplan on a placed or globally routed stage: the
# same-cycle address path, template read data, port edges, the SRAM clock
# pins' slew and the clock arrival, at SS
.PHONY: floorplan-paths
PATHS_STAGE ?= 9_groute

$(PNR_BUILD)/reports/plan_paths.%.rpt: $(PNR_BUILD)/%.odb flow/floorplan_paths.tcl
	@mkdir -p $(@D)
	PNR_PATHS_STAGE=$* PNR_PATHS_REPORT=$@ $(PNR) flow/floorplan_paths.tcl > $(basename $@).log 2>&1 \
	    || { tail -n 30 $(basename $@).log; exit 1; }

floorplan-paths: $(PNR_BUILD)/reports/plan_paths.$(PATHS_STAGE).rpt
	@cat $<

# ----------------------------------------------------------------------------
# Reach of the spare cells
# ----------------------------------------------------------------------------

# Setup slack at SS left at every endpoint after a change through the
# nearest spare gate, with the spare cells of REACH_DEF (the final DEF by
# default, a bad input otherwise)
REACH_DEF ?= $(FINAL_DEF)
.PHONY: check-spare-reach

check-spare-reach: $(FINAL_DEF) checks/spare_reach.tcl
	@mkdir -p $(PNR_BUILD)/reports
	@PNR_REACH_DEF=$(REACH_DEF) PNR_REACH_REPORT=$(PNR_BUILD)/reports/spare_reach$(if $(filter $(FINAL_DEF),$(REACH_DEF)),,_case).rpt \
	    $(PNR) checks/spare_reach.tcl > $(PNR_BUILD)/spare_reach.log 2>&1; status=$$?; \
	grep -E '^(spare reach|pass|FAIL)' $(PNR_BUILD)/spare_reach.log; \
	test $$status = 0 && grep -q '^pass' $(PNR_BUILD)/spare_reach.log

# ----------------------------------------------------------------------------
# Flow timer against sign-off
# ----------------------------------------------------------------------------

# The final layout's worst setup endpoints at SS and hold endpoints at FF in
# the flow's own view, joined with sign-off's slacks of the same endpoints
CORRELATE_SIGNOFF ?= build/signoff/catamaran_enc
.PHONY: correlation

$(PNR_BUILD)/reports/correlation.rpt: $(FINAL_DEF) flow/correlate.tcl flow/correlate.py \
                                      $(CORRELATE_SIGNOFF)/timing/func/SS/sta.tsv $(CORRELATE_SIGNOFF)/timing/func/FF/sta.tsv
	@mkdir -p $(@D)
	PNR_CORRELATE_DB=$(PNR_BUILD)/final.odb PNR_CORRELATE_SPEF=$(PNR_BUILD)/final.spef \
	    PNR_CORRELATE_OUT=$(PNR_BUILD)/reports/correlation.txt $(PNR) flow/correlate.tcl \
	    > $(PNR_BUILD)/reports/correlation.log 2>&1 || { tail -n 30 $(PNR_BUILD)/reports/correlation.log; exit 1; }
	python3 flow/correlate.py $(PNR_BUILD)/reports/correlation.txt $(CORRELATE_SIGNOFF)/timing/func/SS/sta.tsv \
	    $(CORRELATE_SIGNOFF)/timing/func/FF/sta.tsv > $@.new && mv $@.new $@; status=$$?; tail -n 3 $@*; exit $$status

correlation: $(PNR_BUILD)/reports/correlation.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF, named for them,
# serves every corner. Each mode's constraints are written self-contained
# from the committed ones on the final layout, one corner a session, and
# the timing models from the functional ones without their drivers.
VIEW_DIR        := $(PNR_BUILD)/views
VIEW_MODES      := func shift
VIEW_CORNERS    := ss tt ff
VIEW_EXTRACTION := $(basename $(notdir $(RCX_RULES)))
VIEW_SDCS       := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/catamaran_enc.$(mode).$(corner).sdc))
VIEW_FINAL      := $(PNR_BUILD)/final.odb $(PNR_BUILD)/final.spef
VIEW_FILES      := $(VIEW_DIR)/catamaran_enc.gds $(VIEW_DIR)/catamaran_enc.lef $(VIEW_DIR)/catamaran_enc.v \
                   $(VIEW_DIR)/catamaran_enc.$(VIEW_EXTRACTION).spef $(VIEW_SDCS) \
                   $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/catamaran_enc_$(corner).lib) \
                   $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/catamaran_enc_$(corner).model.sdc) \
                   $(VIEW_DIR)/catamaran_enc.scan_chains.txt

# Session corner of each view corner
view_session = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))

RUN_VIEW = PNR_VIEW_DIR=$(VIEW_DIR) $(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# The committed SDCs source the sign-off installation's SDC procedures, which pick the reference
# pin of the port budgets, so a change there rewrites them. The stem is
# the mode and the view corner.
$(VIEW_DIR)/catamaran_enc.%.sdc: flow/view_sdc.tcl /opt/signoff/sdc.tcl $(VIEW_FINAL) \
                                 $(PNR_SDC) $(PNR_SDC_SHIFT)
	@mkdir -p $(@D)
	$(call RUN_VIEW,PNR_VIEW_SOURCE_SDC=$(call mode_sdc,$(basename $*)) \
	    PNR_VIEW_CORNER=$(call view_session,$(subst .,,$(suffix $*))) PNR_VIEW_SDC=$@,flow/view_sdc.tcl,$(VIEW_DIR)/$*.sdc.log)

$(VIEW_DIR)/catamaran_enc_%.model.sdc: $(VIEW_DIR)/catamaran_enc.func.%.sdc
	{ echo "# Generated by make views from $(<F) without its set_driving_cell lines"; \
	  grep -v '^ *set_driving_cell' $<; } > $@

$(VIEW_DIR)/catamaran_enc_%.lib: $(VIEW_DIR)/catamaran_enc_%.model.sdc flow/views.tcl $(VIEW_FINAL)
	$(call RUN_VIEW,PNR_VIEW_CORNER=$(call view_session,$*) PNR_VIEW_SDC=$<,flow/views.tcl,$(VIEW_DIR)/$*.log)

$(VIEW_DIR)/catamaran_enc.lef: $(PNR_BUILD)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call RUN_VIEW,,flow/abstract.tcl,$(VIEW_DIR)/lef.log)

$(VIEW_DIR)/catamaran_enc.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/catamaran_enc.v: $(PNR_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The view carries no build date, so that it repeats byte for byte.
$(VIEW_DIR)/catamaran_enc.$(VIEW_EXTRACTION).spef: $(PNR_BUILD)/final.spef
	@mkdir -p $(@D)
	sed 's/^\*DATE .*/*DATE ""/' $< > $@

$(VIEW_DIR)/catamaran_enc.scan_chains.txt: $(PNR_BUILD)/final.v flow/scan_view.py checks/scan_chains.py
	@mkdir -p $(@D)
	python3 flow/scan_view.py --netlist $< --top catamaran_enc \
	    --models $(CHECKS_CELL_MODELS) $(CHECKS_RAM_MODEL) $(SCAN_SPARES) --out $@

release-views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Check of the generated SDCs
# ----------------------------------------------------------------------------

.PHONY: check-view-sdc

VIEW_CHECK_DIR     ?= build/checks/view_sdc
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_TIME    := 900
STA                ?= sta

# $(call view_sdc_check,SDC_DIR,DIR,MODES,CORNERS) reads each mode's SDC
# from SDC_DIR back in OpenSTA, times the port paths of the final layout
# under it and under the committed SDC, one session for each corner and
# side, and compares the two in DIR/view_sdc.rpt.
view_sdc_check = rm -rf $(2) && mkdir -p $(2) && \
    for mode in $(3); do \
        for corner in $(4); do \
            view=$$(echo $$corner | sed 's/slow/ss/; s/typical/tt/; s/fast/ff/'); \
            PNR_CHECK_SDC=$(1)/catamaran_enc.$$mode.$$view.sdc timeout $(VIEW_CHECK_TIME) \
                $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit checks/view_sdc_readback.tcl \
                > $(2)/$$mode.$$corner.readback.log 2>&1; echo $$? > $(2)/$$mode.$$corner.readback.status; \
            for side in committed generated; do \
                sdc=$(PNR_SDC); test $$mode = func || sdc=$(PNR_SDC_SHIFT); \
                test $$side = committed || sdc=$(1)/catamaran_enc.$$mode.$$view.sdc; \
                stem=$(2)/$$mode.$$corner.$$side; \
                PNR_CHECK_SDC=$$sdc PNR_CHECK_CORNER=$$corner PNR_CHECK_REPORT=$$stem.rpt \
                    timeout $(VIEW_CHECK_TIME) $(PNR) checks/view_sdc_paths.tcl > $$stem.log 2>&1; \
                echo $$? > $$stem.status; \
            done; \
        done; \
    done; \
    python3 checks/compare_view_sdc.py --dir $(2) --sdc-dir $(1) --modes $(3) --corners $(4) \
        --report $(2)/view_sdc.rpt

check-view-sdc: $(VIEW_SDCS) $(VIEW_FINAL) $(PNR_BUILD)/final.v
	@$(call view_sdc_check,$(VIEW_DIR),$(VIEW_CHECK_DIR),$(VIEW_MODES),$(VIEW_CHECK_CORNERS))

# ----------------------------------------------------------------------------
# Own target checks and sign-off
# ----------------------------------------------------------------------------

include checks/targets.mk

# Every release's layout is brought up to date first, one after another:
# release 1.0 through the GDS, the 1.1 ECO on it, the grade and its
# spare-cell layout from the grade's synthesis, the metal-only change on
# that, and the compact outline and its low-power release from their own
# syntheses. The sign-off command then runs whole on each configuration,
# three runs side by side (1.0, 1.1 then 1.6; 1.2 then 1.3; 1.4 then 1.5),
# while the project's own
# checks, the hand-off views, the hold census, the port-slack report and
# the pictures of every release run beside them, whatever the verdicts.
# The command keeps a recipe line of its own, apart from $(MAKE), so that
# make -n never starts it.
SIGNOFF_CONFIG := signoff/catamaran_enc.toml
SIGNOFF_LOGS   := build/signoff/logs

.PHONY: signoff layouts base-checks all-checks
# SIGNOFF_ARGS takes further options of each run, such as --record.
SIGNOFF_ARGS ?= -j 4

layouts: $(FINAL_GDS) $(FINAL_DEF) $(PNR_BUILD)/final.v
	@$(MAKE) --no-print-directory eco-gds
	@$(MAKE) --no-print-directory grade-gds
	@$(MAKE) --no-print-directory spare-gds
	@$(MAKE) --no-print-directory metal-gds metal-syn
	@$(MAKE) --no-print-directory compact-gds
	@$(MAKE) --no-print-directory lowpower-gds

base-checks: $(FINAL_GDS) $(FINAL_DEF) $(PNR_BUILD)/final.v
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DEF) check-scan check-reset-x \
	    check-targets check-view-sdc test-view-sdc-check release-views hold-census port-slack stage-slack image

# $(call signoff_run,CONFIG,NAME) runs the command on CONFIG and keeps its
# output and exit status under SIGNOFF_LOGS/NAME. SIGNOFF_SPARE_ARGS,
# SIGNOFF_METAL_ARGS, SIGNOFF_COMPACT_ARGS and SIGNOFF_LOWPOWER_ARGS add
# options to release 1.3's, 1.4's, 1.5's or 1.6's run alone, such as
# --record, because the runs side by side must not write runs/signoff.csv
# at once.
SIGNOFF_SPARE_ARGS ?=
SIGNOFF_METAL_ARGS ?=
SIGNOFF_COMPACT_ARGS ?=
SIGNOFF_LOWPOWER_ARGS ?=
signoff_run = signoff run $(1) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(2).log 2>&1; \
    echo $$? > $(SIGNOFF_LOGS)/$(2).status; echo "$(2): $$(tail -n 1 $(SIGNOFF_LOGS)/$(2).log)"

# $(call checks_run,TARGET,NAME) runs one release's own checks likewise.
checks_run = $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(2).log 2>&1; \
    echo $$? > $(SIGNOFF_LOGS)/$(2).status; echo "$(2): exit $$(cat $(SIGNOFF_LOGS)/$(2).status)"

SIGNOFF_PARTS := base eco grade spare metal compact lowpower base-checks eco-checks grade-checks spare-checks \
                 metal-checks compact-checks lowpower-checks

signoff: layouts
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@{ $(call signoff_run,$(SIGNOFF_CONFIG),base); $(call signoff_run,$(ECO_SIGNOFF_CONFIG),eco); \
	  $(call signoff_run,$(LOWPOWER_SIGNOFF_CONFIG) $(SIGNOFF_LOWPOWER_ARGS),lowpower); } & \
	{ $(call signoff_run,$(GRADE_SIGNOFF_CONFIG),grade); \
	  $(call signoff_run,$(SPARE_SIGNOFF_CONFIG) $(SIGNOFF_SPARE_ARGS),spare); } & \
	{ $(call signoff_run,$(METAL_SIGNOFF_CONFIG) $(SIGNOFF_METAL_ARGS),metal); \
	  $(call signoff_run,$(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_COMPACT_ARGS),compact); } & \
	{ $(call checks_run,base-checks,base-checks); $(call checks_run,eco-checks,eco-checks); \
	  $(call checks_run,grade-checks,grade-checks); $(call checks_run,spare-checks,spare-checks); \
	  $(call checks_run,metal-checks,metal-checks); $(call checks_run,compact-checks,compact-checks); \
	  $(call checks_run,lowpower-checks,lowpower-checks); } ; \
	wait
	@failed=0; for part in $(SIGNOFF_PARTS); do \
	    status=$$(cat $(SIGNOFF_LOGS)/$$part.status 2> /dev/null || echo missing); \
	    echo "signoff: $$part exit $$status"; test "$$status" = 0 || failed=1; \
	done; test $$failed = 0

# ----------------------------------------------------------------------------
# Workload power of a stage
# ----------------------------------------------------------------------------

# The layout tool's power report at TT on a placed or routed stage, with
# the workload's activity from a sign-off run (POWER_ACTIVITY)
.PHONY: power-estimate
POWER_STAGE    ?= 9_groute
POWER_ACTIVITY ?= build/signoff/catamaran_enc_compact/activity/activity.tcl

power-estimate: $(PNR_BUILD)/$(POWER_STAGE).odb flow/power_estimate.tcl
	@mkdir -p $(PNR_BUILD)/reports
	PNR_POWER_STAGE=$(POWER_STAGE) PNR_POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    PNR_POWER_REPORT=$(PNR_BUILD)/reports/power.$(POWER_STAGE).rpt $(PNR) flow/power_estimate.tcl \
	    > $(PNR_BUILD)/reports/power.$(POWER_STAGE).log 2>&1 || { tail -n 30 $(PNR_BUILD)/reports/power.$(POWER_STAGE).log; exit 1; }
	@sed -n '1,20p' $(PNR_BUILD)/reports/power.$(POWER_STAGE).rpt

# Power by class, unit, clock gate and hold cell from a sign-off run's
# power check on the final layout (POWER_SIGNOFF, the release's own run)
.PHONY: power-breakdown
POWER_SIGNOFF ?= $(CORRELATE_SIGNOFF)

power-breakdown: flow/power_breakdown.py
	@mkdir -p $(PNR_BUILD)/reports
	python3 flow/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(PNR_BUILD)/final.v \
	    --before-eco $(PNR_BUILD)/10_route.v --out $(PNR_BUILD)/reports/power_breakdown.rpt
