# ======================================================================
# slvt_share.tcl                SLVT share of a level's standard cells
# ======================================================================
# Usage: sta -exit scripts/targets/slvt_share.tcl, with MIB_LEVEL set and
# optionally MIB_NETLIST naming another netlist.
source scripts/targets/libraries.tcl
set level   $::env(MIB_LEVEL)
set netlist [expr {[info exists ::env(MIB_NETLIST)] ? $::env(MIB_NETLIST) : "$build/$level/final.v"}]
set name    "slvt_share $level"
set failed  0

need $name $netlist
read_corner TT $name
if {$level eq "mib_engine"} {
  need $name $build/mib_bank/views/mib_bank_tt.lib
  read_liberty $build/mib_bank/views/mib_bank_tt.lib
}
read_verilog $netlist
if {[catch {link_design $level} message]} { stop $name "link failed: $message" }

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------
# Taps, fill and decap are left out, as are macros and the banks at the
# top. Every other instance must be a kit cell of a known flavor.
set counts [dict create LVT 0 RVT 0 SLVT 0 physical 0 macro 0]
set unknown {}
foreach cell [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor]
  } elseif {$master in {fakeram7_64x256 fakeregfile_64x64 mib_bank}} {
    dict incr counts macro
  } else {
    lappend unknown "[get_full_name $cell] ($master)"
  }
}
if {[llength $unknown]} { stop $name "[llength $unknown] cells of no known kind: [lrange $unknown 0 4]" }

set standard [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {!$standard} { stop $name "no standard cells in $netlist" }
set share [expr {100.0 * [dict get $counts SLVT] / $standard}]
puts [format "NOTE  %-34s LVT %d, RVT %d, SLVT %d; left out: %d tap, fill or decap, %d macros" \
  "cell count $level" [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
  [dict get $counts physical] [dict get $counts macro]]
verdict [expr {$share <= 25.0}] $name \
  [format "%.2f%% (%d of %d standard cells)" $share [dict get $counts SLVT] $standard] "at most 25%"
exit $failed
