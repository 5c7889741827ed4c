# -----------------------------------------------------------------------------
# monza_ddp_1_2.toml  Sign-off configuration of release 1.2
#
# The saturation count ECO (eco/saturation_count.tcl, make eco-1.2) on
# release 1.1's routed layout, with the same locked limits and shared
# settings (monza_ddp_common.toml), the patched copy's design and synthesis
# netlist, the new crossing, and a [frozen] table against release 1.1's
# final database.
# -----------------------------------------------------------------------------
include = [
    "signoff/monza_ddp_common.toml",
    "signoff/monza_ddp_1_2_crossings.toml",
    "signoff/monza_ddp_1_2_frozen.toml",
]
name = "monza_ddp_1_2"
design = "build/release-1.2/src/design.json"

[files]
synth = "build/release-1.2/synth/1_synth.v"
odb = "build/release-1.2/6_final.odb"
gds = "build/release-1.2/6_final.gds"

# As for releases 1.0 and 1.1, the kit's extra DRC rules are run on their own.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each is a patch on the patched copy, which make builds again with the
# fault in it (RELEASE_1_2_FAULT). The design review's findings R1 to R4
# and S1 to S3 of the frozen RTL come first, then the three of release 1.2
# (the two planted with the change and V1 of its design review). S2 has a
# copy written against the patched range corrector, where the original does
# not apply.
[[fault]]
name  = "r1_steer_guard_bit"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/r1_steer_guard_bit.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "r1_range_guard_bit"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/r1_range_guard_bit.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "r2_ready_in_full"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/r2_ready_in_full.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name  = "r3_ready_after_reset"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/r3_ready_after_reset.patch"
fails = "bench:run/test=core_reset_commit"

[[fault]]
name  = "r4_ready_before_gates"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/r4_ready_before_gates.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "s1_mask_kept_at_commit"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/s1_mask_kept_at_commit.patch"
fails = "bench:run/test=ring_protocol"

[[fault]]
name  = "s2_beam_valid_unreset"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/s2_beam_valid_unreset_1_2.patch"
fails = "bench:run/test=core_reset_read"

[[fault]]
name  = "s3_coefficients_unreset"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/s3_coefficients_unreset.patch"
fails = "bench:run/test=core_reset_write"

[[fault]]
name  = "rel12_count_per_sample"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/rel12_count_per_sample.patch"
fails = "bench:run/test=saturation_count"

[[fault]]
name  = "rel12_count_unreset"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/rel12_count_unreset.patch"
fails = "bench:run/test=saturation_count"

[[fault]]
name  = "v1_full_scale_marked"
build = "make --no-print-directory release-1.2-src RELEASE_1_2_FAULT=tests/faults/v1_full_scale_marked.patch"
fails = "bench:run/test=saturation_count"

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------
# Derived from the cone patch of the patched synthesis netlist
# (eco/cone_patch.py) before the run, and from the trials of the ECO on run
# F6's release 1.1 database (runs/signoff_f7.rst, section 2).
#
# Cells added: the patch's 42 new flops and 382 copied logic cells (424);
# the buffers that split the patch's nets above the fanout limit of 8 (42
# in the trial E9), since the patch looks through synthesis buffers; the
# buffers that split a source net whose tree is full (10 in E9, most on the
# port buffers' nets of ring_in_addr and ring_in_data); antenna diodes (31
# in E8); bound 600.
[[goal]]
figure = "cells_added"
max = 600

# Cells removed: at most the 397 logic cells that the old fan-in cones of
# the 25 changed sinks hold in release 1.1's database (293 in the trials,
# the rest also drive other loads).
[[goal]]
figure = "cells_removed"
max = 397

# Nets rerouted: the nets that the stage routes again (the patch's 424 new
# nets, one more for each added buffer, and the start nets whose pins
# change: sources that gain a load, nets that lose a removed cell's input,
# and the scan links broken by the new flops and the chain balancing; 758
# in E8, before the fanout buffers), and the neighbours that the detailed
# router moves in the same areas. The sign-off command counted 1,144 nets
# in E8; bound 1,500.
[[goal]]
figure = "nets_rerouted"
max = 1500

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
# Release 1.2's abstract and timing models in views/release-1.2/ were
# copied there from the ECO's build by make views-release-1.2 and must stay
# equal to the ones built.
[[rebuilt]]
committed = "views/release-1.2/*.lef"
built = "build/release-1.2/views/*.lef"

[[rebuilt]]
committed = "views/release-1.2/*.lib"
built = "build/release-1.2/views/*.lib"
