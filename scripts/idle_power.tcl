# ---------------------------------------------------------------------------
# idle_power.tcl  Standard-cell power of one workload window
# ---------------------------------------------------------------------------

set_thread_count $::env(POWER_THREADS)

# Typical corner
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}

# Final layout and its parasitics
read_db $::env(POWER_DATABASE)
read_spef $::env(POWER_SPEF)

# Drivers without parasitics count only where they drive a net. The clock
# tree's dummy loads (clkload*) have no net on their outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
set unrouted 0
set dangling 0
foreach line [split $parasitics \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    # A pin without a net gives the handle NULL.
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr dangling
    } else {
        incr unrouted
    }
}
puts "Drivers without parasitics: $unrouted on a net, $dangling with no net"

# Functional constraints with the propagated clock tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Window activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set pins 0
set unannotated 0
foreach {line origin count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
    incr pins $count
    if {$origin eq "unannotated"} {
        set unannotated $count
    }
}

# Power groups
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] \
    - - - total \
    - - - sequential \
    - - - combinational \
    - - - clock \
    - - - macro_group \
    - - - pad

# SRAM macros by instance, to confirm that the macro group holds them all
set macro 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sta_inst [sta::find_instance [$inst getName]]
        lassign [sta::instance_power $sta_inst $scene] - - - power
        set macro [expr {$macro + $power}]
        incr macros
    }
}

report_power

set standard [expr {$total - $macro - $pad}]
puts [format "POWER %s total_w %.6e standard_w %.6e clock_w %.6e sequential_w %.6e combinational_w %.6e macro_w %.6e macro_group_w %.6e pad_w %.6e macros %d pins %d unannotated_pins %d unrouted_drivers %d" \
    $::env(POWER_WINDOW) $total $standard $clock $sequential $combinational \
    $macro $macro_group $pad $macros $pins $unannotated $unrouted]
