# ======================================================================
# mib_bank.func.sdc             Counter bank, functional mode
# ======================================================================
set mib_clk_period  1000
set mib_scan_enable 0

# The top keeps 520 ps of the crossbar hop plus 50 ps for skew and OCV
# between the two trees, so each hop port gets 570 ps from the mean
# arrival. Scan ports carry no data in this mode and take the same.
set mib_hop_delay   570
set mib_scan_delay  570

source constraints/mib_bank.sdc
