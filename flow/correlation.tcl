# ======================================================================
# correlation.tcl               Flow timing against sign-off's parasitics
# ======================================================================
# One corner a session (MIB_CORNER), mode func, on the database that
# MIB_ODB names. The block hold margin of the repair stages is left out,
# since sign-off has none.
source flow/checks.tcl
read_db $::env(MIB_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc

proc correlation_line {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "MIB-CORR %s %-22s setup %7.1f ps  tns %8.1f ps  hold %7.1f ps" $::corner $label $setup $tns $hold]
}

# The flow up to run 35 extracted and reported without reading back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
correlation_line extracted_not_read

set spef $build/correlation_[string tolower $corner].spef
extract_routed $spef
file delete $spef
correlation_line extract_routed

if {[info exists ::env(MIB_SPEF)]} {
  read_spef $::env(MIB_SPEF)
  correlation_line signoff_parasitics
}
