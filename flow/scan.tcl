# ---------------------------------------------------------------------------
# scan.tcl  Scan flop replacement ahead of the power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_pins.odb

set block [ord::get_db_block]

# Replacement must come before the power grid, because scan_replace fails
# on this kit once the grid exists. The four chains are stitched by
# location after global placement.
scan_replace

# ---------------------------------------------------------------------------
# Scan-replaced area
# ---------------------------------------------------------------------------

# This is the standard-cell area of the starting utilization. It is kept
# in the database for the floorplan check and compared with the estimate
# that sized the outline.
set cell_area  0.0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    switch -glob [$master getName] {
        sg13g2_sdf* { incr scan_flops }
        sg13g2_df*  { incr plain_flops }
    }
}
odb::dbDoubleProperty_create $block scan_cell_area $cell_area

set estimate [[odb::dbDoubleProperty_find $block floorplan_scan_cell_area] getValue]
set report [open [report_file scan.txt] w]
puts $report [format "%-32s %10d" "Scan flops" $scan_flops]
puts $report [format "%-32s %10d" "Flops left without scan" $plain_flops]
puts $report [format "%-32s %10d" "Planned chain length" [expr {($scan_flops + 3) / 4}]]
puts $report [format "%-32s %10.1f um2" "Cell area, measured" $cell_area]
puts $report [format "%-32s %10.1f um2" "Cell area, floorplan estimate" $estimate]
close $report
puts [exec cat [report_file scan.txt]]

if {$plain_flops > 0} {
    error "$plain_flops flops have no scan twin"
}

write_stage 2_4_scan.odb
