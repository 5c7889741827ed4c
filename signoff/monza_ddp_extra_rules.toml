# -----------------------------------------------------------------------------
# monza_ddp_extra_rules.toml  The monza_ddp block with the kit's extra DRC
# rules, which the design's run (monza_ddp.toml) leaves out. Run with
# `--only drc` by `make signoff-extra-rules`, on release 1.0's layout by
# default, or on the ECO's with -D layout=build/monza_ddp_eco.
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp_design_1_0.toml"
name = "monza_ddp"

[vars]
layout = "build/monza_ddp"

[files]
synth = "build/monza_ddp/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[decks]
extra_rules = true
