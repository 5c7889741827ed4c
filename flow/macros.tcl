# ---------------------------------------------------------------------------
# macros.tcl  Corner-turn SRAMs in two rows along the channel
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Banks by master
# ---------------------------------------------------------------------------

set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MACRO)} {
        lappend named [list [$inst getName] $inst]
    }
}
if {[llength $named] != 8} {
    error "expected 8 instances of $::env(SRAM_MACRO), found [llength $named]"
}
set banks {}
foreach entry [lsort -dictionary -index 0 $named] {
    lappend banks [lindex $entry 1]
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Every signal pin is on the macro's bottom edge. The north row stands R0
# and the south row MX, so both pin edges face the central channel. No
# signal passes between two banks, so the gap between them is just the two
# keep-outs.
set halo  10.08
set gap   [expr {2.0 * $halo}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set master [[lindex $banks 0] getMaster]
set width  [expr {[$master getWidth]  / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Banks 0 to 3 stand in the north row and 4 to 7 in the south row, each
# from the west end.
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set x [expr {$core_left + ($index % 4) * ($width + $gap)}]
    if {$index < 4} {
        set y [expr {$core_top - $height}]
        set orientation R0
    } else {
        set y $core_bottom
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# A halo on every side of each bank, and no rows under a bank or its halo.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $banks {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The kit has no well-tap or end-cap cells, so the tap step only cuts the
# rows.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open [report_file macros.txt] w]
foreach inst $banks {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
puts [exec cat [report_file macros.txt]]

# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------

# Every bank lies in the core, on the manufacturing grid, and clear of the
# others with their halos.
set core  [[ord::get_db_block] getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set faults {}
foreach inst $banks {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $banks {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + 2 * $halo_dbu && [$near xMin] < [$box xMax] + 2 * $halo_dbu &&
            [$box yMin] < [$near yMax] + 2 * $halo_dbu && [$near yMin] < [$box yMax] + 2 * $halo_dbu} {
            lappend faults "[$inst getName] overlaps the halo of [$other getName]"
        }
    }
}
if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
}

write_stage 2_2_macros.odb
