# ======================================================================
# clock_tree.tcl                Tree drivers sized to the slew limit
# ======================================================================
# Procedures of the clock tree stage: the tree's nets from the clock
# ports down, and the sizing of its drivers to a slew limit.

# The centre of a group of pins' cells.
proc half_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# In run 35 the inputs of leaf buffers in the combiners' gated trees and
# the root's own input read 70 to 119 ps of slew at TT, over the flow's
# limit. Every driver in the tree whose loads see more than the limit
# is moved one size up in its family, a few rounds at most.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk mgmt_clk}} { lappend nets [$bterm getNet] }
  }
  set seen [dict create]
  set tree {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  return $tree
}

# The nets of each clock's tree that no clock gate lies above: from the
# clock port through buffers and inverters only. Returns a dict from net
# name to the clock port's name.
proc ungated_tree_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port {clk mgmt_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
      dict set found [$net getName] $port
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# The clock gates above every clock pin of a register, a clock gate or a
# macro, from the pin up to the clock port, as a dict from pin to a list
# of gate names and the port. The tree stage's edits may change buffers
# but never this list.
proc gate_chain_of_net {net cache_name} {
  upvar 1 $cache_name cache
  set name [$net getName]
  if {[dict exists $cache $name]} { return [dict get $cache $name] }
  set chain [list "?"]
  foreach bterm [$net getBTerms] { set chain [list [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set chain [gate_chain_of_net [[$inst findITerm A] getNet] cache]
    } elseif {[string match ICG* $master]} {
      set chain [concat [gate_chain_of_net [[$inst findITerm CLK] getNet] cache] [list [$inst getName]]]
    } else {
      set chain [list "driven by [$inst getName]"]
    }
  }
  dict set cache $name $chain
  return $chain
}

proc clock_gate_chains {} {
  set cache [dict create]
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {CLK clk wclk rclk}} continue
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      dict set chains "[$inst getName]/[[$iterm getMTerm] getName]" [gate_chain_of_net [$iterm getNet] cache]
    }
  }
  return $chains
}

# Stops the stage where a clock pin has gained, lost or changed a gate.
proc check_gate_chains {before} {
  set after [clock_gate_chains]
  set changed {}
  dict for {pin chain} $before {
    if {![dict exists $after $pin]} { lappend changed "$pin: no longer clocked"; continue }
    if {[dict get $after $pin] ne $chain} { lappend changed "$pin: [join $chain >] became [join [dict get $after $pin] >]" }
  }
  foreach line [lrange $changed 0 9] { puts "MIB-CHECK $line" }
  if {[llength $changed]} { fail_stage "[llength $changed] clock pins behind other clock gates after the tree edits" }
  puts "MIB-CHECK clock gates above [dict size $before] clock pins unchanged by the tree edits"
}

# An ICGx5 of LVT drives a FIFO's 25 fF clock pin at 64 ps at SS before
# wire and derate, and eight such gates read 69 to 71 ps in run 42 and
# on later tree stages. Its SLVT twin takes 56 ps.
proc next_size {master} {
  set ladders {
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
  }
  foreach ladder $ladders {
    set at [lsearch -exact $ladder $master]
    if {$at >= 0 && $at < [llength $ladder] - 1} { return [lindex $ladder [expr {$at + 1}]] }
  }
  return ""
}

# The tree's nets whose loads see more than the limit on the present
# parasitics, each with its driver.
# One round of strengthen_round: every such driver is moved one size up
# in its family, or at the top of its ladder given a twin where twins
# are asked for (1), or relieved by its twin (rebalance). All nets are
# read before any is changed.
# With a register limit, a net is also over where one of its register
# clock pins sees more than that limit.
# Returns the number of drivers changed.
proc clock_nets_over {limit {register_limit ""}} {
  set over {}
  foreach net [clock_tree_nets] {
    set driver ""
    set worst 0.0
    set worst_register 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {[get_property $pin is_register_clock]} { set worst_register [expr {max($worst_register, $slew)}] }
      }
    }
    # The clock port repeaters keep their sites.
    if {$driver ne "" && [$driver getPlacementStatus] in {FIRM LOCKED}} continue
    if {$driver eq ""} continue
    if {$worst > $limit || ($register_limit ne "" && $worst_register > $register_limit)} {
      lappend over $net $driver
      if {$register_limit ne ""} {
        puts [format "MIB-CLOCK %s (%s): %.1f ps, register clock pins %.1f ps" [$net getName] \
          [[$driver getMaster] getName] $worst $worst_register]
      }
    }
  }
  return $over
}

# A leaf: a net whose loads include no buffer or inverter of the tree
# that drives a load. The tree builder's dummy loads (clkload*) are
# buffers whose outputs drive nothing, and sit on leaves.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { return 0 }
    }
  }
  return 1
}

# In rebalance mode a driver at the top of its ladder is relieved by its
# twin; a leaf buffer that has no twin and is none, and whose net is
# over the register limit, gets one (split_tree_net). Its net above
# gains one load beside the driver, where a twin higher in the tree
# lengthened the nets above it (run 54).
proc strengthen_round {limit round {twins 1} {register_limit ""}} {
  set over [clock_nets_over $limit $register_limit]
  set sized 0
  set split 0
  foreach {net driver} $over {
    set bigger [next_size [[$driver getMaster] getName]]
    if {$bigger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      incr sized
    } elseif {$twins eq "rebalance"} {
      set moved [rebalance_twin_net $net $driver]
      if {!$moved && $register_limit ne "" && [leaf_net $net] && [string match BUF* [[$driver getMaster] getName]]} {
        if {[split_tree_net $net $driver]} {
          lappend ::clock_rebalanced $driver [[ord::get_db_block] findInst [$driver getName]_twin]
          set moved 1
        }
      }
      incr split $moved
    } elseif {$twins && [string match BUF* [[$driver getMaster] getName]]} {
      incr split [split_tree_net $net $driver]
    }
  }
  puts "MIB-CLOCK round $round: [expr {[llength $over] / 2}] tree nets over $limit ps[expr {$register_limit eq "" ? "" : " or $register_limit ps at a register clock pin"}], $sized drivers sized up, $split split"
  return [expr {$sized + $split}]
}

