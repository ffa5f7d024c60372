# ============================================================================
# ctu_power.toml : bump feed points of the top grid
# ============================================================================
# Written by flow/ctu/power.tcl from the floorplan; do not edit by hand.
[power]
sources.VDD = [["M9", 42.808, 20.000], ["M9", 42.808, 60.000], ["M9", 82.808, 20.000], ["M9", 82.808, 60.000], ["M9", 122.808, 20.000], ["M9", 122.808, 60.000], ["M9", 162.808, 20.000], ["M9", 162.808, 60.000], ["M9", 202.808, 20.000], ["M9", 202.808, 60.000], ["M9", 242.808, 20.000], ["M9", 242.808, 60.000], ["M9", 282.808, 20.000], ["M9", 282.808, 60.000], ["M9", 322.808, 20.000], ["M9", 322.808, 60.000], ["M9", 362.808, 20.000], ["M9", 362.808, 60.000], ["M9", 402.808, 20.000], ["M9", 402.808, 60.000], ["M9", 442.808, 20.000], ["M9", 442.808, 60.000], ["M9", 482.808, 20.000], ["M9", 482.808, 60.000], ["M9", 522.808, 20.000], ["M9", 522.808, 60.000]]
sources.VSS = [["M9", 22.808, 40.000], ["M9", 22.808, 80.000], ["M9", 62.808, 40.000], ["M9", 62.808, 80.000], ["M9", 102.808, 40.000], ["M9", 102.808, 80.000], ["M9", 142.808, 40.000], ["M9", 142.808, 80.000], ["M9", 182.808, 40.000], ["M9", 182.808, 80.000], ["M9", 222.808, 40.000], ["M9", 222.808, 80.000], ["M9", 262.808, 40.000], ["M9", 262.808, 80.000], ["M9", 302.808, 40.000], ["M9", 302.808, 80.000], ["M9", 342.808, 40.000], ["M9", 342.808, 80.000], ["M9", 382.808, 40.000], ["M9", 382.808, 80.000], ["M9", 422.808, 40.000], ["M9", 422.808, 80.000], ["M9", 462.808, 40.000], ["M9", 462.808, 80.000], ["M9", 502.808, 40.000], ["M9", 502.808, 80.000]]
