# Scheduler partition: the specification's limits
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

# Outline at RTL freeze: 85.914 x 64.800 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 5568.0
