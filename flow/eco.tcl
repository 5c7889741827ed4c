# ---------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
load_stage 5_route.odb

set block [ord::get_db_block]

# The lockup latches' paths into the other clock are timed in the shift
# mode only, as in the routing stage.
proc read_flow_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_false_path -from [get_cells scan_lockup*]
    set_false_path -through [get_pins scan_lockup*/Q]
}
read_flow_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

define_process_corner -ext_model_index 0 X
set rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the extracted parasitics are in.
proc extract_and_time {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_corner_spef $spef
    read_flow_constraints
}

proc violation_count {kind} {
    sta::with_output_to_variable report {
        report_check_types -$kind -violators
    }
    set count 0
    foreach line [split $report \n] {
        if {[regexp {\(VIOLATED\)\s*$} $line]} {
            incr count
        }
    }
    return $count
}

proc figures {} {
    return [list \
        [format "%.3f" [worst_slack -max -corner slow]] \
        [format "%.3f" [total_negative_slack -max -corner slow]] \
        [format "%.3f" [worst_slack -min -corner fast]] \
        [format "%.3f" [worst_slack -min -corner slow]] \
        [violation_count max_slew] \
        [violation_count max_capacitance]]
}

# ---------------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------------

extract_and_time [file join $::env(BUILD_DIR) 5_route.spef]
set before [figures]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file eco_setup_before.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file eco_hold_before.txt]
report_check_types -max_slew -max_capacitance -violators > [report_file eco_electrical_before.txt]

# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------

# Every net's connections and every cell's master and place, so that the
# nets whose pins change can be found after the repair.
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

remove_fillers

foreach net [signal_nets] {
    set connections([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental

# Slew and load first, with a tenth in hand for the reroute, then setup,
# then hold at both corners. Nets that the repair creates have no wire
# estimate (EST-0027), so the final extraction below is the judge.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# Only new and changed cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell($name)] && [lindex $cell($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------

set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell($name)] && $cell($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists connections($name)] || $connections($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# The router cannot read back its own wires at the off-grid SRAM and port
# pins (DRT-1010, non-orthogonal wire), so the nets at those pins are
# routed again too.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $changed_cells cells new or changed, $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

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

# Rerouted long nets can break the antenna rule again.
set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas] > 0} {
    incr antenna_rounds
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -output_drc $drc_file -verbose 1
}
set router_violations [router_markers $drc_file]

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set antenna_violations [check_antennas -report_file [report_file eco_antennas.txt]]

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# The views are written ahead of extraction, which drops the router's
# patches.
write_db  [file join $::env(BUILD_DIR) 6_final.odb]
write_def [file join $::env(BUILD_DIR) 6_final.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file join $::env(BUILD_DIR) 6_final.v]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_and_time [file join $::env(BUILD_DIR) 6_final.spef]
set after [figures]

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file eco_setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file eco_hold.txt]
report_check_types -max_slew -max_capacitance -violators > [report_file eco_electrical.txt]

set rows {}
set labels {
    "Setup WNS, slow" "Setup TNS, slow" "Hold WNS, fast" "Hold WNS, slow"
    "Slew violations" "Capacitance violations"
}
foreach label $labels value_before $before value_after $after {
    lappend rows [list "$label, before" $value_before ""]
    lappend rows [list "$label, after" $value_after ""]
}
lappend rows [list "Cells new or changed" $changed_cells ""]
lappend rows [list "Nets rerouted" $rerouted ""]
lappend rows [list "Router DRC markers" $router_violations ""]
lappend rows [list "Antenna repair rounds" $antenna_rounds ""]
lappend rows [list "Antenna violations" $antenna_violations ""]
stage_report eco.txt $rows

if {$router_violations > 0} {
    puts "Warning: the ECO route left $router_violations DRC markers"
}
