# ============================================================================
# sim.mk : simulator commands
# ============================================================================

# $(call run_sim,FILE_LIST,TOP,SEED,PLUSARGS)
run_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(4)

# Netlists run from X with the platform's cell models and no timing.
# $(call run_netlist_sim,FILE_LIST,TOP,PLUSARGS)
run_netlist_sim = $(SIM_EXE) sim -nospecify -f $(1) --top $(2) $(3)
