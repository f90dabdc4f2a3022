# ============================================================================
# carlow_lpm.toml  Sign-off configuration of the block top
# ============================================================================
include = "signoff/carlow_lpm.limits.toml"
design  = "designs/carlow_lpm.json"
patience = 3

# ----------------------------------------------------------------------------
# Files of the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/carlow_lpm/1_synth.v"
def   = "build/carlow_lpm/final.def"
gds   = "build/carlow_lpm/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/carlow_lpm/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/carlow_lpm/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# The hardened partition enters as its abstract and one timing view a corner.
[[macro]]
name = "lpm_partition"
lef  = "build/lpm_partition/abstract/lpm_partition.lef"
gds  = "build/lpm_partition/final.gds"
lib  = { slow = "build/lpm_partition/abstract/lpm_partition_slow.lib", typical = "build/lpm_partition/abstract/lpm_partition_typical.lib", fast = "build/lpm_partition/abstract/lpm_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the block's pin and passes the two-flop synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
