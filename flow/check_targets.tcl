# ======================================================================
# check_targets.tcl             Placed design against floorplan targets
# ======================================================================
# Usage: openroad -exit flow/check_targets.tcl, with MIB_LEVEL set and
# optionally MIB_SETTINGS and MIB_ODB naming other files to hold.

set level    $::env(MIB_LEVEL)
set settings [expr {[info exists ::env(MIB_SETTINGS)] ? $::env(MIB_SETTINGS) : "flow/settings_$level.tcl"}]
set odb      [expr {[info exists ::env(MIB_ODB)] ? $::env(MIB_ODB) : "$::env(MIB_BUILD)/$level/4_place.odb"}]
source $settings
read_db $odb

set block  [ord::get_db_block]
set die    [$block getDieArea]
set faults 0

proc verdict {ok item detail} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr ::faults
  }
}

proc um {value} { ord::dbu_to_microns $value }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# Partition utilization is 53% once routed. A placed bank has its scan
# flops but not yet its clock tree and hold buffers, which add 8 to 24%
# to the cell area, or 1 to 3 points here, so 48 to 54% is accepted.
set utilization_target {48.0 54.0}
set layer_limit  [dict create mib_bank M5 mib_engine M7]
set macro_orient [dict create \
  u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180]

# ----------------------------------------------------------------------
# Outline and layers
# ----------------------------------------------------------------------
verdict [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
  outline "[um [$die dx]] x [um [$die dy]] um, settings $die_width x $die_height"

set tech [ord::get_db_tech]
set limit [[$tech findLayer [dict get $layer_limit $level]] getRoutingLevel]
lassign [split $signal_layers -] low high
verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $limit}] \
  "signal layers" "$signal_layers, limit [dict get $layer_limit $level]"
lassign [split $clock_layers -] low high
verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $limit}] \
  "clock layers" "$clock_layers, limit [dict get $layer_limit $level]"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
      if {$signal && $pin_level > $limit} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high_pins]}] "pin layers" "[llength $high_pins] signal pins above [dict get $layer_limit $level]"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$level eq "mib_bank"} {
  set used [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
  lassign $utilization_target low high
  verdict [expr {$used >= $low && $used <= $high}] utilization \
    [format "%.1f%% (cells %.0f, macros %.0f, partition %.0f um2), accepted %s to %s%%" \
       $used $cell_area $macro_area $die_area $low $high]
} else {
  set free [expr {$die_area - $macro_area}]
  puts [format "NOTE  %-28s %.1f%% of the spine and channels (cells %.0f um2)" \
    "top density" [expr {100.0 * $cell_area / $free}] $cell_area]
}

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------
set rows [$block getRows]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set halo [ord::microns_to_dbu $macro_halo]

  # No row may reach into the halo around a macro.
  set intruders 0
  foreach row $rows {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      incr intruders
    }
  }
  verdict [expr {!$intruders}] "keep-out $name" "$intruders rows within $macro_halo um"

  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west [expr {$centre_x < [$die dx] / 2.0}]
  if {$level eq "mib_bank"} {
    # Each column hangs from the north edge, one SRAM under the next.
    # Gaps of up to two M4 pitches put the pins on the tracks and keep
    # them clear of the SRAM below.
    set expected [expr {$west ? "MY" : "R0"}]
    set side [expr {$west ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set slack [ord::microns_to_dbu 0.096]
    set hung [expr {[$die yMax] - [$box yMax] <= $slack}]
    foreach other $macro_boxes {
      set gap [expr {[$other yMin] - [$box yMax]}]
      if {$gap >= 0 && $gap <= $slack && [$other xMin] == [$box xMin]} { set hung 1 }
    }
    verdict [expr {$orient eq $expected && $side && $hung}] "macro $name" \
      "$orient, expected $expected, on the [expr {$west ? "west" : "east"}] edge: $side, stacked from the north edge: $hung"
  } elseif {[dict exists $macro_orient $name]} {
    verdict [expr {$orient eq [dict get $macro_orient $name]}] "macro $name" \
      "$orient, expected [dict get $macro_orient $name]"
  } else {
    # FIFOs lie in the spine, RX in the west half with pins east.
    set spine_low  [ord::microns_to_dbu $bank_height]
    set spine_high [ord::microns_to_dbu [expr {$bank_height + $spine_height}]]
    set expected [expr {$west ? "MY" : "R0"}]
    set inside [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
    verdict [expr {$orient eq $expected && $inside}] "macro $name" \
      "$orient, expected $expected, in the spine: $inside"
  }
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}

set misplaced {}
set inner_x 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { lappend misplaced "$name unplaced"; continue }
  set side [pin_side $bterm]
  if {$level eq "mib_bank"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inner_x [expr {max($inner_x, $x)}]
    if {$side ne "south" || $x < [$die dx] / 2} { lappend misplaced "$name $side" }
  } else {
    set expected [expr {[string match rx_* $name] ? "west" : [string match tx_* $name] ? "east" : "south"}]
    if {$side ne $expected} { lappend misplaced "$name $side" }
  }
}
verdict [expr {![llength $misplaced]}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# No signal pin may sit on a supply strap of its own layer.
set strap_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend strap_boxes $box }
    }
  }
}
set shorted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach strap $strap_boxes {
        if {[$strap getTechLayer] ne [$box getTechLayer]} continue
        if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax] &&
            [$box yMin] < [$strap yMax] && [$strap yMin] < [$box yMax]} {
          lappend shorted [$bterm getName]
        }
      }
    }
  }
}
verdict [expr {![llength $shorted]}] "pins clear of straps" "[llength $shorted] on a strap [lrange $shorted 0 4]"

