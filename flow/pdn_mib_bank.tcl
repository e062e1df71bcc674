# ======================================================================
# pdn_mib_bank.tcl              Counter bank grid, M1 to M5
# ======================================================================
source flow/checks.tcl
read_db $::env(MIB_BUILD)/mib_bank/2_floorplan.odb
source flow/setup.tcl

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------
# The M5 straps run the full height and are the bank's supply pins, so
# the top reaches them from M6 anywhere over the partition.
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
# The straps cross each SRAM and drop onto its M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail_stage "$net grid: $message" }
}

write_db $build/3_pdn.odb
