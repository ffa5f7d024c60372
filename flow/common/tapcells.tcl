# ============================================================================
# tapcells.tcl : row cutting, end caps and well taps
# ============================================================================

if {![info exists macro_keepout]} {
  set macro_keepout 0
}

# Rows are cut around the macros by the keep-out, which also keeps cells
# off their edges. Sign-off allows 30 um to the nearest tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout
