# ======================================================================
# detail_route.tcl              Detailed route and antenna check
# ======================================================================
source flow/checks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/6_1_grt.odb
source flow/setup.tcl

set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF carries no antenna rules, so this reports
# nothing. It stays so that a later LEF with rules is checked.
check_antennas -report_file $reports/6_2_antennas.rpt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { fail_stage "$unrouted signal nets without wires" }

write_db $build/6_2_route.odb

# Extraction drops the router's patches, so it follows the database.
extract_routed $build/6_2_route.spef
