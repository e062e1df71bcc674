# ======================================================================
# scan_swap.tcl                 Plain flops to scan flops by odb
# ======================================================================
# scan_replace crashes on this platform, so every DFF is exchanged for
# its SDF twin of the same size and Vt here. SE goes to scan_en and SI
# stays open until the chains are stitched after placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { fail_stage "no scan_en net to drive SE" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} continue
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} { fail_stage "no scan twin for [$master getName]" }

  # Record the pins, then rebuild the instance under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { fail_stage "$plain flops have no scan twin" }
puts "MIB-CHECK $swapped flops swapped for scan flops"
