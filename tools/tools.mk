# ============================================================================
# tools.mk : tool commands, paths and thread count
# ============================================================================

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------
SYNTH_EXE   ?= gatesyn
LAYOUT_EXE  ?= laypnr
SIM_EXE     ?= poppy
EQUIV_EXE   ?= eqcheck

# Runs repeat exactly only at a fixed thread count.
THREADS     := 8

TOOLS_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The flow's dont-use list, scan flops (added after the floorplan) and every
# clock gate but ICGx1.
SYNTH_DONT_USE = $(DONT_USE) SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

# $(call run_synth,TOP,FILE_LIST,SDC,NETLIST,REPORT_DIR,LOG)
run_synth = SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) \
            SYNTH_REPORT_DIR=$(5) THREADS=$(THREADS) \
            SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
            SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_RESET=$(SYNTH_RESET) \
            SIGNOFF_MODE=func \
            $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl > $(6) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The tree builder trades skew for setup unless it is bounded. The top
# balances the partitions to 20 ps, so the tree keeps within 30.
CTS_TOOL_ARGS := -max_skew 30

# $(call run_layout,SCRIPT,LOG)
run_layout = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
             $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Flat timing across the levels, run from the project's root with the
# settings of scripts/flat_timing.tcl in the environment.
FLAT_TIMING = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
# This rule must not become the default goal of the including makefile.
including_goal := $(.DEFAULT_GOAL)

tool-versions:
	@$(SYNTH_EXE) --version
	@$(LAYOUT_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

# Every tool that the flow, the testbench and the checks call.
tool-check:
	@missing=0; \
	for tool in make python3 $(SYNTH_EXE) $(LAYOUT_EXE) $(SIM_EXE) $(EQUIV_EXE) signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; missing=1; }; \
	done; \
	exit $$missing

.PHONY: tool-versions tool-check

.DEFAULT_GOAL := $(including_goal)
