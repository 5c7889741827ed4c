# -----------------------------------------------------------------------------
# monza_ddp.toml  Sign-off configuration of the monza_ddp block
#
# Everything but the deck options is in monza_ddp_common.toml.
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp_design_1_0.toml"
name = "monza_ddp"

# Release 1.0: the layout that the flow builds from the frozen scripts
[files]
synth = "build/monza_ddp/1_synth.v"
odb = "build/monza_ddp/6_final.odb"
gds = "build/monza_ddp/6_final.gds"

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
# Committed views
# -----------------------------------------------------------------------------
# Release 1.0's abstract and timing models in views/release-1.0/ were
# copied there from the build by make views-release and must stay equal to
# the ones built.
[[rebuilt]]
committed = "views/release-1.0/*.lef"
built = "build/monza_ddp/views/*.lef"

[[rebuilt]]
committed = "views/release-1.0/*.lib"
built = "build/monza_ddp/views/*.lib"
