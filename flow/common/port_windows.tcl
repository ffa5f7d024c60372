# ============================================================================
# port_windows.tcl : output registers and cells sized between setup and hold
# ============================================================================

# An output with a narrow budget can have a window between setup and hold
# of a few ps, and which corner binds each side depends on how delays scale
# from SS to FF. Repair won't buffer a port net, so the register and the
# inverter or buffer in front of each listed port take the size and Vt that
# leave the most of the smallest slack, counting the register's own input
# checks too. Two rounds are enough for the pair to settle.
proc port_window {port register} {
  set data [get_pins -of_objects $register -filter "direction == input && is_clock == 0"]
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  foreach pin $data {
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {$slack ne "" && $slack < 1e6} {
        lappend slacks $slack
      }
    }
  }
  tcl::mathfunc::min {*}$slacks
}

proc best_cell {cell candidates port register} {
  set best [get_property $cell ref_name]
  set best_window [port_window $port $register]
  foreach candidate $candidates {
    if {[llength [get_lib_cells -quiet */$candidate]] == 0} continue
    replace_cell $cell $candidate
    set window [port_window $port $register]
    if {$window > $best_window} {
      set best $candidate
      set best_window $window
    }
  }
  replace_cell $cell $best
  return $best
}

foreach pattern $window_ports {
  foreach port [get_ports $pattern] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    set driver_name [get_property $driver ref_name]
    if {![regexp {^(INV|BUF)x[0-9]+f?_(ASAP7_75t)_[A-Z]+$} $driver_name -> kind family]} {
      error "port_windows: [get_full_name $port] is driven by $driver_name"
    }
    # Hold repair can put buffers between the register and the port's
    # driver. They are passed over and keep their size.
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    set register_name [get_property $register ref_name]
    for {set step 0} {$step < 4 && [regexp {^(BUF|HB|INV)} $register_name]} {incr step} {
      set input [get_pins -of_objects $register -filter "direction == input"]
      set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
      set register_name [get_property $register ref_name]
    }
    if {![regexp {^SDF([HL])x[0-9]_} $register_name -> edge]} {
      error "port_windows: [get_full_name $port] is not driven from a scan flop but from $register_name"
    }

    set driver_cells {}
    set register_cells {}
    foreach vt {R L SL} {
      foreach drive {1 2 3 4 5 6 8} {
        lappend driver_cells ${kind}x${drive}_${family}_$vt
      }
      foreach drive {1 2 3 4} {
        lappend register_cells SDF${edge}x${drive}_${family}_$vt
      }
    }

    for {set round 0} {$round < 2} {incr round} {
      set register_best [best_cell $register $register_cells $port $register]
      set driver_best   [best_cell $driver $driver_cells $port $register]
    }
    puts [format "port_windows: %s %s %s -> %s %s, setup %.1f ps, hold %.1f ps" [get_full_name $port] \
      $register_name $driver_name $register_best $driver_best \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
}
