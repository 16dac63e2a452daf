# ----------------------------------------------------------------------------
# davao_scu.toml
# Sign-off configuration of the Davao-SCU block
# ----------------------------------------------------------------------------

include = "signoff/davao_scu.limits.toml"
design  = "design.json"
patience = 4

# A layout built elsewhere is judged with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/davao_scu/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["bresetn", "hresetn"]
reason = "each reset input clears both flops of its own reset_sync pair at once and is released through that pair, and every other register takes the synchronized reset as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.commit_request", "u_ahb_regs.snapshot_request"]
reason = "the hclk request levels of the commit and snapshot handshakes enter bclk through the stage and q flops of u_sync_commit_request and u_sync_snapshot_request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slot_arbiter.commit_accept", "u_slot_arbiter.commit_refuse", "u_perf_counters.snapshot_done", "u_slot_arbiter.bclk_ready"]
reason = "the bclk acknowledge levels and the ready level enter hclk through the stage and q flops of u_sync_commit_accept, u_sync_commit_refuse, u_sync_snapshot_done and u_sync_bclk_ready in ahb_regs. A commit is answered by raising exactly one of commit_accept and commit_refuse, and a bclk reset only lowers it, so the commit result reaches active_table and commit_refused in ahb_regs through these synchronizers alone and no bclk data is sampled with it"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.shadow_table"]
to     = ["u_slot_arbiter.shadow_copy"]
reason = "the commit endpoint loads shadow_copy only in COMMIT_IDLE on the synchronized commit request, and ahb_regs answers every shadow write with ERROR while a commit is pending, so the shadow is still from the rise of the request until the acknowledge falls. An hclk reset changes the shadow and drops the request at the same edge, and the copy is then discarded because the request does not stay high through the three settle cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_perf_counters.snapshot_counters", "u_perf_counters.snapshot_write_error", "u_perf_counters.snapshot_error_address"]
to     = ["u_ahb_regs.counter_copy", "u_ahb_regs.write_error_copy", "u_ahb_regs.error_address_copy"]
reason = "the hclk copies load only on the snapshot answer, which needs the synchronized snapshot acknowledge. The bank loads at the bclk edge at which the acknowledge rises and cannot load again until the request and the acknowledge have both fallen, so it is still while hclk copies it"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every AXI4 burst starts on a 64-byte line, so the six low address bits are 0"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every AXI4 burst is two INCR beats of 32 bytes with all bytes written, so length, size, burst type and strobes are fixed"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is taken when HTRANS is NONSEQ or SEQ, which bit 1 alone tells, and BUSY is treated as IDLE"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "SLVERR and DECERR both count as errors, which bit 1 alone tells, and EXOKAY cannot come back because no exclusive access is issued"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
