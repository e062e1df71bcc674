# ======================================================================
# cts.tcl                       Clock tree, SRAM gates and block balance
# ======================================================================
source flow/checks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/5_1_scan.odb
source flow/setup.tcl
source $platform/setRC.tcl
source flow/clock_tree.tcl
read_constraints $root/constraints/$level.func.sdc
set_dont_use $dont_use

# The platform's clock wire estimate is 51 ohm/um, but the tree is
# routed on M4 and M5, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------
# The tree skips a gate with one sink, so a gate placed with its enable
# logic drove the SRAM clock pin over tens of um (430 ps of slew at SS).
# Each gate is moved beside its macro's clock pin and sized up.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set gap [ord::microns_to_dbu [expr {$macro_halo + 0.1}]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $gated_macros $master]} continue
  foreach pin_name [dict get $gated_macros $master] {
    set iterm [$inst findITerm $pin_name]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      fail_stage "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    $driver swapMaster $gate_master
    set pin [$iterm getBBox]
    if {[$pin xMax] >= [[$inst getBBox] xMax]} {
      set x [expr {[$pin xMax] + $gap}]
    } else {
      set x [expr {[$pin xMin] - $gap - [$gate_master getWidth]}]
    }
    $driver setLocation $x [expr {[$pin yMin] - [$gate_master getHeight]}]
    puts "  [$driver getName] beside [$inst getName]/$pin_name at [ord::dbu_to_microns $x]"
  }
}
detailed_placement -max_displacement $dpl_displacement
global_connect

# ----------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------
# The tree builder would hang a block's clock pin on its macro tree and
# balance it as a register. The pins are held apart here and joined to
# the root at the die centre once the tree is built.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $balanced_blocks} continue
  set iterm [$inst findITerm clk]
  lappend held $iterm [$iterm getNet]
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps at TT, about 80 ps at SS, where the
# tree is built. Where the settings ask for it, the flow alone sets a
# tighter limit on clock paths.
if {$clock_slew_limit ne ""} {
  set_max_transition $clock_slew_limit -clock_path [all_clocks]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# The clock gates above every clock pin, which the edits below must keep.
set gate_chains [clock_gate_chains]

# ----------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------
# The tree builder left some leaves 60 to 105 um long on the spine's
# edges, whatever the cluster diameter, and their far clock pins reached
# 86 ps of slew at TT in run 35 (limit 60). A leaf longer than the limit
# is cut in two at the median of its sinks, and a second buffer of its
# driver's size drives the far half. Each buffer goes to the centre of
# its own half. A limit of 40 um left five pins at 68 ps in run 36. The
# leaves of gated trees (clknet_N_M__leaf_*) are cut too: one of 62 um
# fed combiner 0's vector registers at 64 ps at TT in run 40.

proc split_wide_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_*leaf_* [$net getName]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
    }
    set box [$net getTermBBox]
    set along_x [expr {[$box dx] >= [$box dy]}]
    set length [expr {$along_x ? [$box dx] : [$box dy]}]
    if {$driver eq "" || [llength $sinks] < 4 || $length <= [ord::microns_to_dbu $limit]} continue

    set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] [expr {$along_x ? 0 : 1}]] $iterm}]
    set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set middle [expr {[llength $ordered] / 2}]
    set near [lrange $ordered 0 [expr {$middle - 1}]]
    set far  [lrange $ordered $middle end]

    set name [$driver getName]_far
    set net_name [$net getName]_far
    for {set n 1} {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {incr n} {
      set name [$driver getName]_far$n
      set net_name [$net getName]_far$n
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set far_net [odb::dbNet_create $block $net_name]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $driver setLocation {*}[half_centre $near]
    $buffer setLocation {*}[half_centre $far]
    $buffer setPlacementStatus PLACED
    incr split
  }
  global_connect
  puts "MIB-CLOCK $split leaves longer than $limit um split in two"
  return $split
}
# A half can still be longer than the limit (65 um of 130), so halves
# are split again, three times at most.
if {$clock_leaf_length ne ""} {
  for {set pass 0} {$pass < 3 && [split_wide_leaves $clock_leaf_length]} {incr pass} {}
}

