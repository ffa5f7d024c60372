# ============================================================================
# pdn.tcl : partition power grid, M1 to M5
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins. The top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch $strap_pitch_m3 -offset 1.0
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.072 -pitch $strap_pitch_m4 -offset 2.0
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# A V3 cut carries 17 ohm, and with the M3 and M4 straps 10.8 um apart each
# crossing fed some 0.7 mA, 13 mV in all against a budget of 3.5 mV. A via
# stack from each rail to each M5 strap it crosses, every 0.54 um along the
# strap, carries some 20 uA instead.
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros block M1 to M4, so the M5 straps cross them and drop onto
# their M4 supply pins.
if {[info exists macro_master]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -orient {R0 MY} -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
