# ---------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of one stage database
# ---------------------------------------------------------------------------

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
puts "Wrote $::env(NETLIST_FILE) from $::env(NETLIST_DATABASE)"
