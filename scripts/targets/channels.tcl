# ======================================================================
# channels.tcl                  Channels between the bank partitions
# ======================================================================
# Usage: openroad -exit scripts/targets/channels.tcl, optionally with
# MIB_ODB naming another database of the top.
source scripts/targets/libraries.tcl
set odb [expr {[info exists ::env(MIB_ODB)] ? $::env(MIB_ODB) :
               [expr {[file exists $build/mib_engine/final.odb] ? "$build/mib_engine/final.odb" : "$build/mib_engine/4_place.odb"}]}]
set name   "channels mib_engine"
set failed 0

need $name $odb
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { stop $name "no block in $odb" }
puts "NOTE  database                           $odb"

# ----------------------------------------------------------------------
# Bank outlines
# ----------------------------------------------------------------------
set boxes [dict create]
foreach index {0 1 2 3} {
  set inst [$block findInst u_bank$index]
  if {$inst eq "NULL"} { stop $name "u_bank$index is not in $odb" }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { stop $name "u_bank$index is not placed" }
  set box [$inst getBBox]
  dict set boxes $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# ----------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------
# A gap lies between two banks whose outlines face each other across one
# axis and overlap along the other. A gap that holds a FIFO macro is the
# spine, a placement region of its own. Every other gap is a plain
# channel and is held to the limit.
set fifo_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_bank* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend fifo_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc holds_macro {x0 y0 x1 y1} {
  foreach box $::fifo_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$mx0 < $x1 && $x0 < $mx1 && $my0 < $y1 && $y0 < $my1} { return 1 }
  }
  return 0
}

set worst 0.0
set plain 0
set spine 0
foreach a {0 1 2 3} {
  lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
  foreach b {0 1 2 3} {
    if {$b <= $a} continue
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > 0} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set axis x
      set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } elseif {$overlap_x > 0} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set axis y
      set region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } else {
      continue
    }
    if {$gap < 0} { stop $name "u_bank$a and u_bank$b overlap" }
    if {[holds_macro {*}$region]} {
      incr spine
      set kind spine
    } else {
      incr plain
      set kind "plain channel"
      set worst [expr {max($worst, $gap)}]
    }
    puts [format "NOTE  %-34s %.3f um across %s, %s" "gap u_bank$a u_bank$b" $gap $axis $kind]
  }
}
if {$plain + $spine != 4} { stop $name "[expr {$plain + $spine}] gaps found, four expected in a 2x2 arrangement" }
if {!$plain} { stop $name "no plain channel found" }
verdict [expr {$worst <= 12.0}] $name [format "widest %.3f um of %d plain channels" $worst $plain] "at most 12 um"
exit $failed
