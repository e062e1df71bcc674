# --------------------------------------------------------------------
# mib_bank.toml                  Counter bank sign-off configuration
# --------------------------------------------------------------------
include = "signoff/mib_bank.limits.toml"
design  = "designs/mib_bank.json"

[files]
synth = "build/mib_bank/synth.v"
odb   = "build/mib_bank/final.odb"
gds   = "build/mib_bank/final.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mib_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mib_bank.shift.sdc"]

# --------------------------------------------------------------------
# Port budgets of the crossbar hop
# --------------------------------------------------------------------
# 1000 ps less the bank's 400 ps and 30 ps of uncertainty, counted from
# the mean clock arrival at the bank's registers.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after placement"
