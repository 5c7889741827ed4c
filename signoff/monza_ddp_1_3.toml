# -----------------------------------------------------------------------------
# monza_ddp_1_3.toml  Sign-off configuration of release 1.3
#
# The ring node's reset mends (eco/ring_node_reset.tcl, make eco-1.3) on
# release 1.2's routed layout, with the same locked limits and shared
# settings (monza_ddp_common.toml), the patched copy's design and synthesis
# netlist, release 1.2's crossing, and a [frozen] table against release
# 1.2's final database.
# -----------------------------------------------------------------------------
include = [
    "signoff/monza_ddp_common.toml",
    "signoff/monza_ddp_1_2_crossings.toml",
]
name = "monza_ddp_1_3"
design = "build/release-1.3/src/design.json"

[files]
synth = "build/release-1.3/synth/1_synth.v"
odb = "build/release-1.3/6_final.odb"
gds = "build/release-1.3/6_final.gds"

# As for the earlier releases, the kit's extra DRC rules are run on their own.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each is a patch on the patched copy, which make builds again with the
# fault in it (RELEASE_1_3_FAULT): release 1.2's eleven, then the fault that
# release 1.3 mends, a shadow clock gate that a write beat opens during a
# ring reset.
[[fault]]
name  = "r1_steer_guard_bit"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/r1_steer_guard_bit.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "r1_range_guard_bit"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/r1_range_guard_bit.patch"
fails = "bench:run/test=fullscale"

[[fault]]
name  = "r2_ready_in_full"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/r2_ready_in_full.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name  = "r3_ready_after_reset"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/r3_ready_after_reset.patch"
fails = "bench:run/test=core_reset_commit"

[[fault]]
name  = "r4_ready_before_gates"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/r4_ready_before_gates.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "s1_mask_kept_at_commit"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/s1_mask_kept_at_commit.patch"
fails = "bench:run/test=ring_protocol"

[[fault]]
name  = "s2_beam_valid_unreset"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/s2_beam_valid_unreset_1_2.patch"
fails = "bench:run/test=core_reset_read"

[[fault]]
name  = "s3_coefficients_unreset"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/s3_coefficients_unreset_1_3.patch"
fails = "bench:run/test=core_reset_write"

[[fault]]
name  = "rel12_count_per_sample"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/rel12_count_per_sample.patch"
fails = "bench:run/test=saturation_count"

[[fault]]
name  = "rel12_count_unreset"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/rel12_count_unreset.patch"
fails = "bench:run/test=saturation_count"

[[fault]]
name  = "v1_full_scale_marked"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/v1_full_scale_marked.patch"
fails = "bench:run/test=saturation_count"

[[fault]]
name  = "rel13_shadow_load_in_reset"
build = "make --no-print-directory release-1.3-src RELEASE_1_3_FAULT=tests/faults/rel13_shadow_load_in_reset.patch"
fails = "bench:run/test=ring_reset_shadow"

# -----------------------------------------------------------------------------
# What the ECO keeps of release 1.2
# -----------------------------------------------------------------------------
# The ECO adds no clock sink. It removes the two cells of release 1.2's copy
# of the flag's scan bypass that fed only the status guard, which the list
# below excepts; make frozen-check-1.3 holds the list to the ECO's cell
# report.
[frozen]
start = "build/release-1.2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: the cells of release 1.2's copy of the core-in-reset flag's scan bypass, unloaded once the status guard reads core_running_delayed"
except = ["eco12_35", "eco12_37"]

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------
# Derived from the edits, which eco/ring_node_reset.tcl makes from release
# 1.2's database, and from the stage's trial on it (runs/signoff_f11.rst).
#
# Cells added: the six AND gates of the shadow gate enables, and at most one
# antenna diode on each of the 21 nets that the stage routes again (none in
# the trial); bound 27. A delay cell of the hold closure would count too, and
# the trial needed none.
[[goal]]
figure = "cells_added"
max = 27

# Cells removed: the status guard's input moves to an existing net, and the
# cells of release 1.2's copy of the flag's scan bypass that fed only that
# input are left without a load: an inverter and an OAI gate (2 in the
# trial), with any antenna diode on their nets; bound 4.
[[goal]]
figure = "cells_removed"
max = 4

# Nets rerouted: the 21 nets that the stage routes again (the six new enable
# nets, the six old enable nets that lose their gate pin, the five reset
# nets that gain an AND gate, core_running_delayed's output, which gains the
# guard's input, and the three nets that lose an input of the removed
# cells), and the neighbours that the detailed router moves in the same
# areas (7 in the last trial, which the sign-off command counted as 28
# nets); bound 40.
[[goal]]
figure = "nets_rerouted"
max = 40

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
# Release 1.3's abstract and timing models in views/ were copied there from
# the ECO's build by make views-release-1.3 and must stay equal to the ones
# built.
[[rebuilt]]
committed = "views/*.lef"
built = "build/release-1.3/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/release-1.3/views/*.lib"
