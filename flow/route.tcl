# ---------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
# ROUTE_RESUME=1 starts from the saved global route and antenna repair.
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
load_stage [expr {$resume ? "5_1_grt.odb" : "4_cts.odb"}]

set block [ord::get_db_block]

# The lockup latches' paths into the other clock are timed in the shift
# mode, where the tester runs both clocks in phase. The flow constraints
# time clk against ring_clk at unrelated periods, which would make them
# fail by a fraction of a period, so the flow leaves them out.
proc read_flow_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_false_path -from [get_cells scan_lockup*]
    set_false_path -through [get_pins scan_lockup*/Q]
}
read_flow_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TopMetal2 carries only the supply grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Global routing and antennas
# ---------------------------------------------------------------------------

if {!$resume} {
    # Metal2 holds the cell pins' access, so it is derated most, and the upper
    # layers nearly free. This halves detailed routing against a flat 0.2.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

    pin_access
    if {[catch {global_route -congestion_iterations 50 -verbose \
            -congestion_report_file [report_file route_congestion.rpt]} message]} {
        write_db [file join $::env(BUILD_DIR) 5_1_grt_failed.odb]
        error "global route overflows: $message"
    }

    # No parasitics are estimated from the global route, because the timing
    # repair after detailed routing reads the extracted SPEF in this session,
    # and the resizer refuses the mix (EST-0104).

    # Antennas
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement -verbose
    write_db [file join $::env(BUILD_DIR) 5_1_grt.odb]
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

set drc_file [report_file route_drc.rpt]
# DETAILED_ROUTE_END_ITERATION caps the router's iterations (64 by default).
set end_iteration 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1 -droute_end_iter $end_iteration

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
set router_violations [router_markers $drc_file]

# Antennas on the routed wires
# The detailed router's wires differ from the global guides that the first
# repair saw, so the check is repeated on the routed nets, and each repair
# is followed by another detailed route of the nets it touched.
set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas] > 0} {
    incr antenna_rounds
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $end_iteration
    set router_violations [router_markers $drc_file]
}

# The routed database ahead of the timing repair
write_db [file join $::env(BUILD_DIR) 5_route.odb]

# ---------------------------------------------------------------------------
# Timing repair on the extracted routes
# ---------------------------------------------------------------------------

# The repair runs in this session, whose router still holds its own state.
# A new session that reads the routed database back rerouted every net over
# its own wires (about 490,000 markers in its first pass). ROUTE_ECO=0 skips
# the repair.
set eco [expr {![info exists ::env(ROUTE_ECO)] || $::env(ROUTE_ECO)}]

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

# Extraction in this session would drop the router's patches ahead of the
# repair's reroute, so the routed database is extracted by a session of its
# own, and only the SPEF is read here.
proc extract_elsewhere {database spef} {
    set script [file join $::env(BUILD_DIR) logs route_extract.tcl]
    set file [open $script w]
    puts $file "read_db $database"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::rules"
    puts $file "write_spef $spef"
    close $file
    file delete $spef
    exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) $script \
        > [file join $::env(BUILD_DIR) logs route_extract.log] 2>@1
    if {![file exists $spef]} {
        error "no SPEF from the extraction of $database"
    }
    read_corner_spef $spef
    read_flow_constraints
}

# Signal nets whose total capacitance in the SPEF exceeds the given multiple
# of a half-perimeter estimate
proc detoured_nets {spef ratio} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $spef]
    set names [dict create]
    set found {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET (\*[0-9]+) ([0-9.eE+-]+)} $line -> index capacitance]} {
            if {![dict exists $names $index]} {
                continue
            }
            set net [$block findNet [dict get $names $index]]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} [dict get $names $index]]]
            }
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
            if {[llength $xs] < 2} {
                continue
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            if {$capacitance > $ratio * 0.0002 * ($span + 10.0)} {
                lappend found $net
            }
        }
    }
    close $file
    return $found
}

extract_elsewhere [file join $::env(BUILD_DIR) 5_route.odb] [file join $::env(BUILD_DIR) 5_route.spef]
set before [figures]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file route_setup_before_eco.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file route_hold_before_eco.txt]
report_check_types -max_slew -max_capacitance -violators > [report_file route_electrical_before_eco.txt]

set changed_cells 0
set rerouted 0
if {$eco} {
    # Every net's connections and every cell's master and place, so that
    # the nets whose pins change can be found after the repair
    foreach net [signal_nets] {
        set connections([$net getName]) [net_pins $net]
    }
    foreach inst [$block getInsts] {
        set cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental

    # Slew and load first, with a tenth in hand for the reroute, then setup,
    # then hold at both corners. Nets that the repair creates have no wire
    # estimate (EST-0027), so the extraction at the end is the judge.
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
    # Detours
    # The first detailed route left a few nets far longer than their pins'
    # span: one two-pin net of 89 um carried 187 fF, and its nand2_1 took
    # 1.6 ns. Signal nets whose extracted capacitance is more than three
    # times what their half perimeter needs (0.2 fF/um, 10 um added) are
    # routed again with the repaired nets, on a routing that is no longer
    # congested.
    set detoured [detoured_nets [file join $::env(BUILD_DIR) 5_route.spef] 3.0]
    foreach net $detoured {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "Timing repair: $changed_cells cells new or changed, [llength $detoured] detoured nets, $rerouted nets rerouted"

    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $end_iteration

    # Rerouted long nets can break the antenna rule again.
    set eco_antenna_rounds 0
    while {$eco_antenna_rounds < 3 && [check_antennas] > 0} {
        incr eco_antenna_rounds
        incr antenna_rounds
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $end_iteration
    }
    set router_violations [router_markers $drc_file]
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b. The widest cells
# go first: with one- and two-site cells alone, run F1 held 409,978 fill
# instances, and the kit's decks' run time follows the instance count.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set antenna_violations [check_antennas -report_file [report_file route_antennas.txt]]

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# The views are written ahead of extraction, which drops the router's
# patches.
write_db  [file join $::env(BUILD_DIR) 6_final.odb]
write_def [file join $::env(BUILD_DIR) 6_final.def]
write_verilog -remove_cells $fill_cells [file join $::env(BUILD_DIR) 6_final.v]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_and_time [file join $::env(BUILD_DIR) 6_final.spef]
set after [figures]

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file route_setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file route_hold.txt]
report_check_types -max_slew -max_capacitance -violators > [report_file route_electrical.txt]
report_clock_skew -setup -digits 3 > [report_file route_skew.txt]
report_clock_skew -hold -digits 3 >> [report_file route_skew.txt]

set rows {}
set labels {
    "Setup WNS, slow" "Setup TNS, slow" "Hold WNS, fast" "Hold WNS, slow"
    "Slew violations" "Capacitance violations"
}
foreach label $labels value_before $before value_after $after {
    lappend rows [list "$label, before repair" $value_before ""]
    lappend rows [list "$label, final" $value_after ""]
}
lappend rows [list "Global route overflow" 0 ""]
lappend rows [list "Cells new or changed by repair" $changed_cells ""]
lappend rows [list "Nets rerouted by repair" $rerouted ""]
lappend rows [list "Antenna repair rounds" $antenna_rounds ""]
lappend rows [list "Router DRC markers" $router_violations ""]
lappend rows [list "Antenna violations" $antenna_violations ""]
stage_report route.txt $rows

# The database is kept for inspection whatever the router left.
if {$router_violations > 0} {
    puts "Warning: detailed routing left $router_violations DRC markers"
}
