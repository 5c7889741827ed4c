# ---------------------------------------------------------------------------
# port_buffers.tcl  Release 1.1 ECO: a buffer at every far input pin
# ---------------------------------------------------------------------------
#
# Reads release 1.0's routed database ($BUILD_DIR/6_final.odb, as the frozen
# flow builds it) and writes the ECO's database, DEF, netlist and SPEF into
# $ECO_DIR. The release 1.0 flow and its database are only read.
#
# Each input port other than clk and ring_clk whose nearest cell input lies
# more than ECO_PIN_DISTANCE um from the port's pin gets a new buffer in the
# free sites nearest the pin, found from the pin's shape and the rows around
# it. The buffer takes over every load of the port's net, so
# the chip sees one cell input at the pin and the block's own wire moves
# behind the buffer. Every start cell stays where it is: they are LOCKED
# around legalization, and only the fill cells in the place that each new
# buffer takes are removed; the gaps left are filled again at the end.
#
# Stages, each saved in $ECO_DIR:
#   eco_1_place.odb  buffers inserted in the fill nearest their pins
#   eco_2_grt.odb    incremental global route
#   6_final.odb      detailed route, antennas, fill, supplies

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow stage_report.tcl]

set eco_dir $::env(ECO_DIR)
file mkdir [file join $eco_dir reports] [file join $eco_dir logs]

# Reports go to the ECO's folder, not to release 1.0's.
proc report_file {name} {
    return [file join $::env(ECO_DIR) reports $name]
}

# A first cell farther than this from its pin is the defect the ECO removes.
set pin_distance_um 50.0
if {[info exists ::env(ECO_PIN_DISTANCE)]} {
    set pin_distance_um $::env(ECO_PIN_DISTANCE)
}
# Clock ports keep their tree's root buffers.
set skipped_ports {clk ring_clk}

# The new buffer drives what the port drove in release 1.0. Above this
# capacitance (the port net's at slow, which release 1.0's model gave as the
# pin capacitance) the larger buffer drives the long wire, as strong as the
# sign-off driver (an sg13g2_buf_4) or stronger; its 8.0 fF input leaves
# room below the 20 fF pin target. No delay cell is planned: the buffer
# only adds delay to each port's hold path, and the stage reports the port
# slacks before and after.
set large_load_ff 80.0
set large_buffer  sg13g2_buf_8
set small_buffer  sg13g2_buf_4

# The new buffer goes to the free place nearest its pin, looked for within
# this many um of it; only the fill cells in that place are removed.
set search_um 40.0

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Release 1.0's database and timing
# ---------------------------------------------------------------------------

read_db [file join $::env(BUILD_DIR) 6_final.odb]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_kit_via_resistance
set_corner_wire_rc

# As in the routing stage: the lockup latches' paths into the other clock
# are timed in the shift mode only.
proc read_flow_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_false_path -from [get_cells scan_lockup*]
    set_false_path -through [get_pins scan_lockup*/Q]
}
read_corner_spef [file join $::env(BUILD_DIR) 6_final.spef]
read_flow_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan_um {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc net_capacitance_ff {name corner} {
    set file [report_file net_capacitance.txt]
    report_net -corner $corner -digits 4 $name > $file
    set input [open $file]
    set report [read $input]
    close $input
    # The report gives the minimum and maximum, as 0.1824-0.1826 (pF).
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        error "no total capacitance in the net report of $name:\n$report"
    }
    set value [expr {$high eq "" ? $low : $high}]
    return [expr {$value * 1000.0}]
}

proc port_slack {port kind corner} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# Every cell's master, place and status, and every net's connections
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [signal_nets] {
    set start_net([$net getName]) [net_pins $net]
}

# ---------------------------------------------------------------------------
# Ports whose first cell is far from the pin
# ---------------------------------------------------------------------------

