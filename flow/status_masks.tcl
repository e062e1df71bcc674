# ======================================================================
# status_masks.tcl              Status data masks, their nets and check
# ======================================================================
# The intake ANDs every status data bit with its stream's valid (the
# mask gate). A hold or repair cell in front of that gate toggles with
# the MACs' idle data, so the repairs must leave these nets alone.

proc is_buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Paths from the pins to the mask gates
# ----------------------------------------------------------------------
# Forward from a port's net through buffers and hold cells to the first
# other cell. Returns the cells and nets passed and the pin reached.
proc forward_to_gate {net} {
  set cells {}
  set nets {}
  while {1} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      fail_stage "status net [$net getName] has [llength $loads] loads, not one"
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer_cell $inst]} { return [list $cells $nets [lindex $loads 0]] }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# Back from an input pin through buffers and hold cells to a port.
# Returns the port's name, or "" where other logic comes first, and
# the cells and nets passed.
proc back_to_port {iterm} {
  set cells {}
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $cells $nets] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![is_buffer_cell $driver]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $cells $nets]
}

# One entry for each status data bit: its port, its mask gate, and the
# cells and nets on the data side and on the valid side of that gate.
# The settings pair each data bus with its valid bus.
proc status_mask_paths {} {
  set block [ord::get_db_block]
  set paths {}
  foreach {data valid} $::status_masks {
    set bits {}
    set valids 0
    foreach bterm [$block getBTerms] {
      if {[string match "$data\\\[*\\\]" [$bterm getName]]} { lappend bits $bterm }
      if {[string match "$valid\\\[*\\\]" [$bterm getName]]} { incr valids }
    }
    if {![llength $bits] || !$valids || [llength $bits] % $valids} {
      fail_stage "[llength $bits] ports $data\[*\] for $valids ports $valid\[*\]"
    }
    set width [expr {[llength $bits] / $valids}]

    foreach bterm $bits {
      regexp {\[([0-9]+)\]$} [$bterm getName] -> bit
      lassign [forward_to_gate [$bterm getNet]] data_cells data_nets gate_pin
      set gate [$gate_pin getInst]
      set others {}
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $gate_pin} { lappend others $iterm }
      }
      if {[llength $others] != 1} {
        fail_stage "[$bterm getName] reaches [$gate getName], which has [expr {[llength $others] + 1}] inputs"
      }
      set valid_pin [lindex $others 0]
      lassign [back_to_port $valid_pin] port valid_cells valid_nets
      set stream "$valid\[[expr {$bit / $width}]\]"
      if {$port ne $stream} {
        fail_stage "[$bterm getName] is masked at [$gate getName] by '$port', not by $stream"
      }
      lappend paths [dict create bit [$bterm getName] stream $stream gate $gate \
        data_cells $data_cells data_nets $data_nets \
        valid_pin $valid_pin valid_cells $valid_cells valid_nets $valid_nets]
    }
  }
  return $paths
}

