# ======================================================================
# mode_checks.tcl               Setup checks of register data pins
# ======================================================================
# Usage: sta -exit scripts/targets/mode_checks.tcl, with MIB_LEVEL and
# MIB_MODE (func or shift) set. MIB_SDC may name another file of the
# mode, such as a hand-off view.
source scripts/targets/libraries.tcl
set level $::env(MIB_LEVEL)
set mode  $::env(MIB_MODE)
set name  "mode_checks $level $mode"
set failed 0

set sdc [expr {[info exists ::env(MIB_SDC)] ? $::env(MIB_SDC) : "constraints/$level.$mode.sdc"}]
need $name $build/$level/final.v $sdc
read_corner SS $name
if {$level eq "mib_engine"} {
  set view $build/mib_bank/views/mib_bank_ss.lib
  need $name $view
  read_liberty $view
}
read_verilog $build/$level/final.v
if {[catch {link_design $level} message]} { stop $name "link failed: $message" }
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------
# Data pins
# ----------------------------------------------------------------------
# A data pin is an input with a setup check in its cell's timing: the D,
# SI and SE pins of flops, the enables of clock gates, SRAM inputs and,
# at the top, the banks' inputs. Each cell type is looked up once.
set checked_pins [dict create]
set data_pins {}
foreach cell [get_cells -hierarchical *] {
  set master [get_name [get_lib_cells -quiet -of_objects $cell]]
  if {$master eq ""} continue
  if {![dict exists $checked_pins $master]} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] eq "setup"} { lappend names [get_property $pin lib_pin_name]; break }
      }
    }
    dict set checked_pins $master $names
  }
  foreach pin_name [dict get $checked_pins $master] {
    lappend data_pins [get_pins [get_full_name $cell]/$pin_name]
  }
}
if {![llength $data_pins]} { stop $name "no register data pin found" }

# ----------------------------------------------------------------------
# Checks in this mode
# ----------------------------------------------------------------------
# A pin held by case analysis has no check to make. Any other data pin
# must have a setup slack, which needs both a clock at its register and
# an arrival.
set held 0
set unchecked {}
foreach pin $data_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held; continue }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e29} { lappend unchecked [get_full_name $pin] }
}
puts [format "NOTE  %-34s %d data pins, %d held by case analysis, %d checked" $name \
  [llength $data_pins] $held [expr {[llength $data_pins] - $held - [llength $unchecked]}]]
foreach pin [lrange $unchecked 0 9] { puts "  no setup check at $pin" }
verdict [expr {![llength $unchecked]}] $name "[llength $unchecked] data pins without a setup check" "0"
if {$failed} { exit 1 }
