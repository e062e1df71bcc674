# ======================================================================
# final_report.tcl              Routed timing at one corner and mode
# ======================================================================
source flow/checks.tcl
set mode [expr {[info exists ::env(MIB_MODE)] ? $::env(MIB_MODE) : "func"}]
read_db $::env(MIB_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$level.$mode.sdc
set tag [string tolower $corner]
extract_routed $build/final_report_${mode}_$tag.spef
file delete $build/final_report_${mode}_$tag.spef
file mkdir $build/reports
set report $build/reports/final_${mode}_$tag.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input fanout} -digits 1 >> $report