# ----------------------------------------------------------------------
# Mask buffers
# ----------------------------------------------------------------------
# The mask inputs of a stream take a buffer of their own off the valid's
# port buffer. Left where synthesis put them, on the port buffer's net
# and on its own buffers there, their 48 loads slow the valid's path to
# its status input gate enable, and repair would buffer that net again.
# Synthesis buffers left without a load are removed.
proc buffer_mask_inputs {} {
  if {![info exists ::status_masks]} return
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::mask_buffer_cell]
  if {$master eq "NULL"} { fail_stage "no cell $::mask_buffer_cell for the mask buffers" }
  set streams [dict create]
  foreach path [status_mask_paths] {
    dict lappend streams [dict get $path stream] [list [dict get $path valid_pin] [dict get $path valid_cells]]
  }

  set index 0
  set removed 0
  dict for {stream entries} $streams {
    set port_buffers [lsort -unique [lmap entry $entries {[lindex $entry 1 end] getName}]]
    if {[llength $port_buffers] != 1} { fail_stage "the mask inputs of $stream reach [llength $port_buffers] port buffers" }
    set port_buffer [$block findInst [lindex $port_buffers 0]]
    set source [[$port_buffer findITerm Y] getNet]

    set buffer [odb::dbInst_create $block $master status_mask_buffer_$index]
    set net [odb::dbNet_create $block status_mask_net_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    set passed [dict create]
    foreach entry $entries {
      lassign $entry iterm cells
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      foreach inst [lrange $cells 0 end-1] { dict set passed [$inst getName] $inst }
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED

    # A synthesis buffer behind another loses its last load first, so
    # the search repeats until nothing more goes.
    while {1} {
      set gone {}
      dict for {name inst} $passed {
        set output [[$inst findITerm Y] getNet]
        set loads [llength [$output getBTerms]]
        foreach other [$output getITerms] {
          if {[$other isInputSignal]} { incr loads }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend gone $name
      }
      if {![llength $gone]} break
      foreach name $gone { dict unset passed $name }
      incr removed [llength $gone]
    }
    incr index
  }
  puts "MIB-MASK $index mask buffers placed, $removed synthesis buffers left without loads removed"
}

# ----------------------------------------------------------------------
# Protection around the repairs
# ----------------------------------------------------------------------
# The resizer puts no buffer on a net marked not to be touched, so every
# hold and repair cell of these paths goes behind the mask gate.
proc hold_status_masks {} {
  if {![info exists ::status_masks]} return
  set count 0
  foreach path [status_mask_paths] {
    foreach net [concat [dict get $path data_nets] [dict get $path valid_nets]] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ::status_mask_nets $net
        incr count
      }
    }
  }
  puts "MIB-MASK $count nets from the status pins to the mask gates held"
}

proc release_status_masks {} {
  if {![info exists ::status_mask_nets]} return
  foreach net $::status_mask_nets { $net setDoNotTouch 0 }
  puts "MIB-MASK [llength $::status_mask_nets] nets released"
  unset ::status_mask_nets
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
# Ahead of its mask gate a data bit passes its port buffer alone, and a
# valid its port buffer and its mask buffer. Any other cell there stops
# the stage. Cells between a gate and its register are counted too.
proc check_status_masks {} {
  if {![info exists ::status_masks]} return
  set paths [status_mask_paths]
  set ahead [dict create]
  set wrong {}
  set behind 0
  foreach path $paths {
    set data_cells  [dict get $path data_cells]
    set valid_cells [dict get $path valid_cells]
    foreach inst [concat $data_cells $valid_cells] { dict set ahead [$inst getName] [[$inst getMaster] getName] }
    if {[llength $data_cells] != 1 || [llength $valid_cells] != 2} {
      lappend wrong "[dict get $path bit]: [join [lmap inst [concat $data_cells $valid_cells] {[$inst getMaster] getName}] {, }]"
    }

    foreach iterm [[dict get $path gate] getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1 || ![is_buffer_cell [lindex $loads 0]]} break
      incr behind
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
  }

  set streams [llength [lsort -unique [lmap path $paths {dict get $path stream}]]]
  set gates   [llength [lsort -unique [lmap path $paths {dict get $path gate}]]]
  set expected [expr {[llength $paths] + 2 * $streams}]
  if {$gates != [llength $paths]} { fail_stage "[llength $paths] status data bits share $gates mask gates" }
  foreach line [lrange $wrong 0 9] { puts "  $line" }
  if {[llength $wrong] || [dict size $ahead] != $expected} {
    fail_stage "[dict size $ahead] cells ahead of the status mask gates, $expected expected, [llength $wrong] of [llength $paths] bits with hold or repair cells there"
  }
  puts "MIB-CHECK [llength $paths] status data bits of $streams streams: $expected port and mask buffers ahead of the masks, $behind buffers and hold cells behind them"
}
