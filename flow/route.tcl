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

set setup_global_route n/a
set hold_global_route  n/a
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

    estimate_parasitics -global_routing
    set setup_global_route [format "%.3f" [worst_slack -max -corner slow]]
    set hold_global_route  [format "%.3f" [worst_slack -min -corner fast]]
    report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > [report_file route_grt_setup.txt]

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

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set antenna_violations [check_antennas -report_file [report_file route_antennas.txt]]

# The database is written ahead of extraction, which drops the router's
# patches.
write_db [file join $::env(BUILD_DIR) 5_route.odb]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
set spef [file join $::env(BUILD_DIR) 5_route.spef]
write_spef $spef
read_corner_spef $spef

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the extracted parasitics are in.
read_flow_constraints

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file route_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [report_file route_hold.txt]
report_clock_skew -setup -digits 3 > [report_file route_skew.txt]
report_clock_skew -hold -digits 3 >> [report_file route_skew.txt]

stage_report route.txt [list \
    [list "Setup WNS at global route, slow" $setup_global_route ns] \
    [list "Hold WNS at global route, fast" $hold_global_route ns] \
    [list "Global route overflow" 0 ""] \
    [list "Router DRC markers" $router_violations ""] \
    [list "Antenna repair rounds after detailed route" $antenna_rounds ""] \
    [list "Antenna violations" $antenna_violations ""]]

# The database is kept for inspection whatever the router left.
if {$router_violations > 0} {
    puts "Warning: detailed routing left $router_violations DRC markers"
}
