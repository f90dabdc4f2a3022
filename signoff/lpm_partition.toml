# ============================================================================
# lpm_partition.toml  Sign-off configuration of the lookup partition
# ============================================================================
include = "signoff/lpm_partition.limits.toml"
design  = "designs/lpm_partition.json"

# ----------------------------------------------------------------------------
# Files of the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/lpm_partition/1_synth.v"
def   = "build/lpm_partition/final.def"
gds   = "build/lpm_partition/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lpm_partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_partition/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's spine registers so that they hold in all eight
# placements (the implementation plan, section 7.3). The first entry that
# matches a port binds it.
[[timing.port]]
name      = "req*"
modes     = ["func"]
input_ns  = [-0.010, 0.400]

[[timing.port]]
name      = "cfg_done"
modes     = ["func"]
output_ns = [-0.040, 0.360]
load_ff   = 25.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [-0.010, 0.400]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.010, 0.400]

[[timing.port]]
name      = "rsp*"
modes     = ["func"]
output_ns = [-0.040, 0.300]
load_ff   = 25.0

# Scan and test ports run straight to the block's own ports.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.200]
output_ns = [0.0, 2.200]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rsp[64]", "rsp[65]", "rsp[66]", "rsp[67]", "rsp[68]",
          "rsp[69]", "rsp[70]", "rsp[71]", "rsp[72]", "rsp[73]"]
reason = "response bits 73 to 64 are reserved and always zero (the specification, section 4)"

[[allow]]
what   = "unread_input"
names  = ["req[40]", "req[41]", "req[42]", "req[43]", "req[44]",
          "req[45]", "req[46]", "req[47]", "req[48]", "req[49]",
          "req[50]", "req[51]", "req[52]", "req[53]", "req[54]",
          "req[55]", "req[56]", "req[57]", "req[58]", "req[59]"]
reason = "no request type uses payload bits 59 to 40 in the partition; the table words arrive on cfg_data (the specification, sections 3 and 9.1)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into an unknown array, so the project's own
# model of the macro stands in for it.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------
# Drives the partition's own pins at the latest arrival of its port budget,
# which the top's bench cannot do from the spine registers.
[[extra_bench]]
top      = "lpm_partition_tb"
files    = ["tb/fakeram_256x128.sv", "tb/lpm_partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
