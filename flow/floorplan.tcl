# ---------------------------------------------------------------------------
# floorplan.tcl  Frozen outline, rows and tracks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlist clean-up
# ---------------------------------------------------------------------------

# ABC buffers
remove_buffers

# One tie cell per load
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# ---------------------------------------------------------------------------
# Scan-replaced area
# ---------------------------------------------------------------------------

# Flops are replaced after the floorplan, so each flop is counted at the
# Liberty area of its scan twin (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1).
proc liberty_area {cell_name} {
    set cells [get_lib_cells -quiet */$cell_name]
    if {[llength $cells] == 0} {
        error "no Liberty cell $cell_name"
    }
    return [get_property [lindex $cells 0] area]
}

set cell_count 0
set flop_count 0
set netlist_area 0.0
set scan_area    0.0
set macro_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [liberty_area $name]}]
        continue
    }
    set area [liberty_area $name]
    set netlist_area [expr {$netlist_area + $area}]
    if {[string match sg13g2_df* $name]} {
        set area [liberty_area [string map {sg13g2_ sg13g2_s} $name]]
        incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
    incr cell_count
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline was fixed at RTL freeze, so a later netlist change moves the
# starting utilization and never the die. The core sits 10.08 um inside the
# die across (21 sites) and 11.34 um upright (3 rows), both whole numbers of
# track pitches, so rows and cell pins stay on the track grid.
lassign $::env(FLOORPLAN_DIE_SIZE)    die_width  die_height
lassign $::env(FLOORPLAN_CORE_OFFSET) margin_x   margin_y
set core_width  [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Record the estimate for the floorplan check, and the clock gates that
# placement must keep.
odb::dbDoubleProperty_create $block floorplan_scan_cell_area $scan_area
set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
}
odb::dbIntProperty_create $block synthesized_clock_gates $clock_gates

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# The platform's tracks miss the cell pin grid. Metal1 to Metal5 use the
# site width across and a ninth of the row height upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {abs($core_area - $core_width * $core_height) > 1.0} {
    error "core area [format %.1f $core_area] um2 differs from the planned outline"
}
set report [open [report_file floorplan.txt] w]
puts $report [format "%-32s %12d" "Standard cells" $cell_count]
puts $report [format "%-32s %12d" "Flops" $flop_count]
puts $report [format "%-32s %12.1f um2" "Cell area, netlist" $netlist_area]
puts $report [format "%-32s %12.1f um2" "Cell area, scan-replaced" $scan_area]
puts $report [format "%-32s %12.1f um2" "Macro area" $macro_area]
puts $report [format "%-32s %12.2f x %.2f um" "Die" $die_width $die_height]
puts $report [format "%-32s %12.2f x %.2f um" "Core" $core_width $core_height]
puts $report [format "%-32s %12.4f" "Die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-32s %12.2f %%" "Starting utilization" [expr {100.0 * ($scan_area + $macro_area) / $core_area}]]
close $report
puts [exec cat [report_file floorplan.txt]]

write_stage 2_1_floorplan.odb
