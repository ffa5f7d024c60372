# ============================================================================
# ctu_sched.sdc : scheduler budgets as derived for release 1.1
# ============================================================================

# Minimum budgets, derived by scripts/partition_budgets.py
set_input_delay  {*}$outside -min -11  [get_ports {port_holds[*]}]
set_input_delay  {*}$outside -min -18  [get_ports {fab_in_valid[*]}]
# End of derived budgets
