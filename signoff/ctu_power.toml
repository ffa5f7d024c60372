# ============================================================================
# ctu_power.toml : bump feed points of the top grid
# ============================================================================
# Written by flow/ctu/power.tcl from the floorplan; do not edit by hand.
[power]
sources.VDD = [["M9", 42.872, 20.000], ["M9", 42.872, 60.000], ["M9", 82.872, 20.000], ["M9", 82.872, 60.000], ["M9", 122.872, 20.000], ["M9", 122.872, 60.000], ["M9", 162.872, 20.000], ["M9", 162.872, 60.000], ["M9", 202.872, 20.000], ["M9", 202.872, 60.000], ["M9", 242.872, 20.000], ["M9", 242.872, 60.000], ["M9", 282.872, 20.000], ["M9", 282.872, 60.000], ["M9", 322.872, 20.000], ["M9", 322.872, 60.000], ["M9", 362.872, 20.000], ["M9", 362.872, 60.000], ["M9", 402.872, 20.000], ["M9", 402.872, 60.000], ["M9", 442.872, 20.000], ["M9", 442.872, 60.000], ["M9", 482.872, 20.000], ["M9", 482.872, 60.000]]
sources.VSS = [["M9", 22.872, 40.000], ["M9", 22.872, 80.000], ["M9", 62.872, 40.000], ["M9", 62.872, 80.000], ["M9", 102.872, 40.000], ["M9", 102.872, 80.000], ["M9", 142.872, 40.000], ["M9", 142.872, 80.000], ["M9", 182.872, 40.000], ["M9", 182.872, 80.000], ["M9", 222.872, 40.000], ["M9", 222.872, 80.000], ["M9", 262.872, 40.000], ["M9", 262.872, 80.000], ["M9", 302.872, 40.000], ["M9", 302.872, 80.000], ["M9", 342.872, 40.000], ["M9", 342.872, 80.000], ["M9", 382.872, 40.000], ["M9", 382.872, 80.000], ["M9", 422.872, 40.000], ["M9", 422.872, 80.000], ["M9", 462.872, 40.000], ["M9", 462.872, 80.000], ["M9", 502.872, 40.000], ["M9", 502.872, 80.000]]
