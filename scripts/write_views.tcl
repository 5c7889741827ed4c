# ---------------------------------------------------------------------------
# write_views.tcl  Hand-off views of the final database
# ---------------------------------------------------------------------------

# With VIEWS_CORNER set, the session writes that corner's timing model and
# loads only that corner's Liberty, because a second corner in the same
# session leaks its clock-to-output delays into the model. With it empty
# or unset, the session writes the abstract, the netlists and the
# parasitics.

set_thread_count $::env(NUM_CORES)

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set spef   [file join $views $design.spef]
set corner ""
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}

if {$corner eq ""} {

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

} else {

    # -----------------------------------------------------------------------
    # Timing model of one corner
    # -----------------------------------------------------------------------

    set libraries $::env([string toupper $corner]_LIB_FILES)
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(VIEWS_DATABASE)

    # Slow is timed at maximum RC and fast at minimum RC, with the wire
    # capacitance scaled by 1.12 and 0.88 as in sign-off.
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set input  [open $spef]
    set scaled_spef [file join $::env(VIEWS_WORK_DIR) ${design}_$corner.spef]
    set output [open $scaled_spef w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
        }
        puts $output $line
    }
    close $input
    close $output
    read_spef $scaled_spef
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

puts "Wrote the $design views [expr {$corner eq "" ? "of the layout" : "of the $corner corner"}] into $views"
