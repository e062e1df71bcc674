# ======================================================================
# flat_timing.tcl               Flat timing of the top and four banks
# ======================================================================
# Usage: sta -exit scripts/targets/flat_timing.tcl, with MIB_MODE (func or
# shift) and MIB_CORNER (SS, TT or FF) set. MIB_TOP_NETLIST and
# MIB_TOP_SPEF may name other files of the top.
source scripts/targets/libraries.tcl
set mode   $::env(MIB_MODE)
set corner $::env(MIB_CORNER)
set name   "flat_timing $mode [string tolower $corner]"
set failed 0

set top_netlist [expr {[info exists ::env(MIB_TOP_NETLIST)] ? $::env(MIB_TOP_NETLIST) : "$build/mib_engine/final.v"}]
set top_spef    [expr {[info exists ::env(MIB_TOP_SPEF)] ? $::env(MIB_TOP_SPEF) : "$build/mib_engine/final.spef"}]
if {![file exists $top_netlist]} { stop $name "missing $top_netlist, the top is not routed yet" }
need $name $top_spef $build/mib_bank/final.v $build/mib_bank/final.spef constraints/mib_engine.$mode.sdc

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------
# The bank is linked from its own netlist, never from its timing view,
# so that paths run through the partition's registers.
read_corner $corner $name
read_verilog $build/mib_bank/final.v
read_verilog $top_netlist
if {[catch {link_design mib_engine} message]} { stop $name "link failed: $message" }
foreach index {0 1 2 3} {
  if {![llength [get_cells -quiet u_bank$index]]} { stop $name "u_bank$index is missing in $top_netlist" }
}

# The kit's extraction rules hold one RC corner, so every corner reads
# the same parasitics. SS takes them as its maximum and FF as its
# minimum, since a session holds one corner.
read_spef $top_spef
foreach index {0 1 2 3} {
  read_spef -path u_bank$index $build/mib_bank/final.spef
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# ----------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the top's registers,
# as sign-off reads them with the banks as views. The clocks are built
# once here to find the register nearest that mean, leaving out every
# register inside a bank, and the constraints then take it as reference.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set handle [open constraints/mib_engine.$mode.sdc]
set mode_text [read $handle]
close $handle
foreach variable {mib_clk_period mib_mgmt_period} {
  if {![regexp "set $variable +(\\S+)" $mode_text -> $variable]} { stop $name "no $variable in the mode's constraints" }
}
create_clock -name clk -period $mib_clk_period [get_ports clk]
create_clock -name mgmt_clk -period $mib_mgmt_period [get_ports mgmt_clk]
set_propagated_clock [all_clocks]

set ::mib_port_reference [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  set top_pins [dict filter $pins script {pin corners} { expr {![string match u_bank* [get_full_name $pin]]} }]
  if {[info exists ::env(MIB_FLAT_ALL_REGISTERS)]} { set top_pins $pins }
  set times [lmap corners [dict values $top_pins] { lindex [dict values $corners] 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best ""
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
    if {$best eq "" || $off < $best_off} { set best [get_full_name $pin]; set best_off $off }
  }
  if {$best eq ""} { stop $name "no register of the top on $clock" }
  dict set ::mib_port_reference $clock $best
  puts [format "NOTE  %-34s %s, %d registers, mean %.1f ps" "port reference $clock" $best \
    [dict size $top_pins] [expr {1e12 * $mean}]]
}

source constraints/mib_engine.$mode.sdc

# In shift the constraints hold the scan flops' SE pins, the banks'
# among them, and leave the clock gates' test enables free, so that the
# registers behind every gate are timed.
if {$mode eq "shift"} {
  if {![llength $mib_scan_case]} { stop $name "no scan flop SE pin held in shift" }
  puts [format "NOTE  %-34s held at 1 on %d scan flop SE pins" "scan_en" [llength $mib_scan_case]]
}

# The banks' row SRAMs have a typical view only, so their arcs carry the
# same doubled margin as in the bank's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
report_parasitic_annotation

# ----------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "NOTE  %-34s setup TNS %.1f ps, hold TNS %.1f ps" $name [total_negative_slack -max] [total_negative_slack -min]]
verdict [expr {$setup >= 0.0}] "$name setup" [format "WNS %.1f ps" $setup] "at least 0"
verdict [expr {$hold >= 0.0}] "$name hold" [format "WNS %.1f ps" $hold] "at least 0"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------
# Crossbar hop
# ----------------------------------------------------------------------
# Delta vectors and requests go from the top's output registers into
# each bank, credits and responses come back. The worst path of each
# direction is printed with its ends.
proc hop {label pins} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { stop "$::name $label" "no timed path through [llength $pins] pins" }
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    set from [get_full_name [get_property $worst startpoint]]
    set to   [get_full_name [get_property $worst endpoint]]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    verdict [expr {$slack >= 0.0}] "$::name $label $check" [format "%.1f ps, %s to %s" $slack $from $to] "at least 0"
    report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 1
  }
}

foreach index {0 1 2 3} {
  hop "u_bank$index in" [get_pins [lmap port {delta_valid delta_row* delta_data* req_valid req_clear req_row* req_slot*} {
    string cat u_bank$index/$port
  }]]
  hop "u_bank$index out" [get_pins [list u_bank$index/delta_credit u_bank$index/rsp_valid u_bank$index/rsp_data*]]
}
exit $failed
