# Incheon-CTU top level: the specification's limits
kind = "block"
kit  = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func"]
period_ns      = 10.0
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

# Port budgets by interface
[[timing.port]]
name      = ["phy*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["dom_en"]
modes     = ["func"]
output_ns = [0.0, 0.55]
load_ff   = 10.0

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_pstrb", "apb_pprot",
             "apb_prdata", "apb_pready", "apb_pslverr"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Outline at RTL freeze: 545.616 x 110.700 um strip
[[goal]]
figure = "die_area_um2"
max    = 60400.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_port_gbps"
min    = 112.0

[[goal]]
figure = "bench_enable_latency_cycles"
max    = 13

[[goal]]
figure = "bench_credit_latency_cycles"
max    = 10