if {$level eq "mib_bank"} {
  set clk [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clk_x [expr {([$clk xMin] + [$clk xMax]) / 2}]
  verdict [expr {$clk_x == $inner_x}] "clk at inner end" "clk at [um $clk_x] um"
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set plain {}
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} { lappend plain [$inst getName] }
  if {[regexp {^SDF} $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} { incr loose }
  }
}
verdict [expr {![llength $plain] && $scan}] "scan flops" "$scan scan flops, [llength $plain] plain"
verdict [expr {!$loose}] "scan enable" "$loose scan flops without SE"

# Chains are traced from scan_in to scan_out once they are stitched,
# through port, hold and delay buffers. A hardened block on the way
# counts as a link of its own.
proc next_sink {net {depth 0}} {
  if {$depth > 20} { return {open} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match scan_in* $pin]} { return [list block $inst $pin] }
    if {[string match SDF* [$master getName]] && $pin eq "SI"} { return [list flop $inst] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set found [next_sink [$out getNet] [expr {$depth + 1}]]
      if {[lindex $found 0] ne "open"} { return $found }
    }
  }
  return {open}
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
  puts "NOTE  chains                       not stitched yet"
} else {
  set lengths {}
  set broken {}
  set on_chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set flops 0
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      lassign [next_sink $net] kind object pin
      if {$kind eq "flop"} {
        incr flops
        set net [[$object findITerm QN] getNet]
      } elseif {$kind eq "block"} {
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      } else {
        if {$kind eq "port"} { set end [$object getName] }
        break
      }
      if {$net eq "NULL"} break
    }
    if {$end ne "scan_out\[$chain\]"} { lappend broken "scan_in\[$chain\] ends at [expr {$end eq "" ? "an open net" : $end}]" }
    incr on_chains $flops
    dict set lengths $chain $flops
  }
  verdict [expr {![llength $broken]}] "chains whole" "[dict size $lengths] chains, [llength $broken] broken [lrange $broken 0 2]"
  verdict [expr {$on_chains == $scan}] "chains cover the flops" "$on_chains of $scan scan flops on a chain"
  puts [format "NOTE  %-28s %s" "chain lengths" [join [dict values $lengths] " "]]
}

if {$faults} {
  puts "check_targets: $faults targets missed"
  exit 1
}
puts "check_targets: every target met"
