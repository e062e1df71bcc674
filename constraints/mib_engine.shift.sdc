# ======================================================================
# mib_engine.shift.sdc          Engine, scan shift mode
# ======================================================================
set mib_clk_period  10000
set mib_mgmt_period 10000
set mib_scan_enable 1
set mib_scan_input  2000
set mib_scan_output 2000

source constraints/mib_engine.sdc
