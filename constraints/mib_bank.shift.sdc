# ======================================================================
# mib_bank.shift.sdc            Counter bank, scan shift mode
# ======================================================================
set mib_clk_period  10000
set mib_scan_enable 1
set mib_hop_delay   2000
set mib_scan_delay  2000

source constraints/mib_bank.sdc
