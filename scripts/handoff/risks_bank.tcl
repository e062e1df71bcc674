# ======================================================================
# risks_bank.tcl                Row forwarding loop and bank clock tree
# ======================================================================
# Usage: sta -exit scripts/handoff/risks_bank.tcl, with MIB_CORNER (SS,
# TT or FF) set. MIB_NETLIST and MIB_SPEF may name other files of the
# bank.
source scripts/targets/libraries.tcl
set corner  $::env(MIB_CORNER)
set netlist [expr {[info exists ::env(MIB_NETLIST)] ? $::env(MIB_NETLIST) : "$build/mib_bank/final.v"}]
set spef    [expr {[info exists ::env(MIB_SPEF)] ? $::env(MIB_SPEF) : "$build/mib_bank/final.spef"}]
set name    "risks_bank [string tolower $corner]"
set failed  0

need $name $netlist $spef constraints/mib_bank.func.sdc
read_corner $corner $name
read_verilog $netlist
if {[catch {link_design mib_bank} message]} { stop $name "link failed: $message" }
read_spef $spef
set ::clock_tree_built 1
source constraints/mib_bank.func.sdc

# Every driven load must see its extracted parasitics. Only drivers
# without a load, such as the tree builder's load cells, may be missing
# from the SPEF file.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} { stop $name "no annotation report" }
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {[string match "Found*" $line]} break
  set pin [get_pins -quiet [string map {\\ ""} [string trim $line]]]
  if {![llength $pin]} { stop $name "unknown driver [string trim $line]" }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} continue
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} { lappend missing [get_full_name $pin]; break }
  }
  $iterator finish
}
if {[llength $missing]} { stop $name "[llength $missing] drivers of loads without parasitics, first [lindex $missing 0]" }
puts [format "NOTE  %-34s %d drivers without parasitics, none of them with a load" "parasitics" $count]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Arrival at the register clock pins from the bank's clk pin, SRAM
# clocks and clock gates left out.
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[get_property [get_lib_cells -of_objects [$pin instance]] name] eq "fakeram7_64x256"} continue
  lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
}
if {![llength $times]} { stop $name "no register on clk" }
set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set early [tcl::mathfunc::min {*}$times]
set late  [tcl::mathfunc::max {*}$times]
puts [format "NOTE  %-34s mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps, %d registers" \
  "clock mib_bank" $mean $early $late [expr {$late - $early}] [llength $times]]

# ----------------------------------------------------------------------
# Row forwarding loop
# ----------------------------------------------------------------------
# The loop runs from each slot's sum register through the forwarding
# select into its current-row register, and from there through the
# 56-bit add back into the sum register. Both legs are one cycle.
set sum_registers     [get_cells -quiet {gen_slot[*].gen_used.u_slot/sum_*}]
set current_registers [get_cells -quiet {gen_slot[*].gen_used.u_slot/current_*}]
if {![llength $sum_registers] || ![llength $current_registers]} { stop $name "no sum or current-row registers" }
puts [format "NOTE  %-34s %d sum and %d current-row registers" "loop registers" \
  [llength $sum_registers] [llength $current_registers]]

set delay [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $delay]
set worst [lindex [find_timing_paths -path_delay $delay] 0]
puts [format "NOTE  %-34s %.1f ps, %s to %s" "bank worst $check" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
foreach {leg from to} [list forward $sum_registers $current_registers add $current_registers $sum_registers] {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay $delay] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { stop $name "no timed path on the $leg leg" }
  verdict [expr {[get_property $worst slack] >= 0.0}] "loop $leg $check" \
    [format "%.1f ps, %s to %s" [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] "at least 0"
}

# ----------------------------------------------------------------------
# SLVT cells
# ----------------------------------------------------------------------
# A cell is on the loop when it lies in the fanout of the sum registers
# and in the fanin of the current-row registers, or in the fanout of
# the current-row registers and the fanin of the sum registers.
proc cell_names {cells} {
  set names [dict create]
  foreach cell $cells { dict set names [get_full_name $cell] 1 }
  return $names
}

proc data_pins {registers direction} {
  set pins {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      set pin_name [get_property $pin lib_pin_name]
      if {$direction eq "out" && $pin_name in {Q QN}} { lappend pins $pin }
      if {$direction eq "in" && $pin_name eq "D"} { lappend pins $pin }
    }
  }
  return $pins
}

set loop_cells [dict create]
foreach {from to} [list $sum_registers $current_registers $current_registers $sum_registers] {
  set fanout [cell_names [get_fanout -from [data_pins $from out] -flat -only_cells -trace_arcs timing]]
  set fanin  [cell_names [get_fanin -to [data_pins $to in] -flat -only_cells -trace_arcs timing]]
  dict for {cell_name _} $fanout {
    if {[dict exists $fanin $cell_name]} { dict set loop_cells $cell_name 1 }
  }
}

set slvt_all 0
set slvt_loop 0
set standard 0
foreach cell [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} continue
  incr standard
  if {$flavor ne "SL"} continue
  incr slvt_all
  if {[dict exists $loop_cells [get_full_name $cell]]} { incr slvt_loop }
}
puts [format "NOTE  %-34s %d cells on the loop, %d of them SLVT" "loop cells" [dict size $loop_cells] $slvt_loop]
if {![dict size $loop_cells]} { stop $name "no cell found on the loop" }
set share [expr {100.0 * $slvt_all / $standard}]
verdict [expr {$share <= 25.0}] "slvt_share mib_bank" \
  [format "%.2f%% (%d of %d standard cells, %d on the loop)" $share $slvt_all $standard $slvt_loop] "at most 25%"
exit $failed
