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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
