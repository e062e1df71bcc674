# ======================================================================
# scan_chains_mib_engine.tcl    Engine scan chains by clock and place
# ======================================================================
source flow/checks.tcl
source flow/scan_stitch.tcl
read_db $::env(MIB_BUILD)/mib_engine/4_place.odb
source flow/setup.tcl
read_constraints $root/constraints/mib_engine.func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------
# Chains 0 to 15 run through the banks, as the RTL connects them. The
# top's own clk flops take chains 16 to 18 and its mgmt_clk flops chain
# 19, so that no chain mixes clocks.
# Names are compared without the escapes that odb keeps before brackets.
set mgmt_names [lmap cell [all_registers -clock mgmt_clk -cells] {string map {\\ ""} [get_full_name $cell]}]
set core {}
set mgmt {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string map {\\ ""} [$inst getName]] in $mgmt_names} {
    lappend mgmt $inst
  } else {
    lappend core $inst
  }
}
set core [flop_places $core]
set mgmt [flop_places $mgmt]

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# Three strips of the spine from west to east. Each chain runs out along
# the south half of its strip and back along the north half, starting
# and ending at the strip's end nearer the south pins.
# Within a strip, the flops of one clock gate follow each other, since
# the tree leaves up to 90 ps between gated and free branches at FF and
# a shift path across them needs hold buffers.
set by_x [lsort -real -index 1 $core]
set total [llength $by_x]
set orders [dict create]
foreach chain {16 17 18} part {0 1 2} {
  set strip [lrange $by_x [expr {$part * $total / 3}] [expr {($part + 1) * $total / 3 - 1}]]
  set outward [expr {$part == 2}]
  set groups [dict create]
  foreach member $strip {
    dict lappend groups [[[lindex $member 0] findITerm CLK] getNet] $member
  }
  set order {}
  foreach net [lsort [dict keys $groups]] {
    lappend order {*}[loop_order [dict get $groups $net] y 2.0 $outward]
  }
  dict set orders $chain $order
}
dict set orders 19 [loop_order $mgmt y 2.0 1]

# A synchronizer's first stage is followed in its chain by its second
# stage, so that its output feeds that flop alone. The second stage is
# taken from whichever chain of the same clock holds it.
proc chain_names {order} { lmap member $order {[lindex $member 0] getName} }
foreach chain [dict keys $orders] {
  foreach member [dict get $orders $chain] {
    set name [[lindex $member 0] getName]
    if {![string match *first_stage* $name]} continue
    # Synthesis names the second stage after the synchronizer's output.
    set partner "[file dirname $name]/sync_out*"
    set moved ""
    foreach other [dict keys $orders] {
      set at [lsearch -glob [chain_names [dict get $orders $other]] $partner]
      if {$at < 0} continue
      set moved [lindex [dict get $orders $other] $at]
      dict set orders $other [lreplace [dict get $orders $other] $at $at]
      break
    }
    if {$moved eq ""} { fail_stage "$partner is on no chain" }
    set order [dict get $orders $chain]
    set after [expr {[lsearch -exact [chain_names $order] $name] + 1}]
    dict set orders $chain [linsert $order $after $moved]
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
set report [open $build/scan_chains.txt w]
dict for {chain order} $orders {
  stitch_chain $block $chain $order $report
}
close $report
check_stitched $block
puts "MIB-CHECK [llength $core] clk flops on chains 16 to 18, [llength $mgmt] mgmt_clk flops on chain 19"

detailed_placement -max_displacement $dpl_displacement
global_connect
check_placement -verbose
check_supplies

write_db $build/5_1_scan.odb