# A buffer at the top of its ladder whose loads still see more than the
# limit gets a twin, driven from the same net, that takes the farther
# half of its loads. In run 38 a BUFx16f drove 16 leaf buffers of a
# combiner's gated tree over 29 fF of wire, and the farthest read 92 ps
# at SS.
proc split_tree_net {net driver} {
  set block [ord::get_db_block]
  # One twin for each driver of the tree builder. Twins of twins did not
  # converge in run 40: each split lengthened the net that feeds the two
  # halves, and the fourth round split 46 nets.
  if {[string match *_twin* [$driver getName]] || [$block findInst [$driver getName]_twin] ne "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2 || [llength [$net getBTerms]]} { return 0 }
  set box [$net getTermBBox]
  set along_x [expr {[$box dx] >= [$box dy]}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] [expr {$along_x ? 0 : 1}]] $iterm}]
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set middle [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$middle - 1}]]
  set far  [lrange $ordered $middle end]

  set name [$driver getName]_twin
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $driver setLocation {*}[half_centre $near]
  $twin setLocation {*}[half_centre $far]
  $twin setPlacementStatus PLACED
  global_connect
  puts "MIB-CLOCK [$net getName]: [llength $far] of [llength $sinks] loads moved to $name"
  return 1
}

# A twin splits its net's loads by their order along one axis, so a load
# of one half can lie nearer the other half's driver. On run 53's top,
# the twin of combiner 3's move tree drove 13 leaf buffers over 60 um,
# 5 of them nearer its sibling, and the input of the farthest read
# 70.8 ps at SS. Each load of a net over the limit whose driver has a
# twin sibling on the same input net moves to the nearer of the two.
# Neither driver moves, so the net above keeps its length. The two are
# added to ::clock_rebalanced, whose nets are to be routed afresh.
# Returns the number of loads moved.
proc rebalance_twin_net {net driver} {
  set block [ord::get_db_block]
  set name [$driver getName]
  set sibling [$block findInst [expr {[string match *_twin $name] ? [string range $name 0 end-5] : "${name}_twin"}]]
  if {$sibling eq "NULL"} { return 0 }
  set input [[$driver findITerm A] getNet]
  if {[[$sibling findITerm A] getNet] ne $input} { return 0 }
  set sibling_net [[$sibling findITerm Y] getNet]
  lassign [pin_centre [$driver findITerm Y]] dx dy
  lassign [pin_centre [$sibling findITerm Y]] sx sy
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    if {abs($x - $sx) + abs($y - $sy) < abs($x - $dx) + abs($y - $dy)} {
      $iterm disconnect
      $iterm connect $sibling_net
      incr moved
    }
  }
  if {$moved} {
    lappend ::clock_rebalanced $driver $sibling
    puts "MIB-CLOCK [$net getName]: $moved loads moved to [$sibling getName], which lies nearer them"
  }
  return $moved
}

# The centre of a pin's shapes, which for a block's pin lies far from
# the block's origin.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tree net whose loads lie far from its driver reads its slew from the
# wire alone, whatever the driver's size, and a twin beside the far loads
# lengthens the net above it. The loads of each net that lie further than
# the reach from the driver are grouped by the side they lie on, and each
# group gets a repeater on the way to it, at most half-way and at the
# reach from the driver. A group still beyond the reach of its repeater
# gets another in the next pass.
proc repeat_long_branches {reach cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { fail_stage "no cell $cell for the clock repeaters" }
  set limit [ord::microns_to_dbu $reach]
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set edits {}
    foreach net [clock_tree_nets] {
      set source ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {$source eq "" || [llength [$net getBTerms]]} continue
      lassign [pin_centre $source] x0 y0
      set groups [dict create]
      foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        set dx [expr {$x - $x0}]
        set dy [expr {$y - $y0}]
        if {abs($dx) + abs($dy) <= $limit} continue
        set side [expr {abs($dx) >= abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
        dict lappend groups $side $iterm
      }
      dict for {side far} $groups { lappend edits $net $source $side $far }
    }
    foreach {net source side far} $edits {
      lassign [pin_centre $source] x0 y0
      set xs [lmap iterm $far {lindex [pin_centre $iterm] 0}]
      set ys [lmap iterm $far {lindex [pin_centre $iterm] 1}]
      set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set share [expr {min(0.5, double($limit) / (abs($x1 - $x0) + abs($y1 - $y0)))}]
      set driver [$source getInst]
      set name [$driver getName]_$side
      for {set n 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr n} {
        set name [$driver getName]_$side$n
      }
      set repeater [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $out
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $out
      }
      set x [expr {round($x0 + $share * ($x1 - $x0) - [$master getWidth] / 2)}]
      set y [expr {round($y0 + $share * ($y1 - $y0) - [$master getHeight] / 2)}]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      incr added
    }
    global_connect
    puts "MIB-CLOCK pass $pass: [expr {[llength $edits] / 4}] groups of loads beyond $reach um given a repeater"
    if {![llength $edits]} break
  }
  return $added
}
