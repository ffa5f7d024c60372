# ============================================================================
# ctu_port.toml : sign-off of the port partition
# ============================================================================
include = "signoff/ctu_port.limits.toml"
design  = "designs/ctu_port.json"

[files]
synth = "build/ctu_port/synth.v"
def   = "build/ctu_port/final.def"
gds   = "build/ctu_port/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctu_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctu_port.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# The PHY pins get the die budget plus the short wire across the south
# channel, holds its own release-path share, and every other pin the
# 20/20/60 split between partitions.
[[timing.port]]
name      = ["phy_*"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# The holds outputs carry the minimum requirement that the scheduler's
# derived budget on port_holds allows, 7 ps after the mean clock.
[[timing.port]]
name      = ["holds"]
output_ns = [0.007, 0.88]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Inputs driven by the scheduler carry the minimum budgets derived from its
# fast view, up to 16 ps on the pops and 0 on the rest. make check-budgets
# holds each of them to the earliest arrival in flat timing across both
# levels. The pops come through the scheduler's port select and arrive at
# 500 ps.
[[timing.port]]
name      = ["pop_valid", "pop_domain"]
input_ns  = [0.016, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rx_beat_ready", "tx_beat_valid", "tx_beat_data", "credit_take_valid", "credit_take_domain"]
input_ns  = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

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
what   = "constant_output"
names  = ["rx_beat_data[116]", "rx_beat_data[117]", "rx_beat_data[127]"]
reason = "the scheduler fills the beat's port field, and bit 127 of a fabric beat is zero"

[[allow]]
what   = "unread_input"
names  = ["test_mode", "tx_beat_data[116]", "tx_beat_data[117]", "tx_beat_data[120]", "tx_beat_data[121]",
          "tx_beat_data[122]", "tx_beat_data[123]", "tx_beat_data[124]", "tx_beat_data[125]", "tx_beat_data[126]"]
reason = "the port has no reset synchronizer for test_mode to bypass, and a fab_in beat's port, cycle and uncorrected fields are not used by the port; bit 127 carries the scheduler's wrong-index flag"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
