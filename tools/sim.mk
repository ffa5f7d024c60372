# ============================================================================
# sim.mk : simulator commands
# ============================================================================

# $(call run_sim,FILE_LIST,TOP,SEED,PLUSARGS)
run_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(4)

# The simulator's own lines in a run log, which the bench verdict leaves aside
# (its warning summary can come after the testbench's last line).
SIM_OWN_LINES := -e '^poppy: '

# Netlists run from X with the platform's cell models and no timing.
# $(call run_netlist_sim,FILE_LIST,TOP,PLUSARGS)
run_netlist_sim = $(SIM_EXE) sim -nospecify -f $(1) --top $(2) $(3)
