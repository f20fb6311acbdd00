# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

# Runs stay at a fixed thread count, so that results and run times compare.
TOOL_THREADS := 8

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYN_SCRIPT  := tools/synth.tcl
SYN_VERSION  = $(shell $(GATESYN) --version)

# $(call syn_command,DIR,RTL) synthesizes the RTL files into DIR with the
# release's script and settings.
syn_command = $(GATESYN) --run-record $(1)/run.json $(SYN_SCRIPT) \
    -top $(TOP) -out $(1) -sdc $(SDC_FUNC) -threads $(TOOL_THREADS) \
    -rtl "$(2)" -libs "$(LIBS_SS)" -macro_libs "$(MACRO_LIB)" \
    -lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" -rc $(TECH_SET_RC) \
    -dont_use "$(CELL_DONT_USE)"

SYN_COMMAND = $(call syn_command,$(SYN_DIR),$(RTL_FILES))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(PNR) SCRIPT runs one stage script of the layout flow and exits.
PNR = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# The stages add laypnr's own options from this file.
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(TB_SIMULATOR) PLUSARGS runs the testbench once, in four states, beside
# Verilator's two-state run; SIMULATOR_NAME labels its logs.
SIMULATOR_NAME := poppy
TB_SIMULATOR = $(POPPY) sim --threads $(TOOL_THREADS) --cache $(TB_DIR)/poppy \
    -f $(TB_LIST) --top $(TB_TOP) --seed 1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_TOOL_FILES := tools/eqcheck.job tools/eqcheck_prepare.tcl

# The reference is the RTL without the scan outputs, which the RTL ties low
# and the layout connects to the chain ends.
EQ_REMOVED_PORTS := scan_out

EQ_REF_COMMAND = $(GATESYN) ref --top $(TOP) --threads $(TOOL_THREADS) \
    $(foreach library,$(EQ_LIBS),--lib $(library)) \
    $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
    --findings $(EQ_IN)/ref.findings -o $(EQ_IN)/ref.v $(RTL_FILES)

# The netlist copy loses the same ports, and the job file is filled in.
EQ_PREPARE_COMMAND = tclsh tools/eqcheck_prepare.tcl -top $(TOP) -netlist $(EQ_NETLIST) \
    -dir $(EQ_DIR) -template tools/eqcheck.job -threads $(TOOL_THREADS) \
    -ports "$(EQ_REMOVED_PORTS)" -libs "$(abspath $(EQ_LIBS))" -stages $(SYN_DIR)/stages

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with the inputs one level below.
EQ_COMMAND = cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
