# ---------------------------------------------------------------------------
# stage_report.tcl  Timing, cell and run-time summary of a stage
# ---------------------------------------------------------------------------

set ::stage_start [clock seconds]

# Writes the summary, with extra rows given as {label value unit} lists.
proc stage_report {name extra} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    set fill  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
            incr fill
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set report [open [report_file $name] w]
    puts $report [format "%-34s %12d s" "Run time" [expr {[clock seconds] - $::stage_start}]]
    puts $report [format "%-34s %12.3f ns" "Setup WNS, slow" [worst_slack -max -corner slow]]
    puts $report [format "%-34s %12.3f ns" "Setup TNS, slow" [total_negative_slack -max -corner slow]]
    puts $report [format "%-34s %12.3f ns" "Hold WNS, fast" [worst_slack -min -corner fast]]
    puts $report [format "%-34s %12.3f ns" "Hold TNS, fast" [total_negative_slack -min -corner fast]]
    puts $report [format "%-34s %12.3f ns" "Hold WNS, slow" [worst_slack -min -corner slow]]
    puts $report [format "%-34s %12d" "Standard cells, without fill" $cells]
    puts $report [format "%-34s %12.1f um2" "Standard-cell area" $area]
    if {$fill > 0} {
        puts $report [format "%-34s %12d" "Fill cells" $fill]
    }
    foreach row $extra {
        lassign $row label value unit
        puts $report [format "%-34s %12s %s" $label $value $unit]
    }
    close $report
    puts [exec cat [report_file $name]]
}