# The arrivals are judged from here on with the tree propagated.
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
detailed_placement -max_displacement $dpl_displacement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Latency balancing chains
# ----------------------------------------------------------------------
# The tree builder balances the ungated registers against the gated
# trees with chains of its root buffer (delaybuf_*). In the bank of run
# 25 its 23 BUFx12f stages drew about 170 of the 384 uW that the
# standard cells took with every stream idle. The stages drive light
# loads, so each becomes a BUFx6f: on that routed bank at TT this
# moved the ungated registers' clock by -8 ps and took the idle power to
# 310 uW (BUFx4f: +6 ps and 288 uW, but 22 ps later at SS).
proc rebuild_delay_chains {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { fail_stage "no cell $cell for the delay chains" }
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *delaybuf_* [$inst getName]]} { lappend stages $inst }
  }
  set before [sta::worst_slack_cmd max]
  foreach inst $stages { $inst swapMaster $master }
  estimate_parasitics -placement
  puts [format "MIB-CLOCK %d delay buffers of the tree builder now %s, worst setup slack %.1f ps before, %.1f after" \
    [llength $stages] $cell [expr {1e12 * $before}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
rebuild_delay_chains $delay_chain_cell
detailed_placement -max_displacement $dpl_displacement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Weak tree drivers
# ----------------------------------------------------------------------
# Each driver in the tree whose loads see more than the limit is sized up
# or, at the top of its ladder, given a twin (clock_tree.tcl).
proc strengthen_on_placement {limit rounds twins} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    if {![strengthen_round $limit $round $twins]} break
  }
  detailed_placement -max_displacement $::dpl_displacement
  global_connect
  estimate_parasitics -placement
}
if {[info exists clock_branch_reach]} {
  repeat_long_branches $clock_branch_reach $clock_repeater_cell
  detailed_placement -max_displacement $dpl_displacement
  global_connect
  estimate_parasitics -placement
}
if {$clock_slew_limit ne "" && $clock_driver_rounds > 0} {
  strengthen_on_placement $clock_build_slew $clock_driver_rounds 1
}

# ----------------------------------------------------------------------
# Root at the die centre
# ----------------------------------------------------------------------
# The trunk from the clock pin ends in one buffer at the die centre,
# which drives the four block pins and the top's own tree. Delay buffers
# go in front of the early side, one at a time, until the block's
# registers (pin arrival plus the insertion delay of its view) and the
# top's registers meet at SS.

# The view's greatest clock tree path ends at the bank's latest register,
# 38 ps after the mean of its registers at SS, and the top balanced to it
# put the banks' registers 42 to 46 ps before its own in run 38. The mean
# that the view stage writes beside the view is taken instead.
proc view_latency {view} {
  set file [file rootname $view].latency
  if {![file exists $file]} { fail_stage "no register latency beside $view" }
  set handle [open $file]
  set latency [string trim [read $handle]]
  close $handle
  if {![string is double -strict $latency]} { fail_stage "$file holds no latency" }
  return $latency
}

