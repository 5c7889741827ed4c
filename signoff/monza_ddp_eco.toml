# -----------------------------------------------------------------------------
# monza_ddp_eco.toml  Sign-off configuration of release 1.1: the port buffer
# ECO (eco/port_buffers.tcl, make eco) on release 1.0's routed layout
#
# The same locked limits and shared settings as release 1.0
# (monza_ddp_common.toml), its own layout, views and record, and a [frozen]
# table against release 1.0's final database.
# -----------------------------------------------------------------------------
include = "signoff/monza_ddp_design_1_0.toml"
name = "monza_ddp_eco"

# The ECO changes no logic but adds buffers, so the synthesis netlist is
# release 1.0's.
[files]
synth = "build/monza_ddp/1_synth.v"
odb = "build/monza_ddp_eco/6_final.odb"
gds = "build/monza_ddp_eco/6_final.gds"

# As in release 1.0's run, the kit's extra DRC rules are run on their own
# (make signoff-extra-rules with -D layout=build/monza_ddp_eco).
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# What the ECO keeps of release 1.0
# -----------------------------------------------------------------------------
[frozen]
start = "build/monza_ddp/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
# Each new buffer takes the free sites nearest its pin, which held only
# fill cells. Those fill cells are removed and the gaps left are filled
# again (ECO_FILLER_*). The placement item does not count fill cells, so
# no exception is needed.

# The plan: release 1.0 has three inputs whose first cell lies more than
# 50 um from the pin (smp_first 1,226 um, smp_valid 793 um and
# ring_in_addr[2] 290 um, make eco's report), and each gets one buffer.
# Cells added (fill cells are not counted): the 3 buffers, and at most one
# antenna diode on each of the 6 nets that the ECO routes, 9 in all.
[[goal]]
figure = "cells_added"
max = 9

# Nets rerouted: the 3 port nets, now from the pin to the buffer, and the 3
# nets that the buffers drive, from the buffer to release 1.0's first
# cells, 6 in all.
[[goal]]
figure = "nets_rerouted"
max = 6

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
# Release 1.1's abstract and timing models in views/release-1.1/ were
# copied there from the ECO's build by make views-release-eco and must stay
# equal to the ones built.
[[rebuilt]]
committed = "views/release-1.1/*.lef"
built = "build/monza_ddp_eco/views/*.lef"

[[rebuilt]]
committed = "views/release-1.1/*.lib"
built = "build/monza_ddp_eco/views/*.lib"
