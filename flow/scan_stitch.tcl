# ======================================================================
# scan_stitch.tcl               Chain order and stitching procedures
# ======================================================================
# Sourced by the chain script of each level after placement.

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
