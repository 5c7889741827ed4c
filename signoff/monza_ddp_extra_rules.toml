# -----------------------------------------------------------------------------
# monza_ddp_extra_rules.toml  The monza_ddp block with the kit's extra DRC
# rules, which the design's run (monza_ddp.toml) leaves out. Run with
# `--only drc` by `make signoff-extra-rules`.
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp_common.toml"
name = "monza_ddp"

[decks]
extra_rules = true
