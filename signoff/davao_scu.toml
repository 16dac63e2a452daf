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
