# ============================================================================
# misspelled_port.sdc : port constraints with one misspelled bus
# ============================================================================

source constraints/ctu_port.sdc

set_output_delay {*}$outside -max 380 [get_ports {phy_tx_dat[*]}]