proc block_offset {held latency} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set values [lmap time [dict values $registers] {lindex $time 1}]
  set top [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  set blocks {}
  foreach {iterm net} $held {
    set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    lappend blocks [expr {1e12 * [lindex $arrival 1] + $latency}]
  }
  set block [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
  puts [format "MIB-CLOCK top registers %.1f ps, block registers %.1f ps" $top $block]
  return [expr {$block - $top}]
}

# One delay buffer between a side's net and its loads, placed at the
# centre. Returns the new net of that side.
proc delay_stage {block master net loads index x y} {
  set stage [odb::dbInst_create $block $master clk_balance_$index]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set out [odb::dbNet_create $block clk_balance_net_$index]
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  global_connect
  return $out
}

# The floorplan leaves one place for each clock port's repeater in each
# clock site row, in the order of the ports, held by a fixed cell of the
# repeater's width. Each port's repeaters form a chain up the channel.
proc place_clock_repeaters {ports sites cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { fail_stage "no cell $cell for the clock repeaters" }
  set index 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail_stage "no port $port for the clock repeaters" }
    set net [$bterm getNet]
    for {set site 0} {$site < $sites} {incr site} {
      set holder [$block findInst clock_site_${site}_$index]
      if {$holder eq "NULL"} { fail_stage "no place for $port in clock site $site" }
      if {[[$holder getMaster] getWidth] != [$master getWidth]} { fail_stage "the place for $port in clock site $site is not $cell's width" }
      lassign [$holder getLocation] x y
      set orient [$holder getOrient]
      odb::dbInst_destroy $holder
      set repeater [odb::dbInst_create $block $master ${port}_repeater_$site]
      set out [odb::dbNet_create $block ${port}_repeated_$site]
      $out setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $out
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $out
      $repeater setOrient $orient
      $repeater setLocation $x $y
      $repeater setPlacementStatus LOCKED
      puts [format "MIB-CLOCK %s repeater %d at (%.3f, %.3f)" $port $site [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set net $out
    }
    incr index
  }
  global_connect
  estimate_parasitics -placement
}

if {[llength $held]} {
  set trunk [lindex $held 1]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set root_master [[ord::get_db] findMaster $root_buffer_cell]
  set delay_master [[ord::get_db] findMaster $delay_buffer_cell]

  set top_loads [$trunk getITerms]
  set root [odb::dbInst_create $block $root_master clk_root]
  $root setLocation $centre_x $centre_y
  $root setPlacementStatus PLACED
  set centre [odb::dbNet_create $block clk_centre]
  [$root findITerm A] connect $trunk
  [$root findITerm Y] connect $centre
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $centre
  }

  # One buffer beside each block's clock pin. In run 38 one balance
  # stage drove the four pins (55 fF of pin load) over wires up to 44 um
  # long, and the pins read 118 to 126 ps of slew at SS against the
  # flow's 70 ps. The balance below moves these buffers' inputs.
  set pin_master [[ord::get_db] findMaster $block_pin_buffer_cell]
  set block_loads {}
  set index 0
  foreach {iterm net} $held {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$pin_master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$pin_master getHeight]) / 2}]
    set driver [odb::dbInst_create $block $pin_master clk_block_$index]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clk_block_net_$index]
    $pin_net setSigType CLOCK
    [$driver findITerm A] connect $centre
    [$driver findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lappend block_loads [$driver findITerm A]
    incr index
  }
  global_connect
  detailed_placement -max_displacement $dpl_displacement
  global_connect
  set index 0
  foreach {iterm net} $held {
    set driver [[ord::get_db_block] findInst clk_block_$index]
    incr index
    puts [format "MIB-CLOCK %s/clk driven from %s at (%.2f, %.2f)" [[$iterm getInst] getName] \
      [$driver getName] {*}[lmap v [$driver getLocation] {ord::dbu_to_microns $v}]]
  }

  set latency [view_latency $block_view]
  set nets [dict create top $centre blocks $centre]
  set loads [dict create top $top_loads blocks $block_loads]
  # Each stage goes on the early side, and of the delay cells the one
  # that leaves the two sides nearest is kept. A stage that brings them
  # no nearer is taken out again. A whole BUFx12f stage turned the
  # blocks from 37 ps early into 32 ps late on the views of run 36,
  # since the centre buffer speeds up as loads move behind the stage.
  set stages 0
  set offset [block_offset $held $latency]
  while {abs($offset) > $balance_step / 2.0 && $stages < $balance_limit} {
    set early_side [expr {$offset > 0 ? "top" : "blocks"}]
    set index [expr {$stages + 1}]
    set y [expr {$centre_y + $index * [$root_master getHeight]}]
    set before_net [dict get $nets $early_side]
    set stage_net [delay_stage $block $delay_master $before_net [dict get $loads $early_side] $index $centre_x $y]
    set stage [$block findInst clk_balance_$index]
    set best ""
    foreach cell $delay_buffer_cells {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      set trial [block_offset $held $latency]
      set slew [tcl::mathfunc::max {*}[lmap {iterm net} $held {
        get_property [get_pins "[[$iterm getInst] getName]/clk"] slew_max}]]
      puts [format "MIB-CLOCK stage %d %s: blocks %+.1f ps, block pin slew %.1f ps" $index $cell $trial $slew]
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $cell $trial] }
    }
    if {$best eq "" || abs([lindex $best 1]) >= abs($offset)} {
      foreach iterm [dict get $loads $early_side] {
        $iterm disconnect
        $iterm connect $before_net
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      global_connect
      set offset [block_offset $held $latency]
      break
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    dict set nets $early_side $stage_net
    set stages $index
    set offset [block_offset $held $latency]
  }
  puts [format "MIB-CLOCK %d delay buffers, blocks %+.1f ps from the top" $stages $offset]

  # Each clock port drives its repeater at the mouth of the south channel
  # (design review R27), which then drives the port's wire up the channel.
  if {[info exists clock_site_ports]} {
    place_clock_repeaters $clock_site_ports [llength $clock_site_rows] $clock_site_cell
  }

  # The trunk from the clock pin to the root crosses half the die.
  repair_clock_nets
  set offset [block_offset $held $latency]
  puts [format "MIB-CLOCK trunk repaired, blocks %+.1f ps from the top" $offset]
  detailed_placement -max_displacement $dpl_displacement
  global_connect
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Port register gates
# ----------------------------------------------------------------------
# Sign-off holds every register on a port path within 50 ps of their
# mean arrival. The tree hangs the sixteen status input gates at
# different depths, and in run 36 the registers behind intake 1's gates
# of streams 2 and 3 came 49 to 52 ps after the mean at SS, while each
# gate's own subtree spread by 2 ps. A gate whose port registers lie
# later than the window is moved to the tree net nearby whose arrival
# brings them nearest the mean.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach {direction from to} {INPUT isInputSignal isOutputSignal OUTPUT isOutputSignal isInputSignal} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getSigType] ni {CLOCK POWER GROUND} &&
          [$bterm getName] ni {clk mgmt_clk scan_en}} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm $from]} continue
        set inst [$iterm getInst]
        # A bank is a port of its own: its registers are timed at its pins
        # and counted in its own run. Walking through it took in the 896
        # crossbar output registers ahead of the banks, which pulled the
        # mean 19 ps early at SS and the intake gates with it.
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other $to]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return [dict values $found]
}

proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk]} { return "" }
  return [expr {1e12 * [lindex [dict values [dict get $arrival clk]] 0]}]
}

# The clock gate above a register, through buffers only.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pull_in_port_gates {window reach} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups [dict create]
  set times {}
  foreach inst [port_registers] {
    set time [rise_arrival "[$inst getName]/CLK"]
    if {$time eq ""} continue
    lappend times $time
    set gate [gate_of $inst]
    if {$gate ne ""} { dict lappend groups [$gate getName] $time }
  }
  if {![llength $times]} { fail_stage "no clock arrival at any port register" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  # A gate may move only between nets of its own clock that no other
  # clock gate lies above. In run 41 a combiner's slot gate was moved to
  # a net below the clock gate of a crossbar output, which gated its
  # registers by that output's enable, and the final netlist failed the
  # workload bench at sign-off.
  set ungated [ungated_tree_nets]
  set drivers {}
  dict for {net_name clock} $ungated {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend drivers [list $net [$iterm getInst] [rise_arrival "[[$iterm getInst] getName]/Y"] $clock]
      }
    }
  }
  set moved 0
  dict for {name group} $groups {
    set late [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
    if {abs($late) <= $window} continue
    set gate [[ord::get_db_block] findInst $name]
    set clock_pin [$gate findITerm CLK]
    set own_net [[$clock_pin getNet] getName]
    if {![dict exists $ungated $own_net]} continue
    set own_clock [dict get $ungated $own_net]
    set want [expr {[rise_arrival "$name/CLK"] - $late}]
    lassign [$gate getLocation] x y
    set best ""
    foreach entry $drivers {
      lassign $entry net driver time clock
      if {$time eq "" || $clock ne $own_clock || $net eq [$clock_pin getNet]} continue
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > [ord::microns_to_dbu $reach]} continue
      if {$best eq "" || abs($time - $want) < abs([lindex $best 2] - $want)} { set best $entry }
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    incr moved
    puts [format "MIB-CLOCK %s: port registers %+.1f ps from the mean, moved to %s" $name $late [[lindex $best 0] getName]]
  }
  estimate_parasitics -placement
  puts [format "MIB-CLOCK %d port register gates moved, mean %.1f ps at SS" $moved $mean]
}
if {$port_gate_window ne ""} {
  pull_in_port_gates $port_gate_window $port_gate_reach
}

