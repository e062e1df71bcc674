# --------------------------------------------------------------------
# mib_engine.toml                Statistics engine sign-off configuration
# --------------------------------------------------------------------
include  = "signoff/mib_engine.limits.toml"
design   = "designs/mib_engine.json"
patience = 4

[files]
synth = "build/mib_engine/synth.v"
odb   = "build/mib_engine/final.odb"
gds   = "build/mib_engine/final.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mib_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mib_engine.shift.sdc"]

# --------------------------------------------------------------------
# Port budgets outside their own mode
# --------------------------------------------------------------------
# The locked entries bind each interface in its own mode. In the other
# mode the SDC keeps the same budgets, so that every port stays
# constrained in both.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "rx_status_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "tx_status_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Clocks and resets
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------
[[macro]]
name = "mib_bank"
lef  = "build/mib_bank/views/mib_bank.lef"
gds  = "build/mib_bank/final.gds"
lib  = { slow = "build/mib_bank/views/mib_bank_ss.lib", typical = "build/mib_bank/views/mib_bank_tt.lib", fast = "build/mib_bank/views/mib_bank_ff.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after placement"

# --------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
reason = "outside pins, each synchronized in two stages in its own domain"
