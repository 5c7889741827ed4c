# ---------------------------------------------------------------------------
# synth_report.tcl  Cell count and area of the synthesized netlist
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 1_synth.odb

set block [ord::get_db_block]

# Buffers and ties are left out of the logic count, since ABC adds about
# one buffer per logic cell and the floorplan removes them again.
foreach group {logic buffer tie flop clock_gate macro} {
    set count($group) 0
    set area($group)  0.0
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells */$name] 0]
    switch -glob $name {
        sg13g2_buf_*   { set group buffer }
        sg13g2_tie*    { set group tie }
        sg13g2_slgcp_* { set group clock_gate }
        sg13g2_df*     { set group flop }
        sg13g2_*       { set group logic }
        default        { set group macro }
    }
    incr count($group)
    set area($group) [expr {$area($group) + [get_property $cell area]}]
}

set cells [expr {$count(logic) + $count(flop) + $count(clock_gate)}]
set cell_area [expr {$area(logic) + $area(flop) + $area(clock_gate)}]

set report [open [report_file synth.txt] w]
foreach group {logic flop clock_gate buffer tie macro} {
    puts $report [format "%-28s %8d %14.1f um2" $group $count($group) $area($group)]
}
puts $report [format "%-28s %8d %14.1f um2" "cells without buffers, ties" $cells $cell_area]
close $report
puts [exec cat [report_file synth.txt]]
