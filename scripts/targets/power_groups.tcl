# ======================================================================
# power_groups.tcl              Clock, status path and register cells
# ======================================================================
# Usage: sta -exit scripts/targets/power_groups.tcl, with MIB_LEVEL set and
# MIB_POWER_GROUPS naming the list to write.
source scripts/targets/libraries.tcl
set level   $::env(MIB_LEVEL)
set listing $::env(MIB_POWER_GROUPS)
set name    "power_groups $level"

need $name $build/$level/final.v constraints/$level.func.sdc
read_corner TT $name
if {$level eq "mib_engine"} {
  need $name $build/mib_bank/views/mib_bank_tt.lib
  read_liberty $build/mib_bank/views/mib_bank_tt.lib
}
read_verilog $build/$level/final.v
if {[catch {link_design $level} message]} { stop $name "link failed: $message" }
set ::clock_tree_built 1
source constraints/$level.func.sdc

set groups [dict create]
proc standard_cell {cell} {
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_lib_cells -of_objects $cell] name]
}

# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------
# A cell counts when every output lies in the clock network, as in the
# clock group of report_power. These are the buffers, delay chains, clock
# gates and the tree builder's dummy loads.
foreach cell [get_cells *] {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0 || ![standard_cell $cell]} continue
  set on_clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} { set on_clock 0; break }
  }
  if {$on_clock} { dict set groups [get_full_name $cell] clock }
}

# ----------------------------------------------------------------------
# Status data paths
# ----------------------------------------------------------------------
# The testbench drives random data on the status pins of an idle stream,
# so the cells from these pins to their first registers switch in every
# window.
set nets {}
foreach port [get_ports {rx_status_data* tx_status_data*}] {
  lappend nets [get_nets [get_full_name $port]]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    if {[dict exists $groups $instance] || ![standard_cell $cell]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      dict set groups $instance status_register
      continue
    }
    dict set groups $instance status_path
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend nets {*}[get_nets -quiet -of_objects $output]
    }
  }
}

# ----------------------------------------------------------------------
# Other registers
# ----------------------------------------------------------------------
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  if {![dict exists $groups $instance] && [standard_cell $cell]} { dict set groups $instance register }
}

# ----------------------------------------------------------------------
# List
# ----------------------------------------------------------------------
set counts [dict create clock 0 status_path 0 status_register 0 register 0]
set file [open $listing w]
dict for {instance group} $groups {
  puts $file "$group $instance"
  dict incr counts $group
}
close $file
dict for {group count} $counts {
  if {$count == 0} { stop $name "no cell in the group $group" }
}
puts [format "PASS  %-34s %s cells in %s" $name [join [lmap {group count} $counts {string cat "$count $group"}] ", "] $listing]
