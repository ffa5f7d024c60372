# ============================================================================
# port_eco.tcl : MBIST row scramble on the routed port
# ============================================================================

set level  $::env(LEVEL)
set flow   $::env(FLOW_DIR)
set start  $::env(ECO_START)
set out    $::env(ECO_OUT)
file mkdir $out

read_db $start.odb
source $flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source $flow/$level/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
read_spef $start.spef
source $flow/common/pin_strips.tcl

set report [open $out/changes.rpt w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Names in the database carry escaped brackets, so they are matched by
# regular expression.
proc find_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_one {pattern what} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances of $what, one expected"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets that carry one register bit through buffers and inverters, each
# with its polarity (1 for the bit, 0 for its inverse).
proc bit_nets {flop} {
  set nets {}
  set queue {}
  foreach iterm [$flop getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set polarity [expr {[[$iterm getMTerm] getName] eq "QN" ? 0 : 1}]
    dict set nets [[$iterm getNet] getName] $polarity
    lappend queue [$iterm getNet] $polarity
  }
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $nets [$next getName]]} continue
      set next_polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      dict set nets [$next getName] $next_polarity
      lappend queue $next $next_polarity
    }
  }
  return $nets
}

# Combinational fan-in of some pins, up to registers, macros and ports.
proc fan_in {iterms} {
  set seen {}
  set cone {}
  while {[llength $iterms]} {
    set iterms [lassign $iterms iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend iterms $input
        }
      }
    }
  }
  return $cone
}

# ----------------------------------------------------------------------------
# Address bits
# ----------------------------------------------------------------------------
set address_low  [bit_nets [find_one {^u_mbist\.mbist_address\\?\[0\\?\]} "address bit 0"]]
set address_high [bit_nets [find_one {^u_mbist\.mbist_address\\?\[6\\?\]} "address bit 6"]]
note "address bit 0 nets: $address_low"
note "address bit 6 nets: $address_high"