# ----------------------------------------------------------------------
# Port leaves
# ----------------------------------------------------------------------
# The ready, held and reset registers on port paths sit behind no gate,
# on the free clock's leaves at the die's east and west edges, which the
# repeaters of the long branches make the latest of the tree: 44 to 69 ps
# after the mean of the 807 port registers at SS (design review R35).
# Moved to nearby upper nets, they read 110 ps of clock-pin slew there
# (run 49). Each such leaf's registers get a leaf of their own instead: a
# buffer beside the input pin of a free tree net nearby whose arrival,
# with the buffer's delay, brings them nearest the mean. The buffer is
# first chosen with the delay from the settings, then once more with the
# delay that the estimate gives it.
proc port_leaf_groups {} {
  set times {}
  set leaves [dict create]
  foreach inst [port_registers] {
    set time [rise_arrival "[$inst getName]/CLK"]
    if {$time eq ""} continue
    lappend times $time
    if {[gate_of $inst] eq ""} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $time]
    }
  }
  if {![llength $times]} { fail_stage "no clock arrival at any port register" }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $leaves]
}

proc port_leaf_taps {ungated} {
  set block [ord::get_db_block]
  set taps {}
  dict for {net_name clock} $ungated {
    set net [$block findNet $net_name]
    if {[string match port_leaf_net_* $net_name]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} continue
      set time [rise_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$time eq ""} continue
      lassign [pin_centre $iterm] x y
      lappend taps [list $net $inst $x $y $time $clock]
    }
  }
  return $taps
}

proc best_tap {taps clock x y reach want skip} {
  set best ""
  foreach tap $taps {
    lassign $tap net inst tx ty time tap_clock
    if {$tap_clock ne $clock || [$net getName] eq $skip} continue
    if {abs($tx - $x) + abs($ty - $y) > [ord::microns_to_dbu $reach]} continue
    if {$best eq "" || abs($time - $want) < abs([lindex $best 4] - $want)} { set best $tap }
  }
  return $best
}

