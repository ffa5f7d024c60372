# ============================================================================
# clock_gating.tcl : registers and macro clock pins behind a clock gate
# ============================================================================

foreach variable {LEFS DEF REPORT} {
  if {![info exists ::env($variable)]} {
    error "clock_gating: $variable is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(DEF)] {
  if {![file readable $path]} {
    error "clock_gating: cannot read $path"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "clock_gating: no instances in $::env(DEF)"
}

# ----------------------------------------------------------------------------
# Clock source of a pin
# ----------------------------------------------------------------------------
# The clock is followed back through buffers and inverters of the tree. It
# ends at a clock gate, at a port or at a cell of another kind, which counts
# as a free clock and is named in the report.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list free [$net getName]]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gated [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list free $master]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list free unconnected]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set counts [dict create register,gated 0 register,free 0 macro_pin,gated 0 macro_pin,free 0]
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro_pin
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^(CLK|rclk|wclk|core_clk|apb_pclk)$} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lassign [clock_source $iterm] state source
    dict incr counts $kind,$state
    if {$state eq "gated"} {
      dict set gates $source 1
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-12s %8s %8s %8s" kind gated free gated_pct]
foreach kind {register macro_pin} {
  set gated [dict get $counts $kind,gated]
  set free  [dict get $counts $kind,free]
  set total [expr {$gated + $free}]
  set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
  puts $report [format "%-12s %8d %8d %8.1f" $kind $gated $free $share]
}
puts $report "clock gates with a load: [dict size $gates]"
close $report
