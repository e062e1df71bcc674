# ======================================================================
# mib_engine.func.sdc           Engine, functional mode
# ======================================================================
set mib_clk_period  1000
set mib_mgmt_period 4000
set mib_scan_enable 0

# Scan ports carry no data in this mode. They take the status budgets
# so that the chain ends stay near their pins.
set mib_scan_input  500
set mib_scan_output 550

source constraints/mib_engine.sdc
