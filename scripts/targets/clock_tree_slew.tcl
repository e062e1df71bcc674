# ======================================================================
# clock_tree_slew.tcl           Slew at every pin of the clock tree
# ======================================================================
# Usage: sta -exit scripts/targets/clock_tree_slew.tcl, with MIB_LEVEL,
# MIB_MODE (func or shift) and MIB_CORNER (SS, TT or FF) set.
source scripts/targets/libraries.tcl
set level  $::env(MIB_LEVEL)
set mode   $::env(MIB_MODE)
set corner $::env(MIB_CORNER)
set name   "clock_tree_slew $level $mode [string tolower $corner]"
set failed 0

# The flow's own limit on clock paths, which sign-off does not read. A
# level whose flow sets none has its tree read and reported only.
source flow/settings_$level.tcl

need $name $build/$level/final.v $build/$level/final.spef constraints/$level.$mode.sdc
read_corner $corner $name
if {$level eq "mib_engine"} {
  set view $build/mib_bank/views/mib_bank_[string tolower $corner].lib
  need $name $view
  read_liberty $view
}
read_verilog $build/$level/final.v
if {[catch {link_design $level} message]} { stop $name "link failed: $message" }
read_spef $build/$level/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# ----------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------
# From each clock's source through buffers, inverters and clock gates
# down to the register, macro and block clock pins.
proc tree_pins {} {
  set seen [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet [get_full_name $source]]
      if {![llength $net]} { stop $::name "no net at the clock port [get_full_name $source]" }
      lappend nets $net
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name]} continue
      dict set seen $pin_name $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} continue
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        dict set seen [get_full_name $output] $output
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return [dict values $seen]
}

set pins [tree_pins]
if {[llength $pins] < 10} { stop $name "only [llength $pins] clock tree pins found" }

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { stop $name "no slew at [get_full_name $pin]" }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "NOTE  over the limit: %s %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
set figure [format "%.1f ps at %s, %d of %d tree pins over" $worst $worst_pin [llength $over] [llength $pins]]
if {$clock_slew_limit eq ""} {
  puts [format "NOTE  %-34s %s; the flow sets no limit on this level's clock paths" $name $figure]
} else {
  verdict [expr {![llength $over]}] $name $figure "at most $clock_slew_limit ps"
}
exit $failed
