# ======================================================================
# checks.tcl                    Stage gates that stop the flow
# ======================================================================
# Each proc prints what it found and exits with status 1 on a fault.

proc fail_stage {message} {
  puts "MIB-CHECK FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Runs read_sdc with errors kept, since OpenSTA only warns when a
# get_* query matches nothing.
proc read_constraints {sdc} {
  set log [file join $::build logs sdc_[file tail $sdc].log]
  file mkdir [file dirname $log]
  tee -file $log -quiet [list read_sdc $sdc]
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      puts $line
      fail_stage "$sdc: constraint that matches nothing or does not parse"
    }
  }
}

proc check_constraints {} {
  set loose {}
  foreach finding [sta::check_timing_cmd 1 1 0 1 1 0 0] {
    foreach name [lrange $finding 1 end] {
      # Chains are stitched after placement, so scan pins and the chain
      # outputs of the banks have no paths yet.
      if {[regexp {/(SI|SE)$|^scan_out} $name]} continue

      # A set_max_delay from an input with no clock still times its path.
      set object [get_ports -quiet $name]
      if {![llength $object]} { set object [get_pins -quiet $name] }
      if {[llength $object] && [llength [find_timing_paths -through $object]]} continue
      lappend loose "[lindex $finding 0] $name"
    }
  }
  if {[llength $loose]} {
    foreach item [lrange $loose 0 19] { puts "  $item" }
    fail_stage "[llength $loose] unconstrained or unclocked items"
  }
  puts "MIB-CHECK constraints clean"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} { fail_stage "macro [$inst getName] is not fixed" }
    set bbox "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    puts "  [$inst getName] [$inst getOrient] $bbox"
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail_stage "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail_stage "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "MIB-CHECK [llength $macros] macros legal"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    foreach item [lrange $open 0 19] { puts "  $item" }
    fail_stage "[llength $open] supply pins unconnected"
  }
  puts "MIB-CHECK supply pins connected"
}
