# -----------------------------------------------------------------------------
# monza_ddp_common.toml  Sign-off settings shared by every release
#
# Included by monza_ddp_design_1_0.toml (the frozen RTL of releases 1.0 and
# 1.1) and by monza_ddp_1_2.toml (release 1.2's patched copy). Each
# configuration names its own design, layout and faults.
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp.limits.toml"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/monza_ddp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monza_ddp_shift.sdc"]

# Power on the workload run
[power]
workload = "test=workload"
mode = "func"

# Port drivers and loads, and scan port budgets of the shift mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"

# Crossings between clk and ring_clk, and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain; from release 1.3 the core-in-reset flag, rst_n's synchronizer in the ring domain, reaches the ring node's logic only through one ring-clock register"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset pins bypass the synchronizers and reach the flops directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request"]
reason = "commit request into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.commit_acknowledge"]
reason = "commit acknowledge into the ring's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.burst_gray", "u_sequencer.commit_gray", "u_sequencer.framing_gray"]
reason = "Gray-coded counts, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.busy"]
reason = "busy level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_shadow*.value"]
reason = "shadow coefficients, copied by the core only while the synchronized request is high; the ring node loads none from ARM until the acknowledge returns, and from release 1.3 none while its own reset holds it, which covers the core cycles in which a request that a ring reset cleared still shows"

# Scan port budgets in the functional mode, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where scan chain 3 passes between clk and ring_clk"
