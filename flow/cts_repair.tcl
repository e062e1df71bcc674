# ======================================================================
# cts_repair.tcl                Setup at SS and hold at FF after the tree
# ======================================================================
source flow/checks.tcl
source flow/status_masks.tcl
read_db $::env(MIB_BUILD)/$::env(MIB_LEVEL)/5_2_cts.odb
source flow/setup.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $root/constraints/$level.func.sdc
hold_margin_at_blocks
set_dont_use $dont_use
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# The repairs below leave the status data nets ahead of the masks alone.
hold_status_masks

# ----------------------------------------------------------------------
# Electrical repair after the scan stitch
# ----------------------------------------------------------------------
# The chains are stitched after the repair of placement, so long chain
# hops and scan outputs are buffered here, where they start. In run 35
# the wire from chain 16's last register to the scan_out[16] buffer
# reached 442 ps of slew at this stage and stayed unbuffered.
repair_design
report_worst_slack -max

# ----------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------
# The SI pins keep an unconditional hold check with scan_en held at 0,
# so the shift paths from QN to SI are mended here with the functional
# ones. The HB delay cells, which the platform bars with every other
# *xp* cell, are freed for this step because one of them replaces
# several buffers. The margin covers the bank's hold being a few ps
# worse in flat timing at the top.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
release_status_masks

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------
detailed_placement -max_displacement $dpl_displacement
global_connect
check_placement -verbose
check_supplies
check_status_masks
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_3_repair.odb
