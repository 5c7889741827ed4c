# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clock hook-up and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
load_stage 3_2_stitch.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the capture registers. They join the register tree after.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        set sram_clock([$inst getName]) [[$pin getNet] getName]
        $pin disconnect
        lappend banks $inst
    }
}

# ---------------------------------------------------------------------------
# Clock tree synthesis
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clocks on the register tree
# ---------------------------------------------------------------------------

# Nets of the tree below one root net, through the tree's buffers only
proc tree_nets {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
                lappend pending $output
            }
        }
    }
    return $nets
}

proc sink_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Each bank's read data leaves the SRAM most of a period after its clock,
# while its address and write data have several nanoseconds to spare. So
# the clock pin joins the net of its own clock's tree whose arrival, with
# the wire to the pin, lands about 1 ns ahead of the bank's capture
# registers. Gated branches are left out, because the SRAM clock must run
# whenever its root does, and so are nets at the fanout limit.
set lead_ns       1.0
set wire_ns_per_um 0.0005
proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

set hookup {}
foreach inst $banks {
    set name [$inst getName]
    regexp {g_bank\\\[(\d+)\\\]} $name -> bank
    set prefix "u_buffer.g_capture\\\[$bank\\\].capture"
    set latencies {}
    foreach register [$block getInsts] {
        if {[string first $prefix [$register getName]] == 0 && [$register findITerm CLK] ne "NULL"} {
            lappend latencies [arrival "[$register getName]/CLK"]
        }
    }
    if {[llength $latencies] == 0} {
        error "no capture registers found for $name"
    }
    set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $lead_ns}]

    set root [$block findNet $sram_clock($name)]
    set pin  [$inst findITerm A_CLK]
    set pin_box [$pin getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_error 0
    foreach net [tree_nets $root] {
        if {[sink_count $net] >= 8} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        set estimate [expr {[arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] + $wire_ns_per_um * $distance}]
        set error [expr {abs($estimate - $target)}]
        if {$best eq "NULL" || $error < $best_error} {
            set best $net
            set best_error $error
            set best_row [list $name [$best getName] $distance $target $estimate]
        }
    }
    if {$best eq "NULL"} {
        error "no branch of $sram_clock($name) has room for $name"
    }
    $pin connect $best
    lappend hookup $best_row
}

# Long hook-up wires get buffers of their own. Leaf nets longer than 300 um
# are split too, because a few leaf clusters of the gated trees spread their
# sinks over hundreds of microns, and their routed slew broke 150 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 300
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair with propagated clocks
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The lockup latches' paths into the other clock are timed in the shift
# mode, where the tester runs both clocks in phase. The flow constraints
# time clk against ring_clk at unrelated periods, which would make them
# fail by a fraction of a period, so the flow leaves them out.
set_false_path -from [get_cells scan_lockup*]
set_false_path -through [get_pins scan_lockup*/Q]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early leaves
# ---------------------------------------------------------------------------

# The register skew budget is 0.971 ns at slow (specification, section 4.2).
# The tree builder balances each gated tree on its own, so registers beside
# the root (the sequencer and the ring node) are clocked more than a
# nanosecond before registers at the far end of a gated tree (run F1: 1.044
# ns on clk and 1.485 ns on ring_clk after routing). Each leaf net whose
# earliest register lies more than lift_budget_ns before the clock's latest
# register gets buffers between its driver and its registers: first a
# sg13g2_buf_4 that drives the registers, then sg13g2_buf_2 ahead of it,
# one a round, until the leaf is within the budget. Where the driver also
# feeds other tree buffers, only the register pins move behind the new
# buffer. A leaf whose own latest register would come too near the clock's
# latest is left alone.
# The budget keeps a margin for the step from estimated to extracted
# parasitics. SRAM clock pins are no registers here; they stay early.
set lift_budget_ns 0.75
set lift_step_ns   0.25
set lift_rounds    10

proc clock_gate_master {master} {
    return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

# {latest register arrival, {leaf net {earliest latest}}} of one clock
proc leaf_arrivals {clock_name} {
    set leaves [dict create]
    set latest ""
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [clock_gate_master $master]} {
            continue
        }
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
        set name [[$iterm getNet] getName]
        if {[dict exists $leaves $name]} {
            lassign [dict get $leaves $name] early late
            dict set leaves $name [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
        } else {
            dict set leaves $name [list $arrival $arrival]
        }
    }
    return [list $latest $leaves]
}

# A leaf net driven by a buffer, whose loads are all clock pins of
# registers or latches, and no clock gate or port.
proc lift_candidate {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$iterm isClocked] || [$master isBlock] || [clock_gate_master $master]} {
            return 0
        }
    }
    return 1
}

# The register clock pins of a leaf net driven by a buffer that also drives
# other tree cells, and no port
proc mixed_leaf_registers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return {}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isClocked] && ![$master isBlock] && ![clock_gate_master $master]} {
            lappend registers $iterm
        }
    }
    return $registers
}

