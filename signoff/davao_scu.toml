# ----------------------------------------------------------------------------
# davao_scu.toml
# Sign-off configuration of the Davao-SCU block
# ----------------------------------------------------------------------------

include = "signoff/davao_scu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/davao_scu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/davao_scu/base/6_final.odb"
gds   = "build/flow/results/asap7/davao_scu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/davao_scu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/davao_scu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Port budgets in scan shift
# ----------------------------------------------------------------------------

# The locked budgets hold in func only. In shift the same outside delays
# are kept against sclk, and the chain ends get half of the sclk period.

[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.69]
output_ns = [0.0, 0.69]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and the eight chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the hclk flops and the bclk flops of one scan chain"
