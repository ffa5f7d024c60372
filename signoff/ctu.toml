# ============================================================================
# ctu.toml : sign-off of the Incheon-CTU top level
# ============================================================================
include  = ["signoff/ctu.limits.toml", "signoff/ctu_power.toml"]
design   = "designs/ctu.json"
patience = 3

[files]
synth = "build/ctu/synth.v"
def   = "build/ctu/final.def"
gds   = "build/ctu/final.gds"

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "ctu_port"
lef  = "build/views/ctu_port.lef"
gds  = "build/ctu_port/final.gds"
lib  = { slow = "build/views/ctu_port_SS.lib", typical = "build/views/ctu_port_TT.lib", fast = "build/views/ctu_port_FF.lib" }

[[macro]]
name = "ctu_sched"
lef  = "build/views/ctu_sched.lef"
gds  = "build/ctu_sched/final.gds"
lib  = { slow = "build/views/ctu_sched_SS.lib", typical = "build/views/ctu_sched_TT.lib", fast = "build/views/ctu_sched_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctu.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's entries
# ----------------------------------------------------------------------------
# irq is an APB-side output and gets the APB budget. In shift the functional
# pins keep their functional budgets, so that no input or output goes
# unconstrained while the chains are timed.
[[timing.port]]
name      = ["irq"]
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["phy*"]
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fab_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["dom_en"]
modes     = ["shift"]
output_ns = [0.0, 0.55]
load_ff   = 10.0

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_pstrb", "apb_pprot",
             "apb_prdata", "apb_pready", "apb_pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
