# ======================================================================
# global_place.tcl              Pins and timing-driven global placement
# ======================================================================
source flow/checks.tcl
source flow/status_masks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/3_pdn.odb
source flow/setup.tcl
source $platform/setRC.tcl
read_constraints $root/constraints/$level.func.sdc
set_dont_use $dont_use

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# A first pass without pins gives the pin placer the cell positions.
global_placement -skip_io -density $place_density
source flow/pins_$level.tcl

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# buffer_ports passes over scan_en while its case analysis holds, so the
# case is lifted here and restored to the functional value.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]
buffer_mask_inputs

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The placer's timing mode keeps the buffers of its own repair_design,
# so the status nets ahead of the masks are held here too.
hold_status_masks
global_placement -timing_driven -routability_driven -density $place_density
release_status_masks
if {[llength [info commands place_south_buffers]]} { place_south_buffers }

# Buffers added by the resizer join the supplies here.
global_connect

check_macros
check_supplies
check_status_masks
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns

write_db $build/4_1_global.odb
