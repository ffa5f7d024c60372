# Port partition: the specification's limits
kind = "block"
kit  = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Queue macros, at the memory team's figure
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Outline at RTL freeze: 105.786 x 98.280 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max    = 10397.0
