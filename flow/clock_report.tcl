# ======================================================================
# clock_report.tcl              Insertion delay and skew at one corner
# ======================================================================
source flow/checks.tcl
read_db $::env(MIB_ODB)
source flow/setup.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc

# A routed database is extracted, anything earlier estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_routed $build/clock_report_[string tolower $corner].spef
  file delete $build/clock_report_[string tolower $corner].spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------
set macros  [::clock_arrival::macros]
set arrival [dict create]
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set pins [dict get [::clock_arrival::latencies $macros] $clock]
  dict for {pin corners} $pins {
    dict set arrival $clock [get_full_name $pin] [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}

# Macro clock pins, which the mean leaves out.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
set inputs [lmap port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set port
}]
set at_ports {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} continue
  lappend at_ports [get_full_name [$pin instance]]
}
set at_ports [lsort -unique $at_ports]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set corner_name [string tolower $corner]
file mkdir $build/reports
set handle [open $build/reports/clock_$::env(MIB_TAG)_$corner_name.rpt w]
proc line {handle text} { puts $text; puts $handle $text }

dict for {clock pins} $arrival {
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least [tcl::mathfunc::min {*}$values]
  set most  [tcl::mathfunc::max {*}$values]
  line $handle [format "%-6s %-4s sinks %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
    $clock $corner_name [llength $values] $mean $least $most [expr {$most - $least}]]

  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  dict for {pin time} $pins {
    if {[file dirname $pin] ni $at_ports && [regsub {/[^/]+$} $pin {}] ni $at_ports} continue
    incr count
    set off [expr {abs($time - $mean)}]
    if {$off > 30.0} { incr over }
    if {$off > $worst} { set worst $off; set worst_pin $pin }
  }
  line $handle [format "%-6s %-4s port registers %d, worst %.1f ps from the mean (%s), %d over 30 ps" \
    $clock $corner_name $count $worst $worst_pin $over]
}

foreach pin $macro_pins {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    line $handle [format "%-6s %-4s macro %-28s %6.1f ps" $clock $corner_name $pin \
      [expr {1e12 * [lindex [dict values $corners] 0]}]]
  }
}

report_clock_skew -setup
report_clock_skew -hold
close $handle
