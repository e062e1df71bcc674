# ======================================================================
# risks_wires.tcl               Routed length of the bank buses
# ======================================================================
# Usage: openroad -exit scripts/handoff/risks_wires.tcl, optionally with
# MIB_ODB naming another database of the top.
source scripts/targets/libraries.tcl
set odb    [expr {[info exists ::env(MIB_ODB)] ? $::env(MIB_ODB) : "$build/mib_engine/final.odb"}]
set name   "risks_wires mib_engine"
set failed 0

need $name $odb
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { stop $name "no block in $odb" }
puts "NOTE  database                           $odb"

# ----------------------------------------------------------------------
# Wire decoding
# ----------------------------------------------------------------------
# Returns {layer dbu ...} for the routed segments of one net. A via
# moves the path to its other layer and adds no length.
proc segment_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { stop $::name "[$net getName] has no routed wire" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  if {![dict size $lengths]} { stop $::name "[$net getName] has a wire without segments" }
  return $lengths
}

# A bus bit runs from its register through the register's output
# inverter and any repeaters to the bank pin, so the nets behind each
# buffer or inverter on the way count as well. Returns the nets and the
# masters of the cells passed.
proc repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc bit_path {net direction} {
  set nets [list $net]
  set masters {}
  while {[llength $nets] < 8} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_bank* [$inst getName]] || ![repeater $inst]} continue
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {$direction eq "out" && [$iterm isInputSignal] && [llength [$net getITerms]] == 2} {
        set next [[$inst findITerm Y] getNet]
      }
      if {$next ne ""} break
    }
    if {$next eq "" || $next eq "NULL"} break
    lappend masters [[$inst getMaster] getName]
    lappend nets $next
    set net $next
  }
  return [list $nets $masters]
}

# ----------------------------------------------------------------------
# Buses of each bank
# ----------------------------------------------------------------------
# The delta bus enters the bank and the return bus leaves it. Every bit
# must be routed on the top's signal layers, M1 to M7.
set allowed {M1 M2 M3 M4 M5 M6 M7}
set units [$block getDbUnitsPerMicron]
foreach index {0 1 2 3} {
  set inst [$block findInst u_bank$index]
  if {$inst eq "NULL"} { stop $name "u_bank$index is not in $odb" }
  foreach {bus direction width} {delta_data in 224 rsp_data out 64} {
    set layers [dict create]
    set longest 0
    set longest_bit ""
    set total 0
    set buffers 0
    set inverters 0
    set bits 0
    for {set bit 0} {$bit < $width} {incr bit} {
      set iterm [$inst findITerm "$bus\[$bit\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop $name "u_bank$index/$bus\[$bit\] is not connected" }
      set length 0
      lassign [bit_path [$iterm getNet] $direction] nets masters
      foreach master $masters {
        if {[string match *INV* $master]} { incr inverters } else { incr buffers }
      }
      foreach net $nets {
        dict for {layer dbu} [segment_lengths $net] {
          dict incr layers $layer $dbu
          incr length $dbu
        }
      }
      if {$length > $longest} { set longest $length; set longest_bit "$bus\[$bit\]" }
      incr total $length
      incr bits
    }
    set used [lsort [dict keys $layers]]
    set shares [lmap layer $used { format "%s %.1f%%" $layer [expr {100.0 * [dict get $layers $layer] / $total}] }]
    puts [format "NOTE  %-34s %d bits, longest %.1f um (%s), mean %.1f um, %d buffers, %d inverters; %s" \
      "wires u_bank$index $bus" $bits [expr {double($longest) / $units}] $longest_bit \
      [expr {double($total) / $units / $bits}] $buffers $inverters [join $shares ", "]]
    set outside [lmap layer $used { expr {$layer in $allowed ? [continue] : $layer} }]
    verdict [expr {![llength $outside]}] "wires u_bank$index $bus layers" \
      [expr {[llength $outside] ? "on [join $outside {, }]" : "[lindex $used 0] to [lindex $used end]"}] "M1 to M7"
  }
}
exit $failed
