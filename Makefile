# ============================================================================
# Makefile
# Build targets of catamaran_enc
# ============================================================================

TOP := catamaran_enc

.DEFAULT_GOAL := all

RTL_FILES  = $(sort $(wildcard rtl/*.sv))
SDC_FUNC  := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc

SYN_DIR     := build/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).v

include flow/platform.mk
include tools/tools.mk

.PHONY: all tech check-tech syn equivalence test versions tools-present clean-tech clean-syn clean-eq FORCE
.DELETE_ON_ERROR:

all: syn

# The layout stages, written separately; they define PLACED_NETLIST.
include flow/pnr.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call update_stamp,STAMP,FILES,COMMAND) writes the digest of the command
# and of the files' content, and touches STAMP only when it differs. A stage
# that depends on its stamp is redone when its inputs change, not when their
# dates do.
# The scratch file carries the shell's process number, because CI runs two
# makes side by side that stamp the same shared stages.
update_stamp = mkdir -p $(dir $(1)) && \
    { printf '%s\n' '$(strip $(3))'; sha256sum $(2); } > $(1).new.$$$$ && \
    if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

# ----------------------------------------------------------------------------
# Seven-metal technology
# ----------------------------------------------------------------------------

TECH_COMMAND = tclsh flow/trim_technology.tcl $(KIT_DIR) $(TECH_DIR)
TECH_CHECK   = tclsh flow/trim_technology.tcl -check $(KIT_TECH_LEF) $(TECH_LEF)

tech: $(TECH_LEF)

$(TECH_DIR)/inputs.sha256: FORCE
	@$(call update_stamp,$@,$(KIT_TECH_SOURCES) flow/trim_technology.tcl,$(TECH_COMMAND))

$(TECH_LEF): $(TECH_DIR)/inputs.sha256
	$(TECH_COMMAND)
	$(TECH_CHECK)

$(filter-out $(TECH_LEF),$(TECH_VIEWS)): $(TECH_LEF)

check-tech: $(TECH_LEF)
	$(TECH_CHECK)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYN_INPUTS = $(RTL_FILES) $(SDC_FUNC) $(SYN_SCRIPT) /opt/signoff/sdc.tcl \
             $(LIBS_SS) $(MACRO_LIB) $(TECH_LEF) $(TECH_SET_RC) $(CELL_LEFS) $(MACRO_LEF)

syn: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha256: FORCE $(TECH_LEF)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	@$(call update_stamp,$@,$(SYN_INPUTS),$(SYN_COMMAND) $(SYN_VERSION))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	$(SYN_COMMAND) > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYN_DIR)/synth.log || true
	@cat $(SYN_DIR)/reports/counts.txt

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

# The default is the last netlist of the flow through placement, which
# flow/pnr.mk names as PLACED_NETLIST, else the synthesized one.
EQ_NETLIST ?= $(or $(PLACED_NETLIST),$(SYN_NETLIST))
EQ_DIR     := build/eq
EQ_IN      := $(EQ_DIR)/in
EQ_LIBS     = $(LIBS_SS) $(LIBS_SS_SLVT) $(MACRO_LIB)
EQ_INPUTS   = $(EQ_NETLIST) $(RTL_FILES) $(EQ_LIBS) $(SYN_NETLIST) $(EQ_TOOL_FILES)

equivalence: $(EQ_DIR)/equivalent.txt

$(EQ_DIR)/inputs.sha256: FORCE $(EQ_NETLIST) $(SYN_NETLIST)
	@$(call update_stamp,$@,$(EQ_INPUTS),$(EQ_REF_COMMAND) $(EQ_PREPARE_COMMAND))

$(EQ_DIR)/equivalent.txt: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_IN) $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/check.log
	mkdir -p $(EQ_IN)
	$(EQ_REF_COMMAND) > $(EQ_DIR)/ref.log 2>&1 || { tail -30 $(EQ_DIR)/ref.log; exit 1; }
	$(EQ_PREPARE_COMMAND)
	( $(EQ_COMMAND) ) > $(EQ_DIR)/run.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/run.log; \
	    test $$status -eq 0 || { echo "equivalence check exit $$status on $(EQ_NETLIST)"; exit 1; }
	echo "$(EQ_NETLIST)" > $@

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

TB_TOP  := enc_tb
TB_LIST ?= tb/bench.f
TB_DIR  ?= build/tb
TB_SIM  := $(TB_DIR)/verilator/$(TB_TOP)_sim

# The runs and the clock period are those that sign-off takes from design.json.
DESIGN_JSON ?= design.json
TB_RUNS   = python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"], sep="\n")'
TB_PERIOD = $(shell python3 -c 'import json; print("%g" % json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
TB_FILES  = $(shell grep -v '^[-+]' $(TB_LIST))

VERILATOR       := verilator
VERILATOR_BUILD  = $(VERILATOR) --binary --timing -Wno-fatal -f $(TB_LIST) --top-module $(TB_TOP) \
                   -Mdir $(TB_DIR)/verilator -o $(TB_TOP)_sim -j $(TOOL_THREADS)

$(TB_DIR)/verilator/inputs.sha256: FORCE
	@$(call update_stamp,$@,$(TB_LIST) $(TB_FILES),$(VERILATOR_BUILD) $(shell $(VERILATOR) --version))

$(TB_SIM): $(TB_DIR)/verilator/inputs.sha256
	$(VERILATOR_BUILD) > $(TB_DIR)/verilator/build.log 2>&1 || { tail -30 $(TB_DIR)/verilator/build.log; exit 1; }

# Every run goes through both simulators. A run passes when it exits 0, its
# last line is BENCH PASS and no line says BENCH FAIL. Verilator's own closing
# report, whose lines begin with a dash, is left out of that.
test: $(TB_SIM)
	@mkdir -p $(TB_DIR)/logs
	@$(TB_RUNS) > $(TB_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	    for simulator in verilator $(SIMULATOR_NAME); do \
	        log=$(TB_DIR)/logs/$$simulator.$$name.log; \
	        if [ $$simulator = verilator ]; then \
	            $(TB_SIM) $$plusargs +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	        else \
	            $(TB_SIMULATOR) $$plusargs +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	        fi; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); echo "PASS $$simulator $$plusargs"; \
	        else \
	            failed=$$((failed + 1)); echo "FAIL $$simulator $$plusargs (exit $$status, $$log)"; \
	        fi; \
	    done; \
	done < $(TB_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

versions:
	@$(TOOL_VERSIONS)

clean-tech:
	rm -rf $(TECH_DIR)

clean-syn:
	rm -rf $(SYN_DIR)

clean-eq:
	rm -rf $(EQ_DIR)

include checks/checks.mk
include flow/eco.mk
include flow/grade.mk
include flow/spare.mk
include flow/metal.mk
include checks/metal_gds.mk
include flow/compact.mk
include flow/lowpower.mk
