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

need $name $build/$level/final.v $build/$level/final.spef constraints/$level.func.sdc \
  $activity/windows.tcl $activity/workload.vcd $activity/idle.vcd
source $activity/windows.tcl

# ----------------------------------------------------------------------
# Design at TT
# ----------------------------------------------------------------------
# At the top the banks and SRAMs are macros, so only the top's own cells
# count there.
read_corner TT $name
if {$level eq "mib_engine"} {
  need $name $build/mib_bank/views/mib_bank_tt.lib
  read_liberty $build/mib_bank/views/mib_bank_tt.lib
  set scope mib_power_tb/bench/dut
} else {
  set scope mib_power_tb/bench/dut/u_bank0
}
read_verilog $build/$level/final.v
if {[catch {link_design $level} message]} { stop $name "link failed: $message" }
read_spef $build/$level/final.spef
set ::clock_tree_built 1
source constraints/$level.func.sdc

# ----------------------------------------------------------------------
# Power per window
# ----------------------------------------------------------------------
# design_power gives total, sequential, combinational, clock, macro and
# pad groups, each as internal, switching, leakage and total. Standard
# cells are the first three groups after the total.
proc window_power {label vcd} {
  read_vcd -scope $::scope $vcd
  report_activity_annotation
  set groups [sta::design_power [lindex [sta::scenes] 0]]
  set cells 0.0
  foreach index {7 11 15} {
    set cells [expr {$cells + [lindex $groups $index]}]
  }
  puts [format "NOTE  %-34s %.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    "$label power" [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * [lindex $groups 19]}]]
  report_power
  return $cells
}

set workload [window_power "workload $workload_start_ns-$workload_end_ns ns" $activity/workload.vcd]
set idle     [window_power "idle $idle_start_ns-$idle_end_ns ns" $activity/idle.vcd]
if {$workload <= 0.0} { stop $name "no workload power" }
set ratio [expr {100.0 * $idle / $workload}]
verdict [expr {$ratio <= 15.0}] $name \
  [format "%.1f%% (idle %.3f mW, workload %.3f mW, TT)" $ratio [expr {1e3 * $idle}] [expr {1e3 * $workload}]] "at most 15%"
exit $failed
