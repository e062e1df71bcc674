# ======================================================================
# risks_hop.tcl                 Crossbar hop and port budgets, per bank
# ======================================================================
# Usage: sta -exit scripts/handoff/risks_hop.tcl, with MIB_CORNER (SS, TT
# or FF) set. The design is loaded as flat_timing.tcl loads it, in the
# functional mode. MIB_TOP_NETLIST and MIB_TOP_SPEF may name other files
# of the top.
source scripts/targets/libraries.tcl
set corner $::env(MIB_CORNER)
set name   "risks_hop [string tolower $corner]"
set failed 0

set top_netlist [expr {[info exists ::env(MIB_TOP_NETLIST)] ? $::env(MIB_TOP_NETLIST) : "$build/mib_engine/final.v"}]
set top_spef    [expr {[info exists ::env(MIB_TOP_SPEF)] ? $::env(MIB_TOP_SPEF) : "$build/mib_engine/final.spef"}]
need $name $top_netlist $top_spef $build/mib_bank/final.v $build/mib_bank/final.spef constraints/mib_engine.func.sdc

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------
read_corner $corner $name
read_verilog $build/mib_bank/final.v
read_verilog $top_netlist
if {[catch {link_design mib_engine} message]} { stop $name "link failed: $message" }
foreach index {0 1 2 3} {
  if {![llength [get_cells -quiet u_bank$index]]} { stop $name "u_bank$index is missing" }
}

read_spef $top_spef
foreach index {0 1 2 3} {
  read_spef -path u_bank$index $build/mib_bank/final.spef
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The top's port reference is the register nearest the mean arrival of
# the top's own registers, as in flat_timing.tcl.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_propagated_clock [all_clocks]

set ::mib_port_reference [dict create]
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  set top_pins [dict filter $pins script {pin corners} { expr {![string match u_bank* [get_full_name $pin]]} }]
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
}

source constraints/mib_engine.func.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Every driven load must see its extracted parasitics, since a net left
# without them would time as if it had no wire. Only drivers without a
# load, such as the tree builder's load cells and unused SRAM outputs,
# may be missing from the SPEF files.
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
# Clock arrival at each level
# ----------------------------------------------------------------------
# Mean, earliest and latest arrival at the register clock pins of the
# top and of each bank, SRAM clocks and clock gates left out. As in the
# bank's own constraints, its port budgets count from the register
# nearest that mean, early for a hold check and late for setup.
proc spread {label pins} {
  set times [dict create]
  dict for {pin corners} $pins {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] name] in {fakeram7_64x256 fakeregfile_64x64}} continue
    dict set times $pin [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  set values [dict values $times]
  set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early [tcl::mathfunc::min {*}$values]
  set late  [tcl::mathfunc::max {*}$values]
  set nearest ""
  dict for {pin time} $times {
    if {$nearest eq "" || abs($time - $mean) < $nearest_off} { set nearest $pin; set nearest_off [expr {abs($time - $mean)}] }
  }
  set reference [dict create]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges [lindex [$nearest vertices] 0] rise $side] {
      if {[lindex $key 0] eq "clk"} { dict set reference $side [expr {1e12 * $time}] }
    }
  }
  if {[dict size $reference] != 2} { stop $::name "no clk arrival at [get_full_name $nearest]" }
  puts [format "NOTE  %-34s mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps, %d registers" \
    "clock $label" $mean $early $late [expr {$late - $early}] [llength $values]]
  return $reference
}

