# -----------------------------------------------------------------------------
# monza_ddp.toml  Sign-off configuration of the monza_ddp block
#
# Everything but the deck options is in monza_ddp_common.toml.
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp_common.toml"
name = "monza_ddp"

# The kit's extra DRC rules (its maximal deck) are left out of the design's
# run, as the sign-off command's release run leaves them out above 10,000
# cells. Two of their six parts (the general rules and the latch-up rules
# LU.c and LU.c1) ran for more than two and a half hours on the layout of
# run F1 without finishing, and for about an hour on that of run F2. They
# are run on their own by `make signoff-extra-rules`, with
# monza_ddp_extra_rules.toml; the README gives their state.
[decks]
extra_rules = false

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

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
# The abstract and the timing models in views/ are copied there from the
# build by make views-release and must stay equal to the ones built.
[[rebuilt]]
committed = "views/*.lef"
built = "build/monza_ddp/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/monza_ddp/views/*.lib"