proc lift_early_leaves {clock_name budget step rounds} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [leaf_arrivals $clock_name] latest leaves
        if {$latest eq ""} {
            error "no registers on $clock_name"
        }
        set lifted 0
        dict for {name figures} $leaves {
            lassign $figures early late
            if {$early >= $latest - $budget || $late + $step > $latest} {
                continue
            }
            set net [$block findNet $name]
            if {![lift_candidate $net]} {
                set registers [mixed_leaf_registers $net]
                if {[llength $registers] == 0} {
                    continue
                }
                set pins {}
                foreach iterm $registers {
                    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
                insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
                    -buffer_name lift_${clock_name}_ -net_name lift_${clock_name}_net_
                incr lifted
                continue
            }
            set driver [[driver_of $net] getInst]
            if {[string match lift_* [$driver getName]]} {
                set target [[$driver findITerm A] getNet]
                set cell sg13g2_buf_2
            } else {
                set target $net
                set cell sg13g2_buf_4
            }
            if {$target eq $net || [sink_count $target] == 1} {
                insert_buffer -net [$target getName] -buffer_cell $cell \
                    -buffer_name lift_${clock_name}_ -net_name lift_${clock_name}_net_
            } else {
                insert_buffer -load_pins [get_pins "[$driver getName]/A"] -buffer_cell $cell \
                    -buffer_name lift_${clock_name}_ -net_name lift_${clock_name}_net_
            }
            incr lifted
        }
        foreach net [$block getNets] {
            if {[string match lift_* [$net getName]] && [$net getSigType] ne "CLOCK"} {
                $net setSigType CLOCK
            }
        }
        incr added $lifted
        if {$lifted == 0} {
            break
        }
    }
    estimate_parasitics -placement
    lassign [leaf_arrivals $clock_name] latest leaves
    set early ""
    dict for {name figures} $leaves {
        if {$early eq "" || [lindex $figures 0] < $early} {
            set early [lindex $figures 0]
        }
    }
    puts [format "Leaf lift on %s: %d buffers, register arrivals %.3f to %.3f ns (estimate)" \
        $clock_name $added $early $latest]
    return [list $clock_name $added $early $latest]
}

set lifts {}
foreach clock_name {clk ring_clk} {
    lappend lifts [lift_early_leaves $clock_name $lift_budget_ns $lift_step_ns $lift_rounds]
}
detailed_placement
estimate_parasitics -placement

set setup_before_repair [worst_slack -max -corner slow]
set hold_before_repair  [worst_slack -min -corner fast]
set cells_before_hold   [llength [$block getInsts]]

# Routed wires load the SRAM pins more than the estimate, and the macro's
# limits are tight (64 fF on A_DOUT), so slew and load keep a fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
# Extracted delays ran about 5% over the estimate on the longest paths, so
# setup keeps 0.15 ns and hold 0.05 ns for the step to routed parasitics.
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.05
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [open [report_file cts_sram_clock.txt] w]
puts $report [format "%-40s %-40s %10s %10s %10s" Bank "Tree net" "Wire (um)" "Target" "Estimate"]
foreach line $hookup {
    puts $report [format "%-40s %-40s %10.1f %10.3f %10.3f" {*}$line]
}
puts $report ""
foreach inst $banks {
    set pin "[$inst getName]/A_CLK"
    puts $report [format "%-40s arrival %.3f ns slow" [$inst getName] [arrival $pin]]
}
close $report

report_clock_skew -setup -digits 3 > [report_file cts_skew.txt]
report_clock_skew -hold -digits 3 >> [report_file cts_skew.txt]
report_clock_latency -digits 3 >> [report_file cts_skew.txt]

set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *] -filter "direction == output"]
set sram_inputs  [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *] -filter "direction == input"]
report_checks -path_delay max -corner slow -through $sram_outputs -group_path_count 3 -digits 3 > [report_file cts_sram_read.txt]
report_checks -path_delay max -corner slow -to $sram_inputs -group_path_count 3 -digits 3 > [report_file cts_sram_input.txt]
report_checks -path_delay max -corner slow -from [all_inputs] -group_path_count 3 -digits 3 > [report_file cts_input_ports.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file cts_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [report_file cts_hold.txt]

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.3f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}

stage_report cts.txt [list \
    [list "Setup WNS before repair, slow" [format "%.3f" $setup_before_repair] ns] \
    [list "Hold WNS before repair, fast" [format "%.3f" $hold_before_repair] ns] \
    [list "SRAM read slack, slow" [path_slack -path_delay max -corner slow -through $sram_outputs] ns] \
    [list "SRAM input slack, slow" [path_slack -path_delay max -corner slow -to $sram_inputs] ns] \
    [list "Input port slack, slow" [path_slack -path_delay max -corner slow -from [all_inputs]] ns] \
    [list "Input port hold slack, fast" [path_slack -path_delay min -corner fast -from [all_inputs]] ns] \
    [list "Clock tree buffers" $clock_buffers ""] \
    [list "Leaf lift buffers, clk" [lindex $lifts 0 1] ""] \
    [list "Register arrivals after lift, clk" [format "%.3f to %.3f" {*}[lrange [lindex $lifts 0] 2 3]] ns] \
    [list "Leaf lift buffers, ring_clk" [lindex $lifts 1 1] ""] \
    [list "Register arrivals after lift, ring_clk" [format "%.3f to %.3f" {*}[lrange [lindex $lifts 1] 2 3]] ns] \
    [list "Cells added by repair after the tree" $hold_cells ""]]
puts [exec cat [report_file cts_skew.txt]]

write_stage 4_cts.odb
