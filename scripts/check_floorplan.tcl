# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

# The specification's targets
set target_utilization 53.0
set target_aspect      1.5
set target_die         {0 0 2313.12 1542.24}
set target_core        {10.08 11.34 2303.04 1530.90}
set top_layer          TopMetal1

set failures 0
proc result {passed name measured} {
    global failures
    if {$passed} {
        puts [format "PASS  %-34s %s" $name $measured]
    } else {
        puts [format "FAIL  %-34s %s" $name $measured]
        incr failures
    }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

# Only plain "export NAME = value" lines of the settings are read.
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_MACRO} {
    if {![dict exists $settings $name]} {
        error "$::env(CHECK_SETTINGS) sets no $name"
    }
}

result [expr {[dict get $settings FLOORPLAN_UTILIZATION] == $target_utilization}] \
    "utilization setting" "[dict get $settings FLOORPLAN_UTILIZATION] %"
result [expr {[dict get $settings FLOORPLAN_ASPECT] == $target_aspect}] \
    "aspect setting" [dict get $settings FLOORPLAN_ASPECT]

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set lowest  [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer [dict get $settings $name]]
    set level [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
    result [expr {$level >= $lowest && $level <= $highest}] [string tolower $name] [dict get $settings $name]
}

# ---------------------------------------------------------------------------
# Outline and starting utilization
# ---------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect / $target_aspect - 1.0) <= 0.01}] "die aspect" \
    [format "%.4f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]]

# Outline fixed at RTL freeze, to the database unit
proc box_um {box} {
    return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {box target} {
    foreach edge {xMin yMin xMax yMax} value $target {
        if {[$box $edge] != round($value * $::dbu)} {
            return 0
        }
    }
    return 1
}
result [same_box $die $target_die] "die outline" "[box_um $die] um"
result [same_box $core $target_core] "core outline" "[box_um $core] um"

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}

# Starting utilization is the standard-cell area measured right after scan
# replacement (kept in the database by the scan stage), plus the macros,
# over the core. Repair buffers and resizing after that do not count.
set measured [odb::dbDoubleProperty_find $block scan_cell_area]
set estimate [odb::dbDoubleProperty_find $block floorplan_scan_cell_area]
if {$measured eq "NULL" || $estimate eq "NULL"} {
    error "the database holds no scan-replaced cell area"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ([$measured getValue] + $macro_area) / $core_area}]
result [expr {abs($utilization - $target_utilization) <= 1.0}] "starting utilization" \
    [format "%.2f %% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)" \
        $utilization [$measured getValue] $macro_area $core_area]
set deviation [expr {100.0 * abs([$measured getValue] / [$estimate getValue] - 1.0)}]
result [expr {$deviation <= 0.5}] "scan area against its estimate" [format "%.3f %% apart" $deviation]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq [dict get $settings SRAM_MACRO]} {
        lappend banks $inst
    }
}
result [expr {[llength $banks] == 8 && [llength $macros] == 8}] "SRAM count" "[llength $banks] of [llength $macros] macros"

# North row R0 with its top on the core edge, south row MX with its bottom
# on the core edge, each row starting at the west core edge.
set north {}
set south {}
foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]} {
        lappend north $inst
    } elseif {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]} {
        lappend south $inst
    }
}
result [expr {[llength $north] == 4 && [llength $south] == 4}] "macro rows" \
    "[llength $north] north R0, [llength $south] south MX"

foreach row [list $north $south] side {north south} {
    set west [$core xMax]
    foreach inst $row {
        set west [expr {min($west, [[$inst getBBox] xMin])}]
    }
    result [expr {[llength $row] > 0 && $west == [$core xMin]}] "$side row at west core edge" \
        [format "%.2f um" [um $west]]
}

# Every signal pin must lie on the macro edge that faces the channel.
set checked 0
set misplaced 0
foreach inst $banks {
    set box [$inst getBBox]
    set facing [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        incr checked
        if {abs(([$pin yMin] + [$pin yMax]) / 2 - $facing) > $dbu} {
            incr misplaced
        }
    }
}
result [expr {$checked > 0 && $misplaced == 0}] "SRAM pins facing the channel" \
    "$checked signal pins, $misplaced elsewhere"

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

set without_halo 0
set intruders 0
foreach inst $banks {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        incr without_halo
        continue
    }
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right  [expr {[$box xMax] + [$halo xMax]}]
    set top    [expr {[$box yMax] + [$halo yMax]}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set other [$cell getBBox]
        if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
            incr intruders
        }
    }
}
set halo [[lindex $banks 0] getHalo]
result [expr {$without_halo == 0}] "macro halos" \
    [expr {$halo eq "NULL" ? "none" : [format "%.2f um" [um [$halo xMin]]]}]
result [expr {$intruders == 0}] "cells inside keep-outs" $intruders

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# smp_* west, beam_* (metadata too) east, all others south, east of the
# south SRAM row.
set south_row_east 0
foreach inst $south {
    set south_row_east [expr {max($south_row_east, [[$inst getBBox] xMax])}]
}
set wrong {}
set signal_ports 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr supply_pins [[$box getTechLayer] getName]
            }
        }
        continue
    }
    incr signal_ports
    switch -glob $name {
        smp_*   { set expected west }
        beam_*  { set expected east }
        default { set expected south }
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } else {
            set edge inside
        }
        if {$edge ne $expected || ($edge eq "south" && [$box xMin] <= $south_row_east)} {
            lappend wrong $name
        }
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > $highest} {
            lappend wrong $name
        }
    }
}
result [expr {[llength $wrong] == 0}] "ports on their edges" \
    "[expr {$signal_ports - [llength $wrong]}] of $signal_ports [lrange $wrong 0 4]"
result [expr {[dict keys $supply_pins] eq $top_layer}] "supply pins" $supply_pins

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# A chain runs from scan_in[k] through scan inputs (SCD) and any buffers or
# lockup latches to scan_out[k]. A flop's output also feeds its functional
# loads, some through buffers, so the chain's own step is found first and
# buffers are searched only when the net has none. Unread scan inputs mean
# the chains are not stitched yet.
proc next_stage {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [[[$iterm getInst] findITerm Q] getNet]]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match sg13g2_dll* $master] && [[$iterm getMTerm] getName] eq "D"} {
            return [list latch [[[$iterm getInst] findITerm Q] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $net]
        }
    }
    if {$depth >= 16} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            continue
        }
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set step [next_stage $output [expr {$depth + 1}]]
        if {$step ne {}} {
            return $step
        }
    }
    return {}
}

set stitched 0
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    incr stitched
    set length 0
    set latches 0
    set ended 0
    while {$length <= 100000} {
        set step [next_stage $net 0]
        if {$step eq {}} {
            break
        }
        lassign $step kind net
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind eq "flop"} {
            incr length
        } else {
            incr latches
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$ended && [string map {in out} [$bterm getName]] in [lmap end [$net getBTerms] {$end getName}]} {
        incr chains
        lappend lengths $length
    }
}
if {$stitched == 0} {
    puts [format "NOTE  %-34s %s" "scan chains" "not yet stitched"]
} else {
    result [expr {$chains == 4}] "scan chains" "$chains complete, lengths $lengths"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures item(s)"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
