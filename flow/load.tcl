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
}

proc write_stage {database} {
    write_db [file join $::env(BUILD_DIR) $database]
}

proc report_file {name} {
    return [file join $::env(BUILD_DIR) reports $name]
}
