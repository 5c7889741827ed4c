# ---------------------------------------------------------------------------
# time_views.tcl  Hand-off views timed in a bare timer
# ---------------------------------------------------------------------------

# Runs in OpenSTA alone (sta -no_init -exit), without the database and the
# sign-off command's helper, as a chip team's timer reads the views. Any
# warning it prints counts as a failure in check_views.py.

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

if {[catch {

    foreach library $::env(VIEWS_LIBERTY) {
        read_liberty $library
    }
    read_verilog [file join $views $design.v]
    link_design $design
    read_spef [file join $views ${design}_$corner.spef]
    report_parasitic_annotation

    puts "Constraints begin"
    read_sdc [file join $views ${design}_$mode.sdc]
    puts "Constraints end"

    # Checks that sign-off times beside setup and hold
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

    puts [format "Slack %s %s setup %.6f hold %.6f" $mode $corner [worst_slack -max] [worst_slack -min]]

    # Reference pins, at the midpoint of their early and late clock arrival
    foreach {clock name} $::env(VIEWS_REFERENCES) {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts [format "Reference %s %s %s arrival %.6f" $mode $corner $clock [expr {($early + $late) / 2.0}]]
    }

} message]} {
    puts "Error: [regsub {^Error:\s*} $message {}]"
    exit 1
}
