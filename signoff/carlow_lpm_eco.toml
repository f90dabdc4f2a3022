# ============================================================================
# carlow_lpm_eco.toml  Sign-off of the top's release 1.1 ECO
# ============================================================================
# Release 1.1 is release 1.0's routed top with the configuration decoder's
# change patched in (the make variant release_1_1). It is held to the top's
# limits unchanged, to its start by the frozen table and to goals that bound
# what the change of one register's next state may cost.
include = ["signoff/carlow_lpm.limits.toml", "signoff/carlow_lpm.bumps.toml"]
design  = "designs/carlow_lpm_eco.json"
patience = 3

# ----------------------------------------------------------------------------
# Files of the flow
# ----------------------------------------------------------------------------
# The netlist of the patched RTL, against which equivalence is proved, and
# the final layout of the functional change.
[files]
synth = "build/carlow_lpm_release_1_1/1_synth.v"
def   = "build/carlow_lpm_release_1_1/final.def"
gds   = "build/carlow_lpm_release_1_1/final.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
# Release 1.0's final layout, which make rebuilds unchanged. Its gate
# _13821_ drove the data flag's D pin alone and is removed with the old
# cone; the other gates of that cone also feed the decoder's verdict and
# credits and stay.
[frozen]
start  = "build/carlow_lpm/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_13821_"]
reason = "the old cone's last gate before the data flag's D pin, which drives nothing after the change"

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

# ----------------------------------------------------------------------------
# Cost of the change
# ----------------------------------------------------------------------------
# The patched register's new cone holds 28 gates. The bounds allow the cone,
# the gates of the old cone that the change leaves dead, and a few repair
# cells, and no start cell may move.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 15

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 120
