# ============================================================================
# ctu_power.toml : bump feed points of the top grid
# ============================================================================
# Written by flow/ctu/power.tcl from the floorplan; do not edit by hand.
[power]
sources.VDD = [["M9", 48.272, 20.000], ["M9", 48.272, 60.000], ["M9", 88.272, 20.000], ["M9", 88.272, 60.000], ["M9", 128.272, 20.000], ["M9", 128.272, 60.000], ["M9", 168.272, 20.000], ["M9", 168.272, 60.000], ["M9", 208.272, 20.000], ["M9", 208.272, 60.000], ["M9", 248.272, 20.000], ["M9", 248.272, 60.000], ["M9", 288.272, 20.000], ["M9", 288.272, 60.000], ["M9", 328.272, 20.000], ["M9", 328.272, 60.000], ["M9", 368.272, 20.000], ["M9", 368.272, 60.000], ["M9", 408.272, 20.000], ["M9", 408.272, 60.000], ["M9", 448.272, 20.000], ["M9", 448.272, 60.000], ["M9", 488.272, 20.000], ["M9", 488.272, 60.000]]
sources.VSS = [["M9", 28.272, 40.000], ["M9", 28.272, 80.000], ["M9", 68.272, 40.000], ["M9", 68.272, 80.000], ["M9", 108.272, 40.000], ["M9", 108.272, 80.000], ["M9", 148.272, 40.000], ["M9", 148.272, 80.000], ["M9", 188.272, 40.000], ["M9", 188.272, 80.000], ["M9", 228.272, 40.000], ["M9", 228.272, 80.000], ["M9", 268.272, 40.000], ["M9", 268.272, 80.000], ["M9", 308.272, 40.000], ["M9", 308.272, 80.000], ["M9", 348.272, 40.000], ["M9", 348.272, 80.000], ["M9", 388.272, 40.000], ["M9", 388.272, 80.000], ["M9", 428.272, 40.000], ["M9", 428.272, 80.000], ["M9", 468.272, 40.000], ["M9", 468.272, 80.000], ["M9", 508.272, 40.000], ["M9", 508.272, 80.000]]
