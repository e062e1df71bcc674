# ======================================================================
# sdc_check.tcl                 Resolved constraints against their source
# ======================================================================
# Reads one mode's resolved SDC back and compares the worst slack at
# every corner, and through every port, with the figures of the session
# that wrote it.
source flow/checks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/final.odb
source flow/setup.tcl
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)

foreach name $corners { read_spef -corner [string tolower $name] $work/$level.spef }
set build $work/check_$mode
read_constraints $work/$level.$mode.sdc

set handle [open $work/$level.$mode.slack]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $lines] < 2 * [llength $corners]} { fail_stage "$work/$level.$mode.slack is incomplete" }

set differ {}
foreach line $lines {
  lassign $line kind name side expected
  if {$kind eq "corner"} {
    set found [worst_slack -corner $name -$side]
    puts [format "HANDOFF %-6s %-3s %-4s source %10.3f resolved %10.3f" $mode $name $side $expected $found]
  } elseif {$side eq "case"} {
    set found [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
  } else {
    set found [get_property [get_ports $name] slack_$side]
  }
  set same [expr {$found eq $expected}]
  if {!$same && [string is double -strict $found] && [string is double -strict $expected]} {
    set same [expr {abs($found - $expected) <= 0.01}]
  }
  if {!$same} { lappend differ "$kind $name $side: source $expected, resolved $found" }
}
foreach item [lrange $differ 0 9] { puts "  $item" }
if {[llength $differ]} { fail_stage "$level.$mode.sdc: [llength $differ] of [llength $lines] slacks differ from the source's" }
puts "MIB-CHECK $level.$mode.sdc times as its source at [llength $lines] corner and port slacks"
