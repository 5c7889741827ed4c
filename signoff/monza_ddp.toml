# -----------------------------------------------------------------------------
# monza_ddp.toml  Sign-off configuration of the monza_ddp block
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/monza_ddp/1_synth.v"
odb = "build/monza_ddp/6_final.odb"
gds = "build/monza_ddp/6_final.gds"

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