# ----------------------------------------------------------------------------
# Row sinks of each bank
# ----------------------------------------------------------------------------
# The row reaches the macros' write data through the background and the
# compare_row register. Address bit 0 also reaches the macros' address
# pins, which are outside these cones and keep the plain bit. A gate of
# the address tree itself is no sink.
set banks {0 1}
foreach bank $banks {
  set bank_path "^u_queue\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\."
  set roots {}
  set bank_macros($bank) [find_insts "${bank_path}u_sram_(low|high)\\.u_macro\$"]
  if {[llength $bank_macros($bank)] != 2} {
    error "eco: bank $bank has [llength $bank_macros($bank)] macros, two expected"
  }
  foreach macro $bank_macros($bank) {
    foreach iterm [$macro getITerms] {
      if {[regexp {^wdata_in} [[$iterm getMTerm] getName]]} {
        lappend roots $iterm
      }
    }
  }
  set register [find_one "${bank_path}u_mbist_bank\\.compare_row" "bank $bank compare_row"]
  lappend roots [$register findITerm D]

  set sinks($bank) {}
  dict for {name inst} [fan_in $roots] {
    set output [output_net $inst]
    if {$output ne "NULL" && [dict exists $address_low [$output getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net_name [[$iterm getNet] getName]
      if {[dict exists $address_low $net_name]} {
        lappend sinks($bank) $iterm
      }
    }
  }
  if {![llength $sinks($bank)]} {
    error "eco: no row sink found in bank $bank"
  }
}

# Synthesis may share the background gates between the banks, since both
# compute the same pattern.
proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set owner {}
foreach bank $banks {
  foreach iterm $sinks($bank) {
    set name [sink_name $iterm]
    if {[dict exists $owner $name]} {
      dict set owner $name shared
    } else {
      dict set owner $name $bank
    }
    set sink_iterm($name) $iterm
  }
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# Each group of sinks (one bank's, or those that both banks share) takes
# the cluster nearest to the sinks.
set clusters {}
foreach tie [find_insts {^spare_tie_[0-9]+$}] {
  regexp {([0-9]+)$} [$tie getName] -> cluster
  dict set clusters $cluster [centre $tie]
}
if {![dict size $clusters]} {
  error "eco: the port has no spare cluster"
}

proc nearest_cluster {point} {
  set best ""
  dict for {cluster place} $::clusters {
    if {$best eq "" || [distance $place $point] < [distance [dict get $::clusters $best] $point]} {
      set best $cluster
    }
  }
  return $best
}

proc midpoint {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Sinks grouped by cluster and by the polarity that they take.
set owner_insts {}
dict for {name bank} $owner {
  dict lappend owner_insts $bank [$sink_iterm($name) getInst]
}
dict for {bank insts} $owner_insts {
  set owner_cluster($bank) [nearest_cluster [midpoint $insts]]
  note "sinks of [expr {$bank eq "shared" ? "both banks" : "bank $bank"}] go to cluster $owner_cluster($bank)"
}
set groups {}
dict for {name bank} $owner {
  set polarity [dict get $address_low [[$sink_iterm($name) getNet] getName]]
  dict lappend groups [list $owner_cluster($bank) $polarity] $name
}

foreach bank $banks {
  note "bank $bank sinks: [lsort [lmap iterm $sinks($bank) {sink_name $iterm}]]"
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
proc timing_figures {label} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "setup %s %.1f ps" $corner [worst_slack -max -corner $corner]]
    lappend figures [format "hold %s %.1f ps" $corner [worst_slack -min -corner $corner]]
  }
  note "$label: [join $figures {, }]"
}

proc row_paths {label sink_insts} {
  foreach delay {max min} {
    set worst ""
    foreach inst $sink_insts {
      set path [lindex [find_timing_paths -through [get_pins [$inst getName]/*] -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst ne ""} {
      note [format "%s, row paths %s: %.1f ps, %s to %s" $label $delay {*}$worst]
    }
  }
}

set row_insts [lsort -unique [lmap {name bank} $owner {$sink_iterm($name) getInst}]]
timing_figures "before"
row_paths "before" $row_insts

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set key {}
    foreach iterm [$net getITerms] {
      lappend key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# A spare of one kind whose inputs are still on the cluster's tie net,
# nearest to a point.
proc free_spare {cluster kind point} {
  set best ""
  foreach inst [find_insts "^spare_${cluster}_\[0-9\]+\$"] {
    if {![string match ${kind}_* [[$inst getMaster] getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_low_$cluster"} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    if {$best eq "" || [distance [centre $inst] $point] < [distance [centre $best] $point]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "eco: cluster $cluster has no free $kind"
  }
  return $best
}

# Inputs in pin order onto the given nets, output onto a new net.
proc use_spare {spare cluster inputs output_name} {
  $spare setDoNotTouch 0
  set tie_net [$::block findNet spare_low_$cluster]
  $tie_net setDoNotTouch 0
  set output_net [odb::dbNet_create $::block $output_name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set inputs [lassign $inputs net]
      $iterm disconnect
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $tie_net setDoNotTouch 1
  lappend ::spares_used [$spare getName]
  note [format "%s (%s at %s um, %s um) drives %s" [$spare getName] [[$spare getMaster] getName] \
    [microns [lindex [centre $spare] 0]] [microns [lindex [centre $spare] 1]] $output_name]
  return $output_net
}

# The net of a bit with the wanted polarity that has fewest loads.
proc lightest_net {nets polarity} {
  set best ""
  dict for {name net_polarity} $nets {
    if {$net_polarity != $polarity} continue
    set net [$::block findNet $name]
    if {$best eq "" || [$net getITermCount] < [$best getITermCount]} {
      set best $net
    }
  }
  return $best
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

set before_pins [net_pins]
set before_place {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set before_place [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}

# Nets whose pins changed lose their wires, and only those.
set rerouted {}
proc clear_changed_nets {} {
  dict for {name key} [net_pins] {
    if {$name in $::rerouted} continue
    if {![dict exists $::before_pins $name] || [dict get $::before_pins $name] ne $key} {
      set wire [[$::block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend ::rerouted $name
    }
  }
}

# Worst setup slack at SS through some pins, on the parasitics in use.
proc pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

estimate_parasitics -global_routing
row_paths "before, global routes" $row_insts

set pin_strips {}
if {[info exists macro_pin_strip]} {
  set pin_strips [add_pin_strips $macro_pin_strip]
}

# ----------------------------------------------------------------------------
# Spares wired in place
# ----------------------------------------------------------------------------
# XOR(a, b) is the row for inputs of equal polarity and its inverse
# otherwise, so each group of sinks needs one XOR2 and no inverter. Bit 0
# comes from the net that fed the group's sinks.
global_route -start_incremental

set spares_used {}
set spare_sinks {}
dict for {group names} $groups {
  lassign $group cluster polarity
  set sink_insts [lmap name $names {$sink_iterm($name) getInst}]
  set point [midpoint $sink_insts]

  set low_net [$sink_iterm([lindex $names 0]) getNet]
  set low_polarity [dict get $address_low [$low_net getName]]
  set high_polarity [expr {$low_polarity ^ (1 - $polarity)}]
  set high_net [lightest_net $address_high $high_polarity]
  if {$high_net eq ""} {
    error "eco: address bit 6 has no net of polarity $high_polarity"
  }

  set xor [free_spare $cluster XOR2x1 $point]
  set name [expr {$polarity ? "eco_mbist_row_$cluster" : "eco_mbist_row_inverse_$cluster"}]
  set row_net [use_spare $xor $cluster [list $low_net $high_net] $name]
  foreach sink $names {
    $sink_iterm($sink) disconnect
    $sink_iterm($sink) connect $row_net
  }
  note "$name = XOR([$low_net getName], [$high_net getName]) drives [lsort $names]"
  dict set spare_sinks [$xor getName] [list $xor $point $names]
}

clear_changed_nets
note "nets with new pins: [lsort $rerouted]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Spares that miss timing in place
# ----------------------------------------------------------------------------
# Each spare stays where it stands unless its row paths keep less than the
# margin on global-route parasitics. Such a spare is moved beside its
# sinks, and the fill around its old and new places is placed again.
set move_margin 10.0
estimate_parasitics -global_routing
timing_figures "spares in place, global routes"

set spares_moved {}
dict for {spare_name entry} $spare_sinks {
  lassign $entry xor point names
  set slack [pin_slack $names]
  if {$slack eq ""} {
    error "eco: no timing path through the sinks of $spare_name"
  }
  if {$slack < $move_margin} {
    lappend spares_moved $spare_name
    note [format "%s in place: row setup slack %.1f ps, under %.1f ps, so it is moved" $spare_name $slack $move_margin]
  } else {
    note [format "%s in place: row setup slack %.1f ps, so it stays" $spare_name $slack]
  }
}

if {[llength $spares_moved]} {
  remove_fillers
  global_route -start_incremental
  foreach spare_name $spares_moved {
    lassign [dict get $spare_sinks $spare_name] xor point
    set master [$xor getMaster]
    $xor setPlacementStatus PLACED
    $xor setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_place $name]} {
      $inst setPlacementStatus [lindex [dict get $before_place $name] 0]
    }
  }
  global_route -end_incremental

  estimate_parasitics -global_routing
  foreach spare_name $spares_moved {
    note [format "%s moved: row setup slack %.1f ps" $spare_name [pin_slack [lindex [dict get $spare_sinks $spare_name] 2]]]
  }
}
foreach spare_name [dict keys $spare_sinks] {
  note "$spare_name moved: [expr {$spare_name in $spares_moved ? {yes} : {no}}]"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer    [lindex [split $route_signal_layers -] 1] \
  -output_drc $out/eco_drc.rpt \
  -verbose 1
remove_pin_strips $pin_strips

if {[llength $spares_moved]} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef  $out/final.spef

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------
set handle [open $out/eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle

set cells_added   {}
set cells_resized {}
set cells_moved   {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $before_place $name]} {
    lappend cells_added $name
    continue
  }
  lassign [dict get $before_place $name] status location master
  if {$master ne [[$inst getMaster] getName]} {
    lappend cells_resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend cells_moved "$name ([microns [lindex $location 0]] [microns [lindex $location 1]] to [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]])"
  }
}
note "cells added: [llength $cells_added] $cells_added"
note "cells resized: [llength $cells_resized] $cells_resized"
note "cells moved: [llength $cells_moved] $cells_moved"
note "spares used: [lsort $spares_used]"
note "metal-only: [expr {[llength $cells_added] + [llength $cells_resized] + [llength $cells_moved] == 0 ? {yes} : {no}}]"
note "router violations: $violations"

# Wires are compared net by net with the start's DEF, which gives the
# nets that the router changed and the layers that their wires use.
proc def_nets {path} {
  set nets {}
  set handle [open $path]
  set inside 0
  set name ""
  set text ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      if {$name ne ""} {
        dict set nets $name $text
      }
      set name $next
      set text ""
    }
    append text $line "\n"
  }
  if {$name ne ""} {
    dict set nets $name $text
  }
  close $handle
  return $nets
}

proc wire_layers {text} {
  set layers {}
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $text] {
    lappend layers $layer
  }
  foreach via [regexp -all -inline {VIA[0-9]+} $text] {
    lappend layers $via
  }
  return $layers
}

set start_nets [def_nets $start.def]
set final_nets [def_nets $out/final.def]
set changed {}
set layers {}
dict for {name text} $final_nets {
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $text} continue
  lappend changed $name
  set old [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : ""}]
  foreach layer [concat [wire_layers $old] [wire_layers $text]] {
    dict set layers $layer 1
  }
}
set beyond {}
foreach name $changed {
  if {$name ni $rerouted} {
    lappend beyond $name
  }
}
note "nets rerouted: [llength $changed] ([lsort $changed])"
note "nets rerouted beyond those with new pins: [llength $beyond] ([lsort $beyond])"
note "layers touched: [lsort [dict keys $layers]]"

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------
timing_figures "after"
row_paths "after" $row_insts
close $report
report_checks -through [get_pins -of_objects [get_nets eco_mbist_row*]] -path_delay max \
  -fields {slew cap fanout} -digits 1 > $out/row_paths.rpt

set stage final
set parasitics extracted
set build $out
source $flow/common/reports.tcl

if {$violations > 0} {
  error "eco: the router leaves $violations violations, see $out/eco_drc.rpt"
}
