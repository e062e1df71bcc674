# ======================================================================
# eco_timing.tcl                Timing ECO on the routed database
# ======================================================================
# The stage runs twice (MIB_ECO_PASS 1 and 2). The second pass reads the
# first's database and its extraction: on run 41's top the first pass
# left setup at -0.1 ps, since its hold cells and reroutes moved one
# path, and a second pass on that database edited 2 cells and left
# +10.3 ps. A pass with nothing to mend writes its input unchanged.
set eco_pass [expr {[info exists ::env(MIB_ECO_PASS)] ? $::env(MIB_ECO_PASS) : 1}]
set eco_in   [expr {$eco_pass == 1 ? "6_2_route" : "6_3_eco_1"}]
set eco_out  [expr {$eco_pass == 1 ? "6_3_eco_1" : "6_3_eco"}]
source flow/checks.tcl
source flow/status_masks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/$eco_in.odb
source flow/setup.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
hold_margin_at_blocks 1
set_dont_use $dont_use

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Extracted timing at SS and FF
# ----------------------------------------------------------------------
# The routing stage extracts after writing its database, because
# extraction drops the router's patches. One rule set serves both
# corners.
foreach name $corners {
  read_spef -corner [string tolower $name] $build/$eco_in.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins   [sta::max_slew_violation_count]
puts [format "MIB-ECO pass %d before: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $eco_pass $setup_slack $hold_slack $slew_pins]

# The tree stage sizes its drivers on the placement estimate, where the
# inputs of six tree buffers read 82 to 94 ps at SS on run 42's routed
# top and under 55 before routing. The routed extraction is the one that
# the clock slew target reads, so tree nets over the ECO's own limit are
# mended here.
source flow/clock_tree.tcl
set clock_over {}
if {$clock_slew_limit ne ""} {
  set clock_over [clock_nets_over $clock_eco_slew $clock_eco_register_slew]
  puts [format "MIB-ECO pass %d before: %d clock tree nets over %.0f ps or %.0f ps at a register clock pin" \
    $eco_pass [expr {[llength $clock_over] / 2}] $clock_eco_slew $clock_eco_register_slew]
}

# ----------------------------------------------------------------------
# Router markers at the grid's via stacks
# ----------------------------------------------------------------------
# The SE pin of a scan flop runs on M2, 36 nm from the cell's edge rail.
# Under a strap of the grid, the rail's via stack up to M7 has an M3 bar
# 34 nm tall, and a via dropped onto the pin there ends on M3 14 nm from
# the bar, under the 18 nm spacing. The router placed such vias on two
# scan_en nets of run 53's top and kept one through every repair pass.
# Each such marker in the input's router report moves its flop by its
# own width, away from the marker, under a blockage of its old place,
# and its nets are routed afresh with the other edits.
set router_report $reports/${eco_in}_drc.rpt
if {![file exists $router_report]} { fail_stage "missing $router_report" }
proc stack_markers {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found [dict create]
  foreach {entry sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {$layer ne "M3"} continue
    set supply 0
    set signal {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$::block findNet $name]
      if {$net eq "NULL"} { fail_stage "$report names $name, which is not a net" }
      if {[$net getSigType] in {POWER GROUND}} { set supply 1 } elseif {[$net getNonDefaultRule] eq "NULL"} { lappend signal $net }
    }
    if {!$supply || [llength $signal] != 1} continue
    set dbu [$::block getDbUnitsPerMicron]
    set box [list [expr {round($x0 * $dbu) - 20}] [expr {round($y0 * $dbu) - 20}] [expr {round($x1 * $dbu) + 20}] [expr {round($y1 * $dbu) + 20}]]
    foreach iterm [[lindex $signal 0] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDF* [[$inst getMaster] getName]]} continue
      set pin [$iterm getBBox]
      if {[$pin xMax] < [lindex $box 0] || [$pin xMin] > [lindex $box 2] ||
          [$pin yMax] < [lindex $box 1] || [$pin yMin] > [lindex $box 3]} continue
      if {[dict exists $found $inst]} continue
      dict set found $inst [expr {($x0 + $x1) / 2}]
      puts "MIB-ECO marker at $x0 $y0 on [[lindex $signal 0] getName]: via onto the SE pin of [$inst getName] beside the grid's stack"
    }
  }
  return $found
}
set stack_flops [stack_markers $router_report]

