# ============================================================================
# carlow_lpm_eco.toml  Function sign-off of the release 1.1 decoder ECO
# ============================================================================
# The top's limits, macros, crossings and test inputs on the patched copy
# that make eco_sources writes, for the function checks.
include = ["signoff/carlow_lpm.limits.toml", "signoff/carlow_lpm.bumps.toml"]
design  = "designs/carlow_lpm_eco.json"
patience = 3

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
# Reserved response bits
# ----------------------------------------------------------------------------
# The partition ties response bits 73 to 64 low (the interface specification,
# section 4, and the partition's constant outputs). Its timing view gives
# these pins no arc from the clock, so they reach the spine's response
# registers as unclocked sources, although they never change.
[[crossing]]
scheme = "static"
from   = ["g_pipe[*].u_partition.rsp[64]", "g_pipe[*].u_partition.rsp[65]",
          "g_pipe[*].u_partition.rsp[66]", "g_pipe[*].u_partition.rsp[67]",
          "g_pipe[*].u_partition.rsp[68]", "g_pipe[*].u_partition.rsp[69]",
          "g_pipe[*].u_partition.rsp[70]", "g_pipe[*].u_partition.rsp[71]",
          "g_pipe[*].u_partition.rsp[72]", "g_pipe[*].u_partition.rsp[73]"]
to     = ["g_spine[*].u_spine_pipe.response_q[64]", "g_spine[*].u_spine_pipe.response_q[65]",
          "g_spine[*].u_spine_pipe.response_q[66]", "g_spine[*].u_spine_pipe.response_q[67]",
          "g_spine[*].u_spine_pipe.response_q[68]", "g_spine[*].u_spine_pipe.response_q[69]",
          "g_spine[*].u_spine_pipe.response_q[70]", "g_spine[*].u_spine_pipe.response_q[71]",
          "g_spine[*].u_spine_pipe.response_q[72]", "g_spine[*].u_spine_pipe.response_q[73]"]
reason = "reserved response bits, tied low inside the partition, whose timing view has no arc for them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The functional mode does not time scan_in's setup (the func constraints),
# so its paths into the partitions' scan pins read as asynchronous. Inside
# the partition every scan flop takes its functional input while scan_en is
# 0, which its timing view does not show, and the chains are timed in the
# shift mode.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["g_pipe[*].u_partition.scan_in"]
modes  = ["func"]
reason = "scan data, which scan_en at 0 keeps from every scan flop in func; its setup is timed in shift"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
