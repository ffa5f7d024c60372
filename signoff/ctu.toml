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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "the APB slave does not use the protection bits, and no register holds write data bits 11 to 15 at NUM_DOMAINS = 4 (bit 10 is FAB_ERR)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
to     = ["u_hub.u_core_reset.stage", "u_hub.u_core_reset_flag.stage", "u_hub.u_apb_reset.stage",
          "u_hub.u_apb_reset_flag.stage", "u_hub.u_core_ready_sync.sync_stage1", "u_hub.u_apb_ready_sync.sync_stage1"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into two-flop synchronizers and released on the clock of each domain; the flag of each reset in the other domain passes two more plain registers there"

# The synchronized core reset asserts through the synchronizer's clear and is
# taken as a synchronous reset by the register file and the partitions. A
# register that catches the assertion edge may go metastable for a cycle, but
# the reset then stays low for at least two more cycles, and each partition
# registers it again before use.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_hub.u_regfile*", "u_port0*", "u_port1*", "u_port2*", "u_port3*", "u_sched*"]
modes  = ["func"]
reason = "the synchronized reset asserts asynchronously and is used as a synchronous reset downstream, held for two cycles and registered again in each partition"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan controls the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.u_apb_slave.request", "u_hub.u_regfile.acknowledge", "u_hub.u_regfile.irq_core"]
reason = "level request and acknowledge of the four-phase APB handshake, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.u_core_ready_sync.sync_stage2"]
reason = "the APB side's view of the core reset, returned to the core through a two-flop synchronizer; the register file refuses requests until it has been low for three cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_hub.u_apb_slave.request_write", "u_hub.u_apb_slave.request_wdata", "u_hub.u_apb_slave.request_strb",
          "u_hub.u_apb_slave.request_addr"]
reason = "held stable while the request is high; the core side takes them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_hub.u_regfile.response_rdata", "u_hub.u_regfile.response_error"]
reason = "held stable while the acknowledge is high; the APB side takes them only after the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the scan inputs of the far partitions come through pipeline flops of the top, which the RTL lacks and which matter only with scan_en high"