set plan {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set port [$bterm getName]
    if {$port in $skipped_ports} {
        continue
    }
    set pin [centre [$bterm getBBox]]
    set nearest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set distance [manhattan_um $pin [centre [$iterm getBBox]]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        error "input port $port drives no cell"
    }
    if {$nearest <= $pin_distance_um} {
        continue
    }
    lappend plan [list $port $nearest]
}
if {[llength $plan] == 0} {
    error "no input port has its first cell farther than $pin_distance_um um from its pin"
}

# The free place for a cell of the given width nearest the pin: a run of
# sites in one row that holds no cell but fill, within search_um of the pin
# across the rows, as {x y row distance}. Distance is from the pin's centre
# to the place's centre.
proc free_place {pin width search_um fill_cells} {
    set block  [ord::get_db_block]
    set search [expr {round($search_um * $::dbu)}]
    lassign $pin px py
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < $py - $search || [$box yMin] > $py + $search
                || [$box xMax] < $px - $search || [$box xMin] > $px + $search} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set left  [expr {max([$box xMin], $px - $search)}]
        set left  [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
        set right [expr {min([$box xMax], $px + $search)}]
        # Cells other than fill that overlap this stretch of the row
        set taken {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $fill_cells} {
                continue
            }
            set ibox [$inst getBBox]
            if {[$ibox yMax] > [$box yMin] && [$ibox yMin] < [$box yMax]
                    && [$ibox xMax] > $left && [$ibox xMin] < $right} {
                lappend taken [list [$ibox xMin] [$ibox xMax]]
            }
        }
        for {set x $left} {$x + $width <= $right} {incr x $site} {
            set free 1
            foreach span $taken {
                if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set cx [expr {$x + $width / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $x [$box yMin] $row $distance]
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Figures before the ECO
# ---------------------------------------------------------------------------

set before [dict create]
foreach entry $plan {
    lassign $entry port distance
    dict set before $port [list \
        [format "%.1f" $distance] \
        [port_slack $port max slow] \
        [port_slack $port min fast]]
}
set setup_before [format "%.3f" [worst_slack -max -corner slow]]
set hold_before  [format "%.3f" [worst_slack -min -corner fast]]

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

# The global router routes again only the nets that change after this
# point, so every edit comes after it. A port net made before it was left
# without a route in a trial, and its buffer without a connection to the pin.
global_route -start_incremental

set new_cells {}
set touched [dict create]
set removed_fill 0
foreach entry $plan {
    lassign $entry port distance
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set pin   [centre [$bterm getBBox]]
    # The capacitance of the port's net at the slow corner in release 1.0,
    # wire and pins, which the model gave as the port's pin capacitance
    set load_ff [net_capacitance_ff [$net getName] slow]
    set cell [expr {$load_ff > $large_load_ff ? $large_buffer : $small_buffer}]

    set name  [string map {[ _ ] _} "eco_port_buf_$port"]
    set name  [string trimright $name _]
    set wire  "${name}_net"

    # The nearest free place, and the fill cells that stand in it
    set width [[[$block getDb] findMaster $cell] getWidth]
    set place [free_place $pin $width $search_um $fill_cells]
    if {$place eq ""} {
        error "no free place for $cell within $search_um um of $port"
    }
    lassign $place x y row
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width
                && [$box yMax] > $y && [$box yMin] < $y + [[$row getSite] getHeight]} {
            odb::dbInst_destroy $inst
            incr removed_fill
        }
    }

    # The buffer drives the port's old net with every old load, and the
    # port keeps a new net with the buffer alone. insert_buffer appends a
    # number to the names given.
    set created [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                     -location [list [um $x] [um $y]] -buffer_name $name -net_name $wire]
    set inst [$block findInst [get_full_name $created]]
    if {$inst eq "NULL"} {
        error "insert_buffer made no buffer on $port"
    }
    set port_loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend port_loads [[$iterm getInst] getName]
    }
    if {$port_loads ne [list [$inst getName]]} {
        error "after insert_buffer, $port drives $port_loads"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
        set inet [$iterm getNet]
        if {$inet ne "NULL" && [$inet getSigType] ni {POWER GROUND}} {
            dict set touched [$inet getName] $inet
        }
    }
    puts [format "ECO buffer %-18s %-16s %s load %.1f fF, first cell %.1f um from the pin" \
              $port $cell $name $load_ff $distance]
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# No start cell may have moved, changed or gone, but fill.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_cell($name)]
            && $start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "start cell $name changed in the ECO"
    }
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO placed %s at %.2f %.2f" [$inst getName] [um $x] [um $y]]
}
write_db [file join $eco_dir eco_1_place.odb]

