# ======================================================================
# bump_sources.tcl              IR-drop feed points under the bumps
# ======================================================================
# Usage: MIB_ODB=build/mib_engine/3_pdn.odb openroad -exit scripts/targets/bump_sources.tcl
# Prints the [power] sources of signoff/mib_engine.toml.
read_db $::env(MIB_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Bump plan
# ----------------------------------------------------------------------
# Each rail has bumps on a 50 um grid centred on the die, VSS offset
# from VDD by half a pitch in x and y. A bump is a 16 um pad over the
# M9 straps of its rail, so every strap of its net under the pad is fed
# at points 2 um apart.
set pitch   50.0
set pad     16.0
set step    2.0
set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die dx]]
set height  [ord::dbu_to_microns [$die dy]]
set centre_x [expr {$width / 2}]
set centre_y [expr {$height / 2}]

proc grid {centre offset size pitch} {
  set first [expr {$centre + $offset - $pitch * floor(($centre + $offset) / $pitch)}]
  set points {}
  for {set value $first} {$value <= $size} {set value [expr {$value + $pitch}]} {
    lappend points $value
  }
  return $points
}

# ----------------------------------------------------------------------
# M9 straps of each rail
# ----------------------------------------------------------------------
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                                      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength [dict get $straps $name]]} { puts "FAIL  no M9 straps on $name"; exit 1 }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------
foreach {name offset} [list VDD [expr {$pitch / 2}] VSS 0.0] {
  set points {}
  set bumps 0
  foreach x [grid $centre_x $offset $width $pitch] {
    foreach y [grid $centre_y $offset $height $pitch] {
      set fed 0
      foreach strap [dict get $straps $name] {
        lassign $strap x0 y0 x1 y1
        if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2} continue
        set strap_x [expr {($x0 + $x1) / 2}]
        for {set point [expr {$y - $pad / 2}]} {$point <= $y + $pad / 2} {set point [expr {$point + $step}]} {
          if {$point < $y0 || $point > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  # One point a line, since the tool's log splits very long lines.
  puts "# $name: $bumps bumps, [llength $points] feed points"
  puts "sources.$name = \["
  foreach point $points { puts "  $point," }
  puts "\]"
}
