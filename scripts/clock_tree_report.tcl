# ---------------------------------------------------------------------------
# clock_tree_report.tcl  Clock insertion delay, skew and gate slack
# ---------------------------------------------------------------------------

set corner       $::env(CLOCK_CORNER)
set figures_file $::env(CLOCK_OUTPUT)
set reports      [file dirname $figures_file]
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries, layout and constraints
# ---------------------------------------------------------------------------

foreach library $::env(CLOCK_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLOCK_DATABASE)

# Slow is timed at maximum RC and fast at minimum RC, with the wire
# capacitance scaled by 1.12 and 0.88 as in sign-off.
set scale [dict get {slow 1.12 fast 0.88} $corner]
set input  [open $::env(CLOCK_SPEF)]
set scaled_spef [file join $reports parasitics_$corner.spef]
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
file delete $scaled_spef

# The SDC references its port budgets to the mean clock arrival, so it is
# read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

set block [ord::get_db_block]
set figures [open $figures_file w]
puts $figures "corner $corner"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Drivers without parasitics count only where their net has a load, because
# the tree's dummy loads have open outputs.
report_parasitic_annotation -report_unannotated > [file join $reports parasitics.txt]
set unannotated 0
set file [open [file join $reports parasitics.txt]]
foreach line [split [read $file] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        incr unannotated
        puts $figures "unannotated $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength $net] > 0
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        puts $figures "unannotated $name"
    }
}
close $file

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------

# Sinks are keyed by the database's instance and pin names.
proc iterm_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [iterm_key [sta::sta_to_db_pin $pin]] $pin
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# SRAM clock pins count even where the macro's Liberty holds no register.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        set key [iterm_key $iterm]
        dict set sinks $key [get_pins $key]
        dict set sram_pins $key 1
    }
}
if {[dict size $sram_pins] == 0} {
    error "no SRAM macros in $::env(CLOCK_DATABASE)"
}

# ---------------------------------------------------------------------------
# Branches of the root clock gates
# ---------------------------------------------------------------------------

set root_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^(?:clone_\d+_)?(u_[a-z]+_gate)\.u_cell$} [$inst getName] -> gate]
            && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend root_gates $inst
        set branch_of_gate([$inst getName]) $gate
    }
}
if {[llength $root_gates] == 0} {
    error "no root clock gates (u_*_gate.u_cell) found"
}

# Walk from each gate's output through buffers and lower gates. The walk
# stops at every register, so that it never leaves the clock network.
set branch {}
foreach gate $root_gates {
    set name $branch_of_gate([$gate getName])
    set pending [list [[$gate findITerm GCLK] getNet]]
    set visited {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set key [iterm_key $iterm]
            if {[dict exists $sinks $key]} {
                dict set branch $key $name
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Insertion delay and register skew
# ---------------------------------------------------------------------------

# The late arrival of the rising source edge at each sink. Of the two pin
# edges the earlier one comes from that source edge, since the other trails
# it by half a period, so an inverted path is read correctly too.
set missing 0
foreach key [lsort [dict keys $sinks]] {
    set pin [dict get $sinks $key]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        puts $figures "missing [get_full_name $pin]"
        incr missing
        continue
    }
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {[dict exists $sram_pins $key]} {
        set group sram
    } elseif {[dict exists $branch $key]} {
        set group [dict get $branch $key]
    } else {
        set group ungated
    }
    foreach clock $clocks {
        lappend arrivals([get_name $clock],$group) $arrival
        if {$group ne "sram"} {
            lappend register_arrivals([get_name $clock]) [list $arrival [get_full_name $pin]]
        }
    }
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set gate_branches [lsort -unique [lmap gate $root_gates {set branch_of_gate([$gate getName])}]]
foreach clock [lsort [array names register_arrivals]] {
    set all {}
    foreach group [concat ungated $gate_branches sram] {
        if {![info exists arrivals($clock,$group)]} {
            continue
        }
        set values $arrivals($clock,$group)
        lappend all {*}$values
        puts $figures [format "insertion %-10s %-18s %6d %8.3f %8.3f %8.3f" $clock $group {*}[statistics $values]]
    }
    puts $figures [format "insertion %-10s %-18s %6d %8.3f %8.3f %8.3f" $clock all {*}[statistics $all]]
    set sorted [lsort -real -index 0 $register_arrivals($clock)]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts $figures [format "skew      %-10s %-18s %6d %8.3f %8.3f %8.3f %s %s" $clock registers [llength $sorted] \
        $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

# A root gate whose branch reached no sink is reported with a count of 0.
foreach gate $gate_branches {
    if {[llength [array names arrivals *,$gate]] == 0} {
        puts $figures [format "insertion %-10s %-18s %6d" - $gate 0]
    }
}

# ---------------------------------------------------------------------------
# Skew of timed paths
# ---------------------------------------------------------------------------

foreach check {setup hold} {
    report_clock_skew -$check -digits 3 > [file join $reports skew_$check.txt]
    set clock  ""
    set source ""
    set target ""
    set file [open [file join $reports skew_$check.txt]]
    foreach line [split [read $file] \n] {
        regexp {^Clock (\S+)} $line -> clock
        regexp {source latency (\S+)} $line -> source
        regexp {target latency (\S+)} $line -> target
        if {[regexp "^\\s*(\\S+) $check skew" $line -> skew]} {
            puts $figures [format "path_skew %-10s %-6s %8.3f %s %s" $clock $check $skew $source $target]
        }
    }
    close $file
}
report_clock_latency -digits 3 > [file join $reports latency.txt]

# ---------------------------------------------------------------------------
# Root gate enables
# ---------------------------------------------------------------------------

set gate_paths [file join $reports gate_enable.txt]
file delete $gate_paths
foreach gate $root_gates {
    set enable [get_pins [iterm_key [$gate findITerm GATE]]]
    set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $figures [format "gate      %-32s none" [$gate getName]]
        continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts $figures [format "gate      %-32s %8.3f" [$gate getName] $slack]
    report_checks -path_delay max -to $enable -digits 3 >> $gate_paths
}

puts $figures "unannotated_count $unannotated"
puts $figures "missing_count $missing"
puts $figures "complete"
close $figures
puts [exec cat $figures_file]
