# ======================================================================
# views.tcl                     Parasitics, netlist, abstract and pin order
# ======================================================================
source flow/checks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/final.odb
source flow/setup.tcl
set work $::env(HANDOFF_WORK)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The kit has one rules file, so one extraction serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$level.spef

# ----------------------------------------------------------------------
# Netlist with physical-only cells
# ----------------------------------------------------------------------
write_verilog $work/${level}_physical.v

# ----------------------------------------------------------------------
# Abstract of the top
# ----------------------------------------------------------------------
# The bank hands out the abstract that the top was built with.
if {$level eq "mib_engine"} {
  write_abstract_lef -bloat_occupied_layers $work/$level.lef
}

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------
# Positions are pin centres in um, along x on the north and south edges
# and along y on the east and west edges, from the south-west corner.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set pins  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} { fail_stage "$port has [llength $boxes] pin shapes, not one" }

  set box [lindex $boxes 0]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges N }
  if {[$box xMax] == [$die xMax]} { lappend edges E }
  if {[$box yMin] == [$die yMin]} { lappend edges S }
  if {[$box xMin] == [$die xMin]} { lappend edges W }
  if {[llength $edges] != 1} { fail_stage "$port touches edges '$edges', not one" }

  set edge [lindex $edges 0]
  if {$edge in {N S}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  }
  set direction [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  lappend pins [list $edge [expr {$position / $dbu}] $port $direction $layer]
}
if {![llength $pins]} { fail_stage "no signal pins in the database" }

set edge_order {N 0 E 1 S 2 W 3}
set pins [lsort -command {apply {{a b} {
  set order [expr {[dict get $::edge_order [lindex $a 0]] - [dict get $::edge_order [lindex $b 0]]}]
  if {$order != 0} { return $order }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}}} $pins]

set handle [open $work/$level.pins.tsv w]
puts $handle [join {edge order port direction layer position_um} "\t"]
set order 0
set previous ""
foreach pin $pins {
  lassign $pin edge position port direction layer
  if {$edge ne $previous} { set order 0 }
  set previous $edge
  puts $handle [join [list $edge [incr order] $port $direction $layer [format %.3f $position]] "\t"]
}
close $handle

# ----------------------------------------------------------------------
# Pin summary by edge and interface
# ----------------------------------------------------------------------
# An interface is a group of ports with a common prefix. Clocks and
# resets stand alone.
set prefixes {rx_status_ tx_status_ reg_ scan_ delta_ req_ rsp_}
set groups [dict create]
foreach pin $pins {
  lassign $pin edge position port direction layer
  set interface [regsub {\[[0-9]+\]$} $port ""]
  foreach prefix $prefixes {
    if {[string match $prefix* $port]} { set interface ${prefix}* ; break }
  }
  set key [list $edge $interface]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create count 0 layers {} directions {} first $position last $position]
  }
  dict with groups $key {
    incr count
    if {$layer ni $layers} { lappend layers $layer }
    if {$direction ni $directions} { lappend directions $direction }
    set first [expr {min($first, $position)}]
    set last  [expr {max($last, $position)}]
  }
}

set handle [open $work/$level.pin_summary.tsv w]
puts $handle [join {edge interface pins direction layers first_um last_um} "\t"]
dict for {key group} $groups {
  dict with group {
    puts $handle [join [list {*}$key $count [join [lsort $directions] ,] [join [lsort $layers] ,] \
      [format %.3f $first] [format %.3f $last]] "\t"]
  }
}
close $handle
puts "HANDOFF [llength $pins] signal pins of $level in order"
