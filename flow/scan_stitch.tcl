# ======================================================================
# scan_stitch.tcl               Chain order and stitching procedures
# ======================================================================
# Sourced by the chain script of each level after placement, and by
# the clock tree stage, which orders the top's chains by leaf.

# Each member is {inst x y} with x and y in um.
proc flop_places {insts} {
  lmap inst $insts {
    set box [$inst getBBox]
    list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Out along one half of a group and back along the other, so that both
# ends of the chain lie at the same end of the group. The group is cut
# in two across axis split, and each half is walked along the other axis
# in bands of band um, snaking from band to band.
proc loop_order {members split band outward} {
  set across [expr {$split eq "x" ? 1 : 2}]
  set along  [expr {$split eq "x" ? 2 : 1}]
  set sorted [lsort -real -index $across $members]
  set half   [expr {[llength $sorted] / 2}]
  set order  {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] \
          rising [list $outward [expr {!$outward}]] {
    set bands [dict create]
    foreach member $part {
      dict lappend bands [expr {int(floor([lindex $member $along] / $band))}] $member
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$rising} { set keys [lreverse $keys] }
    set forward 1
    foreach key $keys {
      set row [lsort -real -index $across [dict get $bands $key]]
      if {!$forward} { set row [lreverse $row] }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# scan_in[chain] -> buffer -> SI of the first flop, QN to SI along the
# order, and the last QN into the existing buffer of scan_out[chain].
# The RTL ties that buffer low, and the tie cell goes once it is unused.
proc stitch_chain {block chain order report} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { fail_stage "no scan ports for chain $chain" }

  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  puts $report "chain $chain scan_in\[$chain\] [llength $order] flops"
  foreach member $order {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
    puts $report [format "  %-64s %8.3f %8.3f" [$inst getName] [lindex $member 1] [lindex $member 2]]
  }

  set out_buffer [[lindex [[$out_port getNet] getITerms] 0] getInst]
  set out_input [$out_buffer findITerm A]
  set tie [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }
  puts $report "  scan_out\[$chain\]"
}

proc check_stitched {block} {
  set open 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
  }
  if {$open} { fail_stage "$open scan flops with an open SI" }
}

# ----------------------------------------------------------------------
# Order by clock leaf after the tree
# ----------------------------------------------------------------------
# The flops of a stitched chain from scan_in[chain] to its scan_out
# buffer, in shift order.
proc chain_members {block chain} {
  set net [$block findNet "scan_in_buffered_$chain"]
  if {$net eq "NULL"} { fail_stage "chain $chain has no scan_in_buffered_$chain net" }
  set out_buffer [[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst]
  set members {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $out_buffer} { return $members }
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq ""} { fail_stage "chain $chain stops at net [$net getName]" }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

# Units of one or two flops. A synchronizer's first stage keeps its
# second stage behind it, as the chain scripts stitched them.
proc chain_units {members} {
  set units {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    if {[string match *first_stage* [$inst getName]] && $next ne "" &&
        [file dirname [$next getName]] eq [file dirname [$inst getName]]} {
      lappend units [list $inst $next]
      incr index
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Early and late arrival of the rising clock at a pin, in ps.
proc clock_window {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set window {}
  foreach side {min max} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {![llength $times]} { fail_stage "$pin_name has no clock arrival" }
    lappend window [expr {1e12 * [lindex $times 0]}]
  }
  return $window
}

# The clock tree above a flop, as the output pins of its buffers and
# gates from the root down.
proc clock_branch {inst} {
  set branch {}
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set branch [linsert $branch 0 "[$cell getName]/[[$driver getMTerm] getName]"]
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $branch
}

# Hold skew of a shift hop from leaf from into leaf to: the late arrival
# of the capture less the early arrival of the launch, less the
# pessimism that the shared part of the tree gives back.
proc hop_skew {leaves windows from to} {
  set common ""
  foreach node_from [dict get $leaves $from branch] node_to [dict get $leaves $to branch] {
    if {$node_from ne $node_to} break
    set common $node_from
  }
  set credit 0.0
  if {$common ne ""} {
    lassign [dict get $windows $common] early late
    set credit [expr {$late - $early}]
  }
  expr {[lindex [dict get $leaves $to window] 1] - [lindex [dict get $leaves $from window] 0] - $credit}
}

# Each hop goes to a leaf whose hold skew from the present one is at most
# tolerance ps, and among those to the latest (within window ps of it)
# that lies nearest. Only where no leaf qualifies does a hop take the
# least skew. The flops of a leaf follow nearest first.
proc leaf_order {units start_x start_y end_x end_y mean ends tolerance window} {
  set leaves [dict create]
  set windows [dict create]
  foreach unit $units {
    set first [lindex $unit 0]
    set leaf [[[$first findITerm CLK] getNet] getName]
    if {![dict exists $leaves $leaf]} {
      set branch [clock_branch $first]
      foreach node $branch {
        if {![dict exists $windows $node]} { dict set windows $node [clock_window $node] }
      }
      set clock_pin [clock_window "[$first getName]/CLK"]
      dict set leaves $leaf branch $branch
      dict set leaves $leaf window $clock_pin
      dict set leaves $leaf arrival [expr {([lindex $clock_pin 0] + [lindex $clock_pin 1]) / 2}]
      dict set leaves $leaf members {}
    }
    set members [dict get $leaves $leaf members]
    lappend members [list $unit {*}[lrange [lindex [flop_places [list $first]] 0] 1 2]]
    dict set leaves $leaf members $members
  }
  foreach leaf [dict keys $leaves] {
    set sum_x 0.0
    set sum_y 0.0
    foreach member [dict get $leaves $leaf members] {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength [dict get $leaves $leaf members]]
    dict set leaves $leaf x [expr {$sum_x / $count}]
    dict set leaves $leaf y [expr {$sum_y / $count}]
  }

  set head [take_chain_end leaves $mean $ends $start_x $start_y]
  set tail [take_chain_end leaves $mean $ends $end_x $end_y]
  lassign $head present unit x y
  set order $unit
  set remaining [lmap leaf [dict keys $leaves] {expr {[llength [dict get $leaves $leaf members]] ? $leaf : [continue]}}]
  set over 0
  while {[llength $remaining]} {
    set skews [dict create]
    foreach leaf $remaining {
      dict set skews $leaf [hop_skew $leaves $windows $present $leaf]
    }
    set fitting [lmap leaf $remaining {expr {[dict get $skews $leaf] <= $tolerance ? $leaf : [continue]}}]
    if {[llength $fitting]} {
      set latest [tcl::mathfunc::max {*}[lmap leaf $fitting {dict get $leaves $leaf arrival}]]
      set candidates [lmap leaf $fitting {expr {[dict get $leaves $leaf arrival] >= $latest - $window ? $leaf : [continue]}}]
    } else {
      incr over
      set least [tcl::mathfunc::min {*}[dict values $skews]]
      set candidates [lmap leaf $remaining {expr {[dict get $skews $leaf] <= $least + 1.0 ? $leaf : [continue]}}]
    }
    set best ""
    foreach leaf $candidates {
      set distance [expr {abs([dict get $leaves $leaf x] - $x) + abs([dict get $leaves $leaf y] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set present $best

    set pending [dict get $leaves $best members]
    while {[llength $pending]} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $pending]} {incr index} {
        lassign [lindex $pending $index] unit member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lassign [lindex $pending $nearest] unit x y
      lappend order {*}$unit
      set pending [lreplace $pending $nearest $nearest]
    }
  }
  lappend order {*}[lindex $tail 1]
  return [list $order [dict size $leaves] $over]
}

# The flops next to scan_in and scan_out are port registers, which
# sign-off holds near the mean arrival. Each end is therefore a single
# flop within ends ps of the mean, the nearest to its pin, or else the
# flop nearest the mean. It is taken out of its leaf, and its leaf, the
# unit and its place are returned.
proc take_chain_end {leaves_name mean ends x y} {
  upvar $leaves_name leaves
  set best ""
  dict for {leaf data} $leaves {
    set off [expr {abs([dict get $data arrival] - $mean)}]
    set index 0
    foreach member [dict get $data members] {
      lassign $member unit member_x member_y
      if {[llength $unit] == 1} {
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        set key [list [expr {$off > $ends ? $off : 0}] $distance]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best [list $leaf $index]
          set best_key $key
        }
      }
      incr index
    }
  }
  lassign $best leaf index
  set members [dict get $leaves $leaf members]
  set chosen [lindex $members $index]
  dict set leaves $leaf members [lreplace $members $index $index]
  return [list $leaf {*}$chosen]
}

# Reconnects the SI pins of a stitched chain in the given order. Every
# flop keeps its QN net, so no net is left without a load.
proc restitch_chain {block chain order} {
  set previous [$block findNet "scan_in_buffered_$chain"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_buffer [[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst]
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous
}

# Total Manhattan length of the shift hops, in um.
proc chain_length {order} {
  set places [flop_places $order]
  set length 0.0
  for {set index 1} {$index < [llength $places]} {incr index} {
    lassign [lindex $places [expr {$index - 1}]] - x0 y0
    lassign [lindex $places $index] - x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc reorder_chains_by_leaf {block chains ends tolerance window report_file} {
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values [lmap time [dict values $pins] {lindex $time 1}]
    dict set means $clock [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set report [open $report_file w]
  foreach chain [lsort -integer $chains] {
    set members [chain_members $block $chain]
    set in_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set out_box [[[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst] getBBox]
    set clock [lindex [dict keys [::clock_arrival::at_vertex \
      [lindex [[sta::find_pin "[[lindex $members 0] getName]/CLK"] vertices] 0] rise]] 0]
    set mean [dict get $means $clock]
    lassign [leaf_order [chain_units $members] \
      [ord::dbu_to_microns [$in_box xMin]] [ord::dbu_to_microns [$in_box yMin]] \
      [ord::dbu_to_microns [$out_box xMin]] [ord::dbu_to_microns [$out_box yMin]] \
      $mean $ends $tolerance $window] order leaves over
    if {[llength $order] != [llength $members]} { fail_stage "chain $chain lost flops in its new order" }

    set first [clock_window "[[lindex $order 0] getName]/CLK"]
    set last [clock_window "[[lindex $order end] getName]/CLK"]
    puts [format "MIB-SCAN chain %d: %d flops on %d leaves, %d hops over %.0f ps, ends %+.1f and %+.1f ps\
      from the mean, %.0f um of hops before, %.0f um after" $chain [llength $order] $leaves $over $tolerance \
      [expr {([lindex $first 0] + [lindex $first 1]) / 2 - $mean}] \
      [expr {([lindex $last 0] + [lindex $last 1]) / 2 - $mean}] [chain_length $members] [chain_length $order]]
    restitch_chain $block $chain $order
    if {[chain_members $block $chain] ne $order} { fail_stage "chain $chain does not trace as ordered" }

    puts $report "chain $chain scan_in\[$chain\] [llength $order] flops"
    foreach member [flop_places $order] {
      lassign $member inst x y
      puts $report [format "  %-64s %8.3f %8.3f" [$inst getName] $x $y]
    }
    puts $report "  scan_out\[$chain\]"
  }
  close $report
}