set clock_pins [dict get [::clock_arrival::latencies] clk]
spread top [dict filter $clock_pins script {pin corners} { expr {![string match u_bank* [get_full_name $pin]]} }]
set bank_reference [dict create]
foreach index {0 1 2 3} {
  set pins [dict filter $clock_pins script {pin corners} { string match u_bank$index/* [get_full_name $pin] }]
  if {![dict size $pins]} { stop $name "no register of u_bank$index on clk" }
  dict set bank_reference $index [spread u_bank$index $pins]
}

# ----------------------------------------------------------------------
# Hop into and out of each bank
# ----------------------------------------------------------------------
# Each bus bit is judged at the leaf pins across the boundary from its
# driver, which no other path reaches. The slack is split at the bank
# pin into the top's margin and the bank's, with the whole boundary net
# charged to the top. The bank's constraints let an input arrive from 0
# to 570 ps after the reference, and an output leave by 400 ps and no
# earlier than 10 ps, which is the hold uncertainty.
set input_budget  570.0
set output_budget 400.0
set hold_uncertainty 10.0

# Returns the leaf driver of the bit and its leaf loads across the
# boundary.
proc bit_pins {pin direction} {
  set driver ""
  set loads {}
  set bank [get_full_name [$pin instance]]
  set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [$other is_top_level_port]} continue
    set inside [string match $bank/* [get_full_name $other]]
    if {[$other is_driver]} { set driver $other }
    if {[$other is_load] && $inside == ($direction eq "in")} { lappend loads $other }
  }
  $iterator finish
  if {$driver eq "" || ![llength $loads]} { stop $::name "[get_full_name $pin] has no leaf driver or load" }
  return [list $driver $loads]
}

proc arrival {pin delay} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $delay]
  if {$path eq "NULL"} { stop $::name "no arrival at [get_full_name $pin]" }
  expr {1e12 * [$path arrival]}
}

set groups {
  delta   in  {delta_valid delta_row[*] delta_data[*]}
  request in  {req_valid req_clear req_row[*] req_slot[*]}
  credit  out {delta_credit}
  return  out {rsp_valid rsp_data[*]}
}
set delay [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $delay]
set slack_property [dict get {max slack_max min slack_min} $delay]

foreach index {0 1 2 3} {
  set early [dict get $bank_reference $index min]
  set late  [dict get $bank_reference $index max]
  foreach {group direction patterns} $groups {
    set worst ""
    set worst_top ""
    set worst_bank ""
    set bits 0
    set constants 0
    foreach pin [get_pins [lmap pattern $patterns { string cat u_bank$index/ $pattern }]] {
      lassign [bit_pins $pin $direction] driver loads
      set slack ""
      set latest ""
      foreach load $loads {
        set value [get_property $load $slack_property]
        if {$slack eq "" || $value < $slack} { set slack $value; set latest $load }
      }
      # Rows 16 to 63 are never addressed, so the top ties the upper row
      # bits low. Such a bit carries no path and is counted apart.
      if {abs($slack) > 1e6} {
        if {[sta::pin_sim_logic_value $driver] ni {0 1}} { stop $name "[get_full_name $pin] is not timed" }
        incr constants
        continue
      }

      # Top's share against the budget
      if {$direction eq "in" && $delay eq "max"} {
        set top [expr {$late + $input_budget - [arrival $latest max]}]
      } elseif {$direction eq "in"} {
        set top [expr {[arrival $latest min] - $early}]
      } elseif {$delay eq "max"} {
        set top [expr {[arrival $driver max] + $slack - $early - $output_budget}]
      } else {
        set top [expr {$slack - ([arrival $driver min] - $late - $hold_uncertainty)}]
      }
      set bank [expr {$slack - $top}]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
      if {$worst_top eq "" || $top < [lindex $worst_top 0]} { set worst_top [list $top [get_full_name $pin]] }
      if {$worst_bank eq "" || $bank < [lindex $worst_bank 0]} { set worst_bank [list $bank [get_full_name $pin]] }
      incr bits
    }
    if {!$bits} { stop $name "u_bank$index has no $group pins" }

    lassign $worst slack pin
    set path ""
    foreach candidate [find_timing_paths -through [get_pins $pin] -path_delay $delay] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { stop $name "no timed path through $pin" }
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    verdict [expr {$slack >= 0.0}] "hop u_bank$index $group $check" \
      [format "%.1f ps at %s, %d bits and %d constant, %s to %s" $slack [file tail $pin] $bits $constants $from $to] "at least 0"
    verdict [expr {[lindex $worst_top 0] >= 0.0}] "budget u_bank$index $group $check" \
      [format "top %.1f ps at %s, bank %.1f ps at %s, reference clock %.1f to %.1f ps" \
        [lindex $worst_top 0] [file tail [lindex $worst_top 1]] \
        [lindex $worst_bank 0] [file tail [lindex $worst_bank 1]] $early $late] "top at least 0"
  }
}
exit $failed
