# ======================================================================
# scan_chains_mib_bank.tcl      Counter bank scan chains by placement
# ======================================================================
source flow/checks.tcl
source flow/scan_stitch.tcl
read_db $::env(MIB_BUILD)/mib_bank/4_place.odb
source flow/setup.tcl

set block  [ord::get_db_block]
set chains 4

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# The bank has clk alone, so the gated branches may share a chain. Four
# strips of equal count run from west to east, one chain each, and each
# chain goes up the west half of its strip and down the east half, so
# that both of its ends lie on the pin edge.
set flops [flop_places [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]]
set total [llength $flops]
if {$total < $chains} { fail_stage "only $total scan flops" }

set by_x [lsort -real -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  lappend orders [loop_order $strip x 2.0 1]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
# SDFH has QN alone, so every chain inverts at each flop.
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  stitch_chain $block $chain [lindex $orders $chain] $report
}
close $report
check_stitched $block
puts "MIB-CHECK $total flops on $chains chains of [join [lmap order $orders {llength $order}] {, }]"

detailed_placement -max_displacement $dpl_displacement
global_connect
check_placement -verbose
check_supplies

write_db $build/5_1_scan.odb
