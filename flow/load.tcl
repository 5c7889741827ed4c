# ---------------------------------------------------------------------------
# load.tcl  Libraries, database and constraints for one stage
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}

# Read a stage database from the build folder with the flow constraints.
proc load_stage {database} {
    read_db [file join $::env(BUILD_DIR) $database]
    read_sdc $::env(FLOW_SDC)
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    set_kit_via_resistance
    set_corner_wire_rc

    # One free site right of every cell in legalization. Without it the
    # densest pipeline logic packed to 72% and left the router Metal2
    # shorts it could not clear.
    set_placement_padding -global -right 1
}

# The platform's RC settings give the vias 2 ohm a cut, and write that into
# the database, where extraction reads it too. The kit's technology LEF
# gives 20 ohm for Via1 to Via4, and sign-off extracts with those values,
# so the flow puts them back. The LEF is read here rather than typed in.
proc set_kit_via_resistance {} {
    set file [open [file join $::env(PLATFORM_DIR) lef sg13g2_tech.lef]]
    set layer ""
    set type  ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type  ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set resistance($layer) $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set type  ""
        }
    }
    close $file
    foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![info exists resistance($name)]} {
            error "no resistance for $name in the technology LEF"
        }
        set_layer_rc -via $name -resistance [expr {$resistance($name) / 1000.0}]
    }
}

# Sign-off times the slow corner at maximum RC and the fast one at minimum
# RC, with the extracted capacitance scaled by 1.12 and 0.88 (the C_UNIT of
# its corner SPEF files). The wire estimates of every stage and the flow's
# own extraction are scaled the same way.
set ::corner_cap_scale {slow 1.12 fast 0.88}

proc set_corner_wire_rc {} {
    set file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
            continue
        }
        set index [lsearch -exact $arguments -capacitance]
        if {$index < 0} {
            continue
        }
        foreach {corner scale} $::corner_cap_scale {
            set scaled [lreplace $arguments [expr {$index + 1}] [expr {$index + 1}] \
                [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]]
            $command {*}$scaled -corner $corner
        }
    }
}

# Reads an extracted SPEF into each corner with its capacitance scale.
proc read_corner_spef {spef} {
    foreach {corner scale} $::corner_cap_scale {
        set input  [open $spef]
        set scaled [open $spef.$corner w]
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
            }
            puts $scaled $line
        }
        close $input
        close $scaled
        read_spef -corner $corner $spef.$corner
    }
}

proc write_stage {database} {
    write_db [file join $::env(BUILD_DIR) $database]
}

proc report_file {name} {
    return [file join $::env(BUILD_DIR) reports $name]
}
