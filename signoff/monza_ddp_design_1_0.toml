# -----------------------------------------------------------------------------
# monza_ddp_design_1_0.toml  Frozen RTL of releases 1.0 and 1.1
#
# Included by monza_ddp.toml (release 1.0), monza_ddp_eco.toml (release 1.1)
# and monza_ddp_extra_rules.toml. Each names its own layout under [files].
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp_common.toml"
design = "design.json"

# -----------------------------------------------------------------------------
# Planted faults, the design review's findings R1 to R4 and S1 to S3
# -----------------------------------------------------------------------------
[[fault]]
name  = "r1_steer_guard_bit"
patch = "tests/faults/r1_steer_guard_bit.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "r1_range_guard_bit"
patch = "tests/faults/r1_range_guard_bit.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "r2_ready_in_full"
patch = "tests/faults/r2_ready_in_full.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name  = "r3_ready_after_reset"
patch = "tests/faults/r3_ready_after_reset.patch"
fails = "bench:run/test=core_reset_commit"

[[fault]]
name  = "r4_ready_before_gates"
patch = "tests/faults/r4_ready_before_gates.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "s1_mask_kept_at_commit"
patch = "tests/faults/s1_mask_kept_at_commit.patch"
fails = "bench:run/test=ring_protocol"

[[fault]]
name  = "s2_beam_valid_unreset"
patch = "tests/faults/s2_beam_valid_unreset.patch"
fails = "bench:run/test=core_reset_read"

[[fault]]
name  = "s3_coefficients_unreset"
patch = "tests/faults/s3_coefficients_unreset.patch"
fails = "bench:run/test=core_reset_write"
