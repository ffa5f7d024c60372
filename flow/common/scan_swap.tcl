# ============================================================================
# scan_swap.tcl : plain flops to mux-D scan flops
# ============================================================================

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive. Both keep QN,
# so the function is unchanged with scan_en low. SI is left open for the
# stitch after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} continue
  set twin [$db findMaster SDF${edge}${drive}_${suffix}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Gates that synthesis inferred have SE tied low. Shift needs every gate
# in front of registers open, so those SE pins go to scan_en. A gate in
# front of a queue macro keeps its SE tied low, since the shift must clock
# no macro ("Incheon-CTU interface", section 7.4).
set regated 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set drives_macro 0
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
  }
  if {$drives_macro} {
    incr macro_gates
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr regated
}

# New instances come without supply connections.
global_connect

puts "scan_swap: $swapped flops replaced, $regated clock gates moved to scan_en, $macro_gates macro clock gates kept off it"
