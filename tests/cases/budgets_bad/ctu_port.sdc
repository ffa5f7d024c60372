# ============================================================================
# ctu_port.sdc : port budgets with pop_valid raised past its arrival
# ============================================================================

# Minimum budgets, derived by scripts/partition_budgets.py
# pop_valid raised from 2 to 150 ps, later than every copy's arrival
set_input_delay  {*}$outside -min 150  [get_ports {pop_valid}]
set_input_delay  {*}$outside -min 1    [get_ports {tx_beat_data[*]}]
set_input_delay  {*}$outside -min -18  [get_ports {phy_rx_data[*]}]
# End of derived budgets
