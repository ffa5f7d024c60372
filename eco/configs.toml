# ============================================================================
# configs.toml : ECO sign-off configurations and their base files
# ============================================================================
# Each ECO file is written from its base file with the changes below. Every
# quoted path under rtl/ or tb/ moves to the patched sources. A path under
# build/ must match a move or a stay of its entry, longest prefix first, so
# that a build file new to a base configuration is placed once by hand.

[sources]
prefixes = ["rtl/", "tb/"]
folder   = "build/eco/src/"

# ----------------------------------------------------------------------------
# Port
# ----------------------------------------------------------------------------
[[config]]
base  = "signoff/ctu_port.toml"
eco   = "signoff/ctu_port_eco.toml"
title = "port sign-off after the MBIST scramble ECO"

[config.moves]
"designs/ctu_port.json" = "designs/ctu_port_eco.json"
"build/ctu_port/"       = "build/eco/ctu_port/"

[[config.insert]]
before = "[files]"
text   = """
# The design and its bench are the patched copies under build/eco/src.
# synth is the patched RTL synthesized again, so equiv compares the ECO's
# netlist with the new function.
"""

[[config.insert]]
before_section = "Modes"
text           = """
# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO rewires address bits 0 and 6 into spare XOR2 gates where they
# stand, so only the netlist, its logic and the wiring change, and the
# rerouted nets take wires and vias from M1 to M5.
# Ports, pins, outline, the clock tree and every cell's place, fill
# included, are held.
[frozen]
start = "build/ctu_port/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

"""

[[config]]
base = "designs/ctu_port.json"
eco  = "designs/ctu_port_eco.json"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top keeps its synthesized netlist and the scheduler's views. Its
# layout files and the port's views are the ECO's.
[[config]]
base  = "signoff/ctu.toml"
eco   = "signoff/ctu_eco.toml"
title = "top sign-off after the MBIST scramble ECO"
stays = ["build/ctu/synth.v", "build/views/ctu_sched", "build/ctu_sched/"]

[config.moves]
"designs/ctu.json"     = "designs/ctu_eco.json"
"build/ctu/final."     = "build/eco/ctu/final."
"build/views/ctu_port" = "build/eco/views/ctu_port"
"build/ctu_port/"      = "build/eco/ctu_port/"

[[config.insert]]
before = "[files]"
text   = """
# The top keeps its own netlist and layout. Only the port master and its
# views are new, and the top's GDS merges the new port.
"""

[[config.insert]]
before_section = "Modes"
text           = """
# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The port keeps its outline and pins, so the top's DEF is the frozen one,
# copied unchanged once the new abstract is found equal to the frozen one.
# The sign-off command refuses a start that equals the final layout, so the
# frozen netlist stands as the start and holds every cell and connection.
[frozen]
start  = "build/ctu/final.v"
keep   = ["ports", "netlist", "logic", "clock_tree"]
reason = "the ECO changes the inside of the port master alone"

"""

[[config]]
base = "designs/ctu.json"
eco  = "designs/ctu_eco.json"
