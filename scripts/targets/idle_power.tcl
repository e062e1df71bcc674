# ======================================================================
# idle_power.tcl                Idle against workload standard-cell power
# ======================================================================
# Usage: sta -exit scripts/targets/idle_power.tcl, with MIB_LEVEL set and
# MIB_ACTIVITY naming the folder that power_sim.sh wrote.
source scripts/targets/libraries.tcl
set level    $::env(MIB_LEVEL)
set activity $::env(MIB_ACTIVITY)
set name     "idle_power $level"
set failed   0

need $name $build/mib_bank/final.v $build/mib_bank/final.spef constraints/$level.func.sdc \
  $activity/windows.tcl $activity/workload.vcd $activity/idle.vcd
if {$level eq "mib_engine"} {
  need $name $build/mib_engine/final.v $build/mib_engine/final.spef
}
source $activity/windows.tcl

# ----------------------------------------------------------------------
# Routed design at TT
# ----------------------------------------------------------------------
# At the top every bank is the bank's own netlist with its own parasitics,
# so the standard cells of all five partitions count.
read_corner TT $name
read_verilog $build/mib_bank/final.v
if {$level eq "mib_engine"} {
  read_verilog $build/mib_engine/final.v
}
if {[catch {link_design $level} message]} { stop $name "link failed: $message" }

if {$level eq "mib_engine"} {
  read_spef $build/mib_engine/final.spef
  foreach bank {0 1 2 3} {
    read_spef -path u_bank$bank $build/mib_bank/final.spef
  }
} else {
  read_spef $build/mib_bank/final.spef
}
set ::clock_tree_built 1
source constraints/$level.func.sdc

with_output_to_variable parasitics { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers
puts [format "NOTE  %-34s %s drivers without parasitics" "parasitics" $unannotated_drivers]

# ----------------------------------------------------------------------
# Power per window
# ----------------------------------------------------------------------
# design_power returns total, sequential, combinational, clock, macro and
# pad groups, each as internal, switching, leakage and total. Standard
# cells are the sequential, combinational and clock groups. The SRAM
# models are reported apart, since their power views are estimates.
# The simulation leaves out the clock buffers and nets (power_sim.sh), so
# any other pin without activity means that names did not match.
proc window_power {label vcd} {
  read_vcd -scope $::activity_scope $vcd
  with_output_to_variable annotation { report_activity_annotation -report_unannotated }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    stop $::name "no pin of $vcd was annotated"
  }
  set unexpected {}
  foreach line [lrange [split [lindex [split [string map {"Unannotated pins:" \x01} $annotation] \x01] 1] \n] 1 end] {
    set pin [string trim $line]
    if {$pin ne "" && ![string match *clk* $pin]} { lappend unexpected $pin }
  }
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]
  puts [format "NOTE  %-34s %d of %d pins annotated from the simulation (%.1f%%), %d left to the clock trees" \
    "$label activity" $annotated [expr {$annotated + $missing}] $share [expr {$missing - [llength $unexpected]}]]
  if {[llength $unexpected] > 0} {
    stop $::name "[llength $unexpected] pins off the clock trees have no activity, first [lindex $unexpected 0]"
  }

  set groups [sta::design_power [lindex [sta::scenes] 0]]
  set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
  puts [format "NOTE  %-34s %.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), SRAM %.3f mW (estimate)" \
    "$label power" [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * [lindex $groups 19]}]]
  report_power
  return [list $cells $annotated]
}

lassign [window_power "workload $workload_start_ns-$workload_end_ns ns" $activity/workload.vcd] workload workload_pins
lassign [window_power "idle $idle_start_ns-$idle_end_ns ns" $activity/idle.vcd] idle idle_pins

# The second window must replace every activity of the first.
if {$idle_pins != $workload_pins} {
  stop $name "the windows annotate different pins ($workload_pins and $idle_pins)"
}
if {$workload <= 0.0} { stop $name "no workload power" }
set ratio [expr {100.0 * $idle / $workload}]
verdict [expr {$ratio <= 15.0}] $name \
  [format "%.1f%% (idle %.3f mW, workload %.3f mW, TT, routed parasitics)" $ratio [expr {1e3 * $idle}] [expr {1e3 * $workload}]] \
  "at most 15%"
exit $failed
