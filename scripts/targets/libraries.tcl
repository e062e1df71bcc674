# ======================================================================
# libraries.tcl                 Liberty of one corner for STA sessions
# ======================================================================
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set build    [expr {[info exists ::env(MIB_BUILD)] ? $::env(MIB_BUILD) : "build"}]

proc verdict {ok name figure target} {
  puts [format "%-4s  %-34s %s, target %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $target]
  if {!$ok} { set ::failed 1 }
}

proc stop {name reason} {
  puts [format "FAIL  %-34s %s" $name $reason]
  exit 1
}

proc need {name args} {
  foreach file $args {
    if {![file exists $file]} { stop $name "missing $file" }
  }
}

# Standard cells come first, so that the session's units are ps and fF.
proc read_corner {corner {name ""}} {
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date
    }
  }
  lappend libs $::platform/lib/NLDM/fakeram7_64x256.lib $::platform/lib/NLDM/fakeregfile_64x64.lib
  need $name {*}$libs
  if {[llength [info commands suppress_message]]} {
    source $::platform/liberty_suppressions.tcl
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