# ---------------------------------------------------------------------------
# Incremental route
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists start_net($name)] || $start_net($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
# Antennas are repaired on the detailed routes only. Run here, on a block
# whose other nets are routed in detail, repair_antennas turns the new nets'
# global routes into wires, which short Metal5 to the supply stripes and
# which the detailed router then keeps.
write_db [file join $eco_dir eco_2_grt.odb]

set drc_file [report_file eco_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1

proc router_markers {drc_file} {
    set count 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $file
    }
    return $count
}

set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas] > 0} {
    incr antenna_rounds
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -output_drc $drc_file -verbose 1
}
set router_violations [router_markers $drc_file]

# Every net that the ECO changed must have its wires now.
set unrouted {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    write_db [file join $eco_dir eco_3_unrouted.odb]
    error "the detailed route left these ECO nets without wires: $unrouted"
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $fill_cells
check_placement -verbose
global_connect
set antenna_violations [check_antennas -report_file [report_file eco_antennas.txt]]

write_db  [file join $eco_dir 6_final.odb]
write_def [file join $eco_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $eco_dir 6_final.v]

# ---------------------------------------------------------------------------
# Figures after the ECO
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
write_spef [file join $eco_dir 6_final.spef]
read_corner_spef [file join $eco_dir 6_final.spef]
read_flow_constraints

set added 0
set added_fill 0
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
        if {[[$inst getMaster] getName] in $fill_cells} {
            incr added_fill
        } else {
            incr added
        }
    }
}

set report [open [report_file eco_ports.txt] w]
# Distance from the pin to its farthest cell input before and after, and
# the worst setup (slow) and hold (fast) slack from the port, with the flow
# constraints and release 1.0's and the ECO's own extracted parasitics
puts $report [format "%-18s %-14s %10s %10s %10s %10s %10s %10s" Port Buffer \
                  "Before, um" "After, um" "Setup bef" "Setup aft" "Hold bef" "Hold aft"]
foreach entry $plan {
    lassign $entry port distance
    set bterm [$block findBTerm $port]
    set pin   [centre [$bterm getBBox]]
    set near  ""
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        set d [manhattan_um $pin [centre [$iterm getBBox]]]
        if {$near eq "" || $d > $near} {
            set near $d
            set buffer "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        }
    }
    lassign [dict get $before $port] far setup hold
    puts $report [format "%-18s %-14s %10s %10.1f %10s %10s %10s %10s" $port [lindex $buffer 1] \
                      $far $near $setup [port_slack $port max slow] $hold [port_slack $port min fast]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file eco_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [report_file eco_hold.txt]
report_check_types -max_slew -max_capacitance -violators > [report_file eco_electrical.txt]

stage_report eco.txt [list \
    [list "Setup WNS, slow, release 1.0" $setup_before ns] \
    [list "Hold WNS, fast, release 1.0" $hold_before ns] \
    [list "Ports buffered" [llength $plan] ""] \
    [list "Cells added, without fill" $added ""] \
    [list "Fill cells removed" $removed_fill ""] \
    [list "Fill cells added" $added_fill ""] \
    [list "Nets routed again" [dict size $touched] ""] \
    [list "Antenna repair rounds" $antenna_rounds ""] \
    [list "Router DRC markers" $router_violations ""] \
    [list "Antenna violations" $antenna_violations ""]]
puts [exec cat [report_file eco_ports.txt]]
if {$router_violations > 0 || $antenna_violations > 0} {
    error "ECO routing left $router_violations DRC markers and $antenna_violations antenna violations"
}
