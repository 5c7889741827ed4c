# ---------------------------------------------------------------------------
# pins.tcl  Ports by edge, following the data flow
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Ports by name
# ---------------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set west_ports  [ports_matching {smp_*}]
set east_ports  [ports_matching {beam_*}]
set south_ports [concat \
    [ports_matching {clk rst_n scan_en scan_mode}] \
    [ports_matching {scan_in* scan_out*}] \
    [ports_matching {ring_clk ring_rst_n}] \
    [ports_matching {ring_in_*}] \
    [ports_matching {ring_out_*}]]

set placed [concat $west_ports $east_ports $south_ports]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no edge"
    }
}

# ---------------------------------------------------------------------------
# South strip
# ---------------------------------------------------------------------------

# The clock, reset, test and ring ports stand east of the south SRAM row
# and its keep-out, with clk at the west end and the ring ports towards
# the south-east corner.
set south_row_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
        set south_row_east [expr {max($south_row_east, [[$inst getBBox] xMax])}]
    }
}
set strip_start [expr {$south_row_east / double($dbu) + 20.0}]
set strip_end   [expr {[$die xMax] / double($dbu) - 20.0}]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each edge keeps its ports in the order listed, buses bit by bit. Ports
# are spaced four tracks apart to leave the routes into the core room.
set_io_pin_constraint -region left:*   -pin_names $west_ports  -group -order
set_io_pin_constraint -region right:*  -pin_names $east_ports  -group -order
set_io_pin_constraint -region bottom:$strip_start-$strip_end -pin_names $south_ports -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks \
    -corner_avoidance 20

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open [report_file pins.txt] w]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $report [format "%-22s %-9s %10.2f %10.2f" [$bterm getName] \
            [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
close $report

write_stage 2_3_pins.odb
