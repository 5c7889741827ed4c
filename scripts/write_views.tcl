# ---------------------------------------------------------------------------
# write_views.tcl  Hand-off views of the final database
# ---------------------------------------------------------------------------

# VIEWS_SESSION names the session: layout writes the abstract, the
# netlists and the parasitics, func and shift write that mode's hand-off
# constraints, and slow and fast write that corner's timing model. A model
# session loads only its own corner's Liberty, because a second corner in
# the same session leaks its clock-to-output delays into the model.

set_thread_count $::env(NUM_CORES)

set design  $::env(DESIGN_NAME)
set views   $::env(VIEWS_DIR)
set session $::env(VIEWS_SESSION)
set spef    [file join $views $design.spef]

# Slow is timed at maximum RC and fast at minimum RC, with the wire
# capacitance scaled by 1.12 and 0.88 as in sign-off.
set rc_scales {slow 1.12 fast 0.88}

if {$session eq "layout"} {

    # -----------------------------------------------------------------------
    # Abstract and netlists
    # -----------------------------------------------------------------------

    read_db $::env(VIEWS_DATABASE)

    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]

    # Fill and decap cells
    set spacers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend spacers [$master getName]
            }
        }
    }
    write_verilog -remove_cells $spacers [file join $views $design.v]
    write_verilog -include_pwr_gnd -remove_cells $spacers [file join $views $design.pg.v]

    # -----------------------------------------------------------------------
    # Parasitics
    # -----------------------------------------------------------------------

    # Every stage sources the platform's setRC.tcl, which stores cut
    # resistances of 2 ohm and less in the database. The kit's values are
    # read back from the technology LEF before extraction. The router's
    # vias carry their own resistance from the LEF, which the extractor
    # takes first, so the cut layers' values count for generated vias.
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set restored 0
    set lef [open $::env(VIEWS_TECH_LEF)]
    while {[gets $lef line] >= 0} {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([-+0-9.eE]+)\s*;} $line -> ohms]} {
            set tech_layer [$tech findLayer $layer]
            puts [format "Cut layer %-8s %7.3f ohm in the database, %7.3f ohm in the LEF" \
                $layer [$tech_layer getResistance] $ohms]
            $tech_layer setResistance $ohms
            incr restored
        }
    }
    close $lef
    if {$restored == 0} {
        error "no cut layer resistance found in $::env(VIEWS_TECH_LEF)"
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $spef

    # Corner copies
    dict for {corner scale} $rc_scales {
        set input  [open $spef]
        set output [open [file join $views ${design}_$corner.spef] w]
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
            }
            puts $output $line
        }
        close $input
        close $output
    }

} elseif {$session in {func shift}} {

    # -----------------------------------------------------------------------
    # Hand-off constraints of one mode
    # -----------------------------------------------------------------------

    # The project's constraints place the port budgets with at_mean_arrival
    # of the sign-off command's helper, which only the sign-off tools have.
    # They are read here at the three sign-off corners together, so that the
    # helper picks one register a clock, the one nearest the mean clock
    # arrival at every corner, and written back by the timer as plain SDC
    # with that register's clock pin as the reference.
    set corner_spefs [dict create slow ${design}_slow.spef typ $design.spef fast ${design}_fast.spef]
    define_corners {*}[dict keys $corner_spefs]
    dict for {corner file} $corner_spefs {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $::env(VIEWS_DATABASE)
    dict for {corner file} $corner_spefs {
        read_spef -corner $corner [file join $views $file]
    }

    set ::clock_tree_built 1
    set source [file join constraints ${design}_$session.sdc]
    read_sdc $source

    set written [file join $::env(VIEWS_WORK_DIR) ${design}_${session}_written.sdc]
    write_sdc -no_timestamp -digits 6 $written
    set input [open $written]
    set text [read $input]
    close $input

    set references {}
    foreach {-> clock pin} [regexp -all -inline -- \
            {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    if {[dict size $references] == 0} {
        error "no port budget of $source has a reference pin"
    }

    # Header in place of the writer's own
    set output [open [file join $views ${design}_$session.sdc] w]
    set rule "# [string repeat - 75]"
    puts $output $rule
    puts $output "# ${design}_$session.sdc  [dict get {func Functional shift {Scan shift}} $session] mode constraints for hand-off"
    puts $output $rule
    puts $output ""
    puts $output "# Written by make views from $source on the final"
    puts $output "# layout of commit $::env(VIEWS_COMMIT), for the netlist"
    puts $output "# $design.v with the parasitics ${design}_slow.spef and ${design}_fast.spef"
    puts $output "# and propagated clocks. Port budgets count from the clock pin of one"
    puts $output "# register a clock, the register nearest the mean clock arrival at the"
    puts $output "# slow, typical and fast corners:"
    foreach clock [lsort [dict keys $references]] {
        foreach pin [dict keys [dict get $references $clock]] {
            puts $output [format "#   %-10s %s" $clock $pin]
            puts "Reference $session $clock $pin"
        }
    }
    puts $output ""
    regsub {^#+\n# Created by write_sdc\n#+\n} $text "" text
    puts -nonewline $output $text
    puts $output ""
    puts $output "# The derates are early and late ones, for on-chip variation."
    puts $output "set_operating_conditions -analysis_type on_chip_variation"
    close $output

} else {

    # -----------------------------------------------------------------------
    # Timing model of one corner
    # -----------------------------------------------------------------------

    set corner $session
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(VIEWS_DATABASE)
    read_spef [file join $views ${design}_$corner.spef]
    report_parasitic_annotation

    # The port budgets count from the extracted clock arrival, so the
    # constraints are read after the parasitics.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    puts [format "Corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns" \
        $corner [worst_slack -max] [worst_slack -min]]

    write_timing_model -library_name ${design}_$corner -cell_name $design \
        [file join $views ${design}_$corner.lib]
}

puts "Wrote the $design views [dict get {layout {of the layout} func {of the func mode} shift {of the shift mode} slow {of the slow corner} fast {of the fast corner}} $session] into $views"
