# ======================================================================
# sdc.tcl                       Resolved constraints of one mode
# ======================================================================
# The three corners are loaded together, so that each port delay names
# the register nearest the mean clock arrival at every corner.
source flow/checks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/final.odb
source flow/setup.tcl
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)

foreach name $corners { read_spef -corner [string tolower $name] $work/$level.spef }

# read_constraints keeps its log in the session's own folder.
set build $work/sdc_$mode
set ::clock_tree_built 1
read_constraints $root/constraints/$level.$mode.sdc
write_sdc -no_timestamp -digits 4 $work/$level.$mode.sdc.raw

# Worst slack at every corner and through every port, for the
# read-back in sdc_check.tcl. A port held by case analysis is recorded
# by its value, since OpenSTA still reports a slack through it.
set handle [open $work/$level.$mode.slack w]
foreach name $corners {
  foreach side {max min} {
    puts $handle [list corner [string tolower $name] $side [worst_slack -corner [string tolower $name] -$side]]
  }
}
foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    puts $handle [list port [get_full_name $port] case $value]
    continue
  }
  foreach side {max min} {
    puts $handle [list port [get_full_name $port] $side [get_property $port slack_$side]]
  }
}
close $handle
