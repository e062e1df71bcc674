# ======================================================================
# finish.tcl                    Final database, netlist and parasitics
# ======================================================================
# MIB_ROUTED names the routed database, the ECO's when there is one.
source flow/checks.tcl
read_db $::env(MIB_ROUTED)
source flow/setup.tcl

global_connect
check_supplies
check_placement -verbose

# The database and the DEF are written before extraction, which drops
# the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

extract_routed $build/final.spef
