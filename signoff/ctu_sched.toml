# ============================================================================
# ctu_sched.toml : sign-off of the scheduler partition
# ============================================================================
include = "signoff/ctu_sched.limits.toml"
design  = "designs/ctu_sched.json"

[files]
synth = "build/ctu_sched/synth.v"
def   = "build/ctu_sched/final.def"
gds   = "build/ctu_sched/final.gds"

# The queue macros stand only in the ports, which the testbench simulates
# around this partition.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctu_sched.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctu_sched.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# The fabric pins get the die budget plus the short wire across the north
# channel, and fab_out_ready also the clock OCV between the top's reference
# register and the scheduler's registers. port_holds gets its release-path share, the pops
# theirs, and every other pin the 20/20/60 split between partitions.
[[timing.port]]
name      = ["fab_out_ready"]
input_ns  = [0.0, 0.54]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fab_*"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["dom_en"]
output_ns = [0.0, 0.58]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = ["port_holds"]
input_ns = [0.0, 0.23]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["port_pop_valid", "port_pop_domain"]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Inputs driven by the other partition carry the minimum budgets derived
# from its fast view, up to 9 ps. make check-budgets holds each of
# them to the earliest arrival in flat timing across both levels.
[[timing.port]]
name     = ["port_rx_beat_valid", "port_rx_beat_data", "port_tx_beat_ready", "port_credit_avail"]
input_ns = [0.009, 0.4]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name       = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 80.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode", "port_rx_beat_data[116]", "port_rx_beat_data[117]", "port_rx_beat_data[244]",
          "port_rx_beat_data[245]", "port_rx_beat_data[372]", "port_rx_beat_data[373]", "port_rx_beat_data[500]",
          "port_rx_beat_data[501]", "fab_in_data[127]", "fab_in_data[255]", "fab_in_data[383]", "fab_in_data[511]"]
reason = "the scheduler has no reset synchronizer for test_mode to bypass, the receive crossbar writes the source port into the port field (bits 116 and 117) of each port's beat, and bit 127 of a fab_in beat is zero by the beat format, replaced by the wrong-index flag on the way to the port"

[[allow]]
what   = "constant_output"
names  = ["port_pop_domain[2]", "port_pop_domain[3]", "port_pop_domain[6]", "port_pop_domain[7]",
          "port_pop_domain[10]", "port_pop_domain[11]", "port_pop_domain[14]", "port_pop_domain[15]"]
reason = "at NUM_DOMAINS = 4 a domain number has two bits, so the upper two bits of each port's pop domain are zero; the pops leave the decision register through logic, which ties them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