if {$setup_slack >= 0 && $hold_slack >= $eco_hold_target && $slew_pins == 0 && ![llength $clock_over] && ![llength $stack_flops]} {
  puts "MIB-ECO pass $eco_pass: nothing to mend"
  file copy -force $router_report $reports/${eco_out}_drc.rpt
  check_status_masks
  check_clock_sites 1
  write_db $build/$eco_out.odb
  file copy -force $build/$eco_in.spef $build/$eco_out.spef
  exit 0
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Tree drivers first, each one size up, or at the top of its ladder
# relieved by its twin (clock_tree.tcl, rebalance_twin_net). A new twin
# higher in the tree would lengthen the net above it: in run 54 a twin
# for the 70.8 ps net took the net above to 73.1 ps, whose own twin in
# the second pass left combiner 3's move gate driving 23.6 fF at 154 ps.
# Only a leaf buffer whose register clock pins are over their limit, and
# that has no twin, gets one (strengthen_round).
set clock_drivers {}
set ::clock_rebalanced {}
if {[llength $clock_over]} {
  foreach {net driver} $clock_over { lappend clock_drivers [$driver getName] }
  strengthen_round $clock_eco_slew $eco_pass rebalance $clock_eco_register_slew
  foreach inst $::clock_rebalanced { lappend clock_drivers [$inst getName] }
}

set blockages {}
foreach {inst x} $stack_flops {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set step [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] < $x ? -$width : $width}]
  lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign [$inst getLocation] left bottom
  $inst setLocation [expr {$left + $step}] $bottom
}

# Each repair runs only where its check fails, since setup repair on the
# routed top stopped on a net that it did not need to change (RSZ-0074).
hold_status_masks
if {$slew_pins > 0} {
  repair_design
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
}
if {$hold_slack < $eco_hold_target} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
  set_dont_use $hold_cells
}
release_status_masks

# Only new and resized cells may move in the legalisation. Cells locked
# ahead of the repairs still moved in run 35 (5,524 for 22 edits, and
# 11,008 nets were routed again), so the lock follows the repairs.
set edited {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && $name ni $clock_drivers &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend edited $inst
  }
}
detailed_placement -max_displacement $dpl_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach {inst x} $stack_flops {
  lassign [$inst getLocation] left bottom
  puts [format "MIB-ECO %s placed at %.3f %.3f um" [$inst getName] \
    [expr {double($left) / [$block getDbUnitsPerMicron]}] [expr {double($bottom) / [$block getDbUnitsPerMicron]}]]
}
filler_placement $fill_cells

# Wires of every net on an edited cell are removed, so that the router
# connects them afresh.
set touched [dict create]
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
set moved 0
foreach inst $locked {
  if {[dict get $before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} { incr moved }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "MIB-ECO [llength $edited] cells edited, $moved locked cells moved, [dict size $touched] nets rerouted"

global_connect
global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt
# The router can stop on a pin without an access point on a net that
# the ECO did not touch. The wires of such nets are removed as well and
# the route is run again.
set route_start [clock seconds]
for {set round 1} {1} {incr round} {
  set log $build/logs/${eco_out}_route_$round.log
  if {![catch {tee -file $log [list detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1]}]} break
  set handle [open $log]
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $stuck] || $round == $eco_route_rounds} { fail_stage "ECO route stopped in round $round" }
  foreach {line pin} $stuck {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { fail_stage "no instance for $pin" }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "MIB-ECO round $round: rerouting [$net getName] for $pin"
  }
}
puts "MIB-ECO detailed route [expr {[clock seconds] - $route_start}] s in $round rounds"
global_connect
check_placement -verbose
check_supplies
check_status_masks
check_clock_sites 1

write_db $build/$eco_out.odb

extract_routed $build/$eco_out.spef
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "MIB-ECO pass %d after: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $eco_pass \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
