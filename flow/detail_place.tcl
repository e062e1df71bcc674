# ======================================================================
# detail_place.tcl              Legal placement and the SS timing report
# ======================================================================
source flow/checks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/4_2_repair.odb
source flow/setup.tcl
source $platform/setRC.tcl
read_constraints $root/constraints/$level.func.sdc
set_dont_use $dont_use

detailed_placement -max_displacement $dpl_displacement
optimize_mirroring

# Buffers added by the resizer join the supplies here.
global_connect
check_placement -verbose
check_macros
check_supplies

# ----------------------------------------------------------------------
# Timing at SS, ideal clocks, estimated parasitics
# ----------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max
report_tns
set timing $reports/4_place_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input fanout} -digits 1 >> $timing

write_db $build/4_place.odb
