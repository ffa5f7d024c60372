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
# open, so all SE pins go to scan_en.
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr regated
}

# New instances come without supply connections.
global_connect

puts "scan_swap: $swapped flops replaced, $regated clock gates moved to scan_en"