proc port_leaves {window reach cell delay} {
  global dpl_displacement
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { fail_stage "no cell $cell for the port leaves" }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [port_leaf_groups] mean leaves
  set ungated [ungated_tree_nets]
  set taps [port_leaf_taps $ungated]
  set made {}
  set index 0
  dict for {net_name members} $leaves {
    set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] - $mean}]
    if {abs($offset) <= $window || ![dict exists $ungated $net_name]} continue
    set pins [lmap member $members {[lindex $member 0] findITerm CLK}]
    lassign [half_centre $pins] x y
    set tap [best_tap $taps [dict get $ungated $net_name] $x $y $reach [expr {$mean - $delay}] $net_name]
    if {$tap eq ""} {
      puts [format "MIB-CLOCK %s: %d port registers %+.1f ps from the mean, no tree pin within %s um" $net_name [llength $members] $offset $reach]
      continue
    }
    while {[$block findInst port_leaf_$index] ne "NULL" || [$block findNet port_leaf_net_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master port_leaf_$index]
    set out [odb::dbNet_create $block port_leaf_net_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $out
    foreach pin $pins {
      $pin disconnect
      $pin connect $out
    }
    lassign [[lindex $tap 1] getLocation] tx ty
    $buffer setLocation $tx $ty
    $buffer setPlacementStatus PLACED
    lappend made [list $buffer $pins $x $y [dict get $ungated $net_name] $net_name]
    puts [format "MIB-CLOCK %s: %d port registers %+.1f ps from the mean, given leaf port_leaf_%d on %s at %.1f ps" \
      $net_name [llength $members] $offset $index [[lindex $tap 0] getName] [lindex $tap 4]]
    incr index
  }
  if {![llength $made]} return
  detailed_placement -max_displacement $dpl_displacement
  global_connect
  # The second choice, with each buffer's own delay on the estimate.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [port_leaf_groups] mean leaves
  set moved 0
  foreach entry $made {
    lassign $entry buffer pins x y clock old_net
    set input [$buffer findITerm A]
    set times [lmap pin $pins {rise_arrival "[[$pin getInst] getName]/CLK"}]
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set own [expr {$arrival - [rise_arrival "[$buffer getName]/A"]}]
    if {abs($arrival - $mean) <= $window / 2.0} continue
    set tap [best_tap $taps $clock $x $y $reach [expr {$mean - $own}] $old_net]
    if {$tap eq "" || [lindex $tap 0] eq [$input getNet]} continue
    $input disconnect
    $input connect [lindex $tap 0]
    lassign [[lindex $tap 1] getLocation] tx ty
    $buffer setLocation $tx $ty
    incr moved
  }
  if {$moved} {
    detailed_placement -max_displacement $dpl_displacement
    global_connect
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [port_leaf_groups] mean leaves
  set worst 0.0
  foreach entry $made {
    foreach pin [lindex $entry 1] {
      set worst [expr {max($worst, abs([rise_arrival "[[$pin getInst] getName]/CLK"] - $mean))}]
    }
  }
  puts [format "MIB-CLOCK %d port leaves, %d moved once more; their registers at most %.1f ps from the mean %.1f ps at SS" \
    [llength $made] $moved $worst $mean]
}

# The balance, the trunk repair and the moved gates change loads after
# the rounds above, so the tree is read once more, with sizing alone: a
# twin put here beside the root buffer of a gated tree lengthened the
# clock gate's output net to 139 ps at SS (run 40).
if {[info exists clock_branch_reach]} {
  repeat_long_branches $clock_branch_reach $clock_repeater_cell
}
if {$clock_slew_limit ne "" && $clock_driver_rounds > 0} {
  strengthen_on_placement $clock_build_slew $clock_driver_rounds 0
}

# The port leaves come after the last sizing, which moved them 10 to 15 ps
# later when it ran after them, and ahead of the scan order, which reads
# the arrivals.
if {[info exists port_leaf_cell]} {
  port_leaves $port_leaf_window $port_leaf_reach $port_leaf_cell $port_leaf_delay
}

# ----------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------
# The chains were stitched by place before the tree, so a shift hop could
# run from an early leaf into a later one on another branch, which needs
# hold cells at FF (173 of the 2,258 in run 35). The chains that the
# settings list are stitched again now that the arrivals are known.
if {[info exists scan_leaf_chains]} {
  source flow/scan_stitch.tcl
  reorder_chains_by_leaf $block $scan_leaf_chains $scan_chain_ends \
    $scan_leaf_tolerance $scan_leaf_window $build/scan_chains.txt
  estimate_parasitics -placement
}

check_gate_chains $gate_chains
check_clock_sites 1

report_clock_skew -setup
report_clock_latency -clocks clk
report_worst_slack -max
report_worst_slack -min

check_placement -verbose
check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_2_cts.odb
