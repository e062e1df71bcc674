# ======================================================================
# utilization.tcl               Partition utilization of mib_bank
# ======================================================================
# Usage: openroad -exit scripts/targets/utilization.tcl, optionally with
# MIB_ODB naming another database.
source scripts/targets/libraries.tcl
set odb    [expr {[info exists ::env(MIB_ODB)] ? $::env(MIB_ODB) : "$build/mib_bank/final.odb"}]
set name   "utilization mib_bank"
set failed 0

need $name $odb
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { stop $name "no block in $odb" }

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------
# Cells, taps and macros count, fill and decap do not. The partition is
# the die, since the bank's rows fill its outline.
proc um2 {width height} { expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]} }

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set left_out   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set partition [expr {$width * $height}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $partition}]
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# 53% is a design value, so a figure within one point of it meets it.
# The outline that gives exactly 53% keeps the present aspect ratio.
set side_scale [expr {sqrt($used / 0.53 / $partition)}]
puts [format "NOTE  %-34s cells %.1f, taps %.1f, macros %.1f um2 (%d fill and decap left out)" \
  "areas mib_bank" $cell_area $tap_area $macro_area $left_out]
puts [format "NOTE  %-34s %.3f x %.3f um would give 53%% at this cell area (now %.3f x %.3f um)" \
  "outline for 53%" [expr {$width * $side_scale}] [expr {$height * $side_scale}] $width $height]
puts [format "NOTE  %-34s %.2f%% of the core's %.1f um2" "core utilization" [expr {100.0 * $used / $core_area}] $core_area]
verdict [expr {abs($utilization - 53.0) <= 1.0}] $name \
  [format "%.2f%% of %.1f um2" $utilization $partition] "53% within 1 point"
exit $failed
