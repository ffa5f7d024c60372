# ============================================================================
# ctu_power.toml : bump feed points of the top grid
# ============================================================================
# Written by flow/ctu/power.tcl from the floorplan; do not edit by hand.
[power]
sources.VDD = [["M9", 29.440, 20.000], ["M9", 29.440, 60.000], ["M9", 69.440, 20.000], ["M9", 69.440, 60.000], ["M9", 109.440, 20.000], ["M9", 109.440, 60.000], ["M9", 149.440, 20.000], ["M9", 149.440, 60.000], ["M9", 189.440, 20.000], ["M9", 189.440, 60.000], ["M9", 229.440, 20.000], ["M9", 229.440, 60.000], ["M9", 269.440, 20.000], ["M9", 269.440, 60.000], ["M9", 309.440, 20.000], ["M9", 309.440, 60.000], ["M9", 349.440, 20.000], ["M9", 349.440, 60.000], ["M9", 389.440, 20.000], ["M9", 389.440, 60.000], ["M9", 429.440, 20.000], ["M9", 429.440, 60.000], ["M9", 469.440, 20.000], ["M9", 469.440, 60.000], ["M9", 509.440, 20.000], ["M9", 509.440, 60.000], ["M9", 549.440, 20.000], ["M9", 549.440, 60.000]]
sources.VSS = [["M9", 49.440, 40.000], ["M9", 49.440, 80.000], ["M9", 89.440, 40.000], ["M9", 89.440, 80.000], ["M9", 129.440, 40.000], ["M9", 129.440, 80.000], ["M9", 169.440, 40.000], ["M9", 169.440, 80.000], ["M9", 209.440, 40.000], ["M9", 209.440, 80.000], ["M9", 249.440, 40.000], ["M9", 249.440, 80.000], ["M9", 289.440, 40.000], ["M9", 289.440, 80.000], ["M9", 329.440, 40.000], ["M9", 329.440, 80.000], ["M9", 369.440, 40.000], ["M9", 369.440, 80.000], ["M9", 409.440, 40.000], ["M9", 409.440, 80.000], ["M9", 449.440, 40.000], ["M9", 449.440, 80.000], ["M9", 489.440, 40.000], ["M9", 489.440, 80.000], ["M9", 529.440, 40.000], ["M9", 529.440, 80.000]]
