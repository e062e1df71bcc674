# ======================================================================
# repair.tcl                    Electrical and setup repair after placement
# ======================================================================
source flow/checks.tcl
source flow/status_masks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/4_1_global.odb
source flow/setup.tcl
source $platform/setRC.tcl
read_constraints $root/constraints/$level.func.sdc
set_dont_use $dont_use

# The repairs below leave the status data nets ahead of the masks alone.
hold_status_masks

# scan_en feeds every scan flop but is constant in both modes, so
# repair_design would leave it unbuffered. The case is lifted while the
# electrical repair builds its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max

# SLVT comes in through the Vt swap of repair_timing only. The margin
# is held in reserve for the clock tree, which moves the clock gates'
# enable checks earlier than the ideal clocks of this stage.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_worst_slack -max
report_tns
release_status_masks

# Buffers added by the resizer join the supplies here.
global_connect
check_status_masks

write_db $build/4_2_repair.odb
