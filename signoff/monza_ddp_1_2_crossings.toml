# -----------------------------------------------------------------------------
# monza_ddp_1_2_crossings.toml  Crossing added by release 1.2
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.saturation_gray"]
reason = "Gray-coded saturation count, one two-flop synchronizer a bit, as the other counts"
