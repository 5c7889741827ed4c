# ---------------------------------------------------------------------------
# stitch.tcl  Scan chain stitching by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
load_stage 3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 4

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return unclocked
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return unclocked
        }
        set net [$input getNet]
    }
    return unclocked
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
}
set domains [lsort -unique [lmap inst $flops {set domain($inst)}]]
puts "Scan flops: [llength $flops], clocks: $domains"
if {[lsearch -exact $domains unclocked] >= 0} {
    error "scan flops without a clock port"
}

# A synchronizer's first stage is followed directly by its second stage, so
# that its output reaches no other flop and no chain ends on it.
set second_of {}
set is_second {}
foreach inst $flops {
    if {![string match *.first_stage* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
            dict set second_of $inst $next
            dict set is_second $next 1
            break
        }
    }
    if {![dict exists $second_of $inst]} {
        puts "Warning: synchronizer first stage [$inst getName] has no second stage"
    }
}

# A unit is one flop, or a synchronizer pair that stays in order.
set units {}
foreach inst $flops {
    if {[dict exists $is_second $inst]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lappend units [list $domain($inst) {*}[location $inst] $members]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# The core clock fills the chains west to east in equal strips. The ring
# clock's flops sit together near the east edge and join the last chain,
# so only that chain changes clock.
set ring_units [lsearch -all -inline -index 0 -exact $units ring_clk]
set core_units [lsearch -all -inline -index 0 -not -exact $units ring_clk]
set core_units [lsort -integer -index 1 $core_units]

set total [llength $flops]
set chain_units {}
set taken 0
set chain 0
set current {}
foreach unit $core_units {
    set target [expr {($chain + 1) * $total / $chain_count}]
    if {$chain < $chain_count - 1 && $taken >= $target} {
        lappend chain_units $current
        set current {}
        incr chain
    }
    lappend current $unit
    incr taken [llength [lindex $unit 3]]
}
lappend chain_units $current
if {[llength $chain_units] != $chain_count} {
    error "core flops fill [llength $chain_units] chains, not $chain_count"
}

# Serpentine over horizontal bands, west to east in even bands
set band [expr {20 * $dbu}]
proc sort_bands {units band upward} {
    set keyed {}
    foreach unit $units {
        set row [expr {[lindex $unit 2] / $band}]
        set x [lindex $unit 1]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list [expr {$upward ? $row : -$row}] $x $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Each strip is walked up its west half and down its east half, so that
# both ends of a chain lie on the south edge next to the scan ports.
proc halves {units} {
    if {[llength $units] == 0} {
        return {{} {}}
    }
    set xs [lsort -integer [lmap unit $units {lindex $unit 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $units {
        if {[lindex $unit 1] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    return [list $west $east]
}

# The ports are timed against clk, so the ring clock's flops go in the
# middle of the last chain, between two lockup latches.
set ordered {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [halves [lindex $chain_units $chain]] west east
    set middle {}
    if {$chain == $chain_count - 1} {
        set middle [sort_bands $ring_units $band 0]
    }
    set sequence [concat [sort_bands $west $band 1] $middle [sort_bands $east $band 0]]
    lappend ordered [concat {*}[lmap unit $sequence {lindex $unit 3}]]
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The scan_en port already has its input buffer, which drives the clock
# gates' test enables. Every flop's SCE joins that net.
set enable_port [$block findBTerm scan_en]
set enable_net  [[$enable_port getNet] getITerms]
if {[llength $enable_net] != 1} {
    error "scan_en has [llength $enable_net] loads, expected its port buffer"
}
set enable_net [[[lindex $enable_net 0] getInst] findITerm X]
set enable_net [$enable_net getNet]
foreach inst $flops {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $enable_net
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc bterm_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set lockups 0
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops_in_chain [lindex $ordered $chain]

    # Scan input port buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_input$chain"]
    place_at $buffer {*}[bterm_location $in_port]
    [$buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block "scan_chain$chain\_in"]
    [$buffer findITerm X] connect $net

    set previous NULL
    set order {}
    set wire 0
    foreach inst $flops_in_chain {
        if {$previous ne "NULL" && $domain($previous) ne $domain($inst)} {
            # Lockup latch on the launching flop's clock branch, open while
            # that clock is low, so the next clock captures a half cycle late.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup$chain\_$lockups"]
            place_at $latch [[$previous getBBox] xMin] [[$previous getBBox] yMin]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup$chain\_$lockups\_tie"]
            place_at $tie [[$previous getBBox] xMin] [[$previous getBBox] yMin]
            set tie_net [odb::dbNet_create $block "scan_lockup$chain\_$lockups\_reset"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [odb::dbNet_create $block "scan_lockup$chain\_$lockups\_q"]
            [$latch findITerm Q] connect $net
            lappend order "lockup [$latch getName]"
            incr lockups
        }
        if {$previous ne "NULL"} {
            lassign [location $previous] x0 y0
            lassign [location $inst] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [[$inst findITerm Q] getNet]
        if {[llength $order] == 0 || [lindex $order end 0] ne $domain($inst)} {
            lappend order [list $domain($inst) 0]
        }
        lset order end 1 [expr {[lindex $order end 1] + 1}]
        set previous $inst
    }

    # The scan output port was tied low until now. The tie gives way to
    # the port buffer.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set tie_driver [driver_of $out_net]
    if {$tie_driver ne "NULL"} {
        if {![string match sg13g2_tie* [[[$tie_driver getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [[$tie_driver getInst] getName], not a tie"
        }
        odb::dbInst_destroy [$tie_driver getInst]
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_output$chain"]
    place_at $out_buffer {*}[bterm_location $out_port]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm X] connect $out_net

    set first [lindex $flops_in_chain 0]
    set last  [lindex $flops_in_chain end]
    if {[string match *.first_stage* [$last getName]]} {
        error "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend report_lines [list $chain [llength $flops_in_chain] $order [expr {$wire / double($dbu)}] \
        [$first getName] [$last getName]]
}

# The lockup latches' paths into the other clock are timed in the shift
# mode, where the tester runs both clocks in phase. The flow constraints
# time clk against ring_clk at unrelated periods, so the flow leaves them
# out.
set_false_path -from [get_cells scan_lockup*]
set_false_path -through [get_pins scan_lockup*/Q]

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# The enable now fans out to every flop and the port nets cross the die,
# so both get buffer trees before legalization.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [open [report_file stitch_chains.txt] w]
puts $report [format "%-6s %7s %12s  %-46s %s" Chain Flops "Hops (um)" "Clock order" "First and last flop"]
foreach line $report_lines {
    lassign $line chain length order wire first last
    set text {}
    foreach step $order {
        if {[lindex $step 0] eq "lockup"} {
            lappend text "lockup"
        } else {
            lappend text "[lindex $step 0] ([lindex $step 1])"
        }
    }
    puts $report [format "%-6d %7d %12.0f  %-46s %s" $chain $length $wire [join $text " -> "] "$first"]
    puts $report [format "%-6s %7s %12s  %-46s %s" "" "" "" "" "$last"]
}
puts $report ""
puts $report [format "%-34s %12d" "Scan flops" [llength $flops]]
puts $report [format "%-34s %12d" "Lockup latches" $lockups]
puts $report [format "%-34s %12d" "Synchronizer pairs kept in order" [dict size $second_of]]
close $report
puts [exec cat [report_file stitch_chains.txt]]

stage_report stitch.txt {}

write_stage 3_2_stitch.odb

# ---------------------------------------------------------------------------
# Scan chain file
# ---------------------------------------------------------------------------

# The file is written after the database and only reads the chain order
# above, so that the stitched netlist stays exactly as before. The database
# escapes brackets in instance names, and the file drops those escapes so
# that the names read as in the netlist.
set chain_file [open [file join $::env(BUILD_DIR) 3_2_stitch_scan_chains.txt] w]
puts $chain_file [string trim {
# ---------------------------------------------------------------------------
# monza_ddp scan chains
# ---------------------------------------------------------------------------
# Generated by flow/stitch.tcl with 3_2_stitch.odb.
#
# There is one record a line, with fields separated by blanks, and # starts
# a comment. Instance names are those of the netlist, without the backslash
# and the closing blank of a Verilog escaped identifier. Times are in ns.
#
#   design  NAME
#   pin     PORT VALUE                         held through shift
#   clock   PORT PERIOD RISE FALL              shift waveform
#   chain   CHAIN SCAN_IN SCAN_OUT LENGTH INVERTED
#   flop    CHAIN POSITION CLOCK INSTANCE
#   lockup  CHAIN AFTER CLOCK INSTANCE
#
# Flop 1 of a chain loads from SCAN_IN at the rising edge of its clock and
# flop LENGTH drives SCAN_OUT, so a chain is loaded in LENGTH shift cycles.
# INVERTED is 1 if the path from SCAN_IN to SCAN_OUT inverts the data. A
# lockup latch lies between flop AFTER and flop AFTER + 1 and adds no cycle.
# It is open while CLOCK, the clock of flop AFTER, is low. Both resets are
# active low. Port timing in shift is that of the shift mode constraints
# (monza_ddp_shift.sdc).
}]

# Shift mode
puts $chain_file ""
puts $chain_file [format "%-7s %s" design [$block getName]]
foreach {port value} {scan_mode 1 scan_en 1 rst_n 1 ring_rst_n 1} {
    puts $chain_file [format "%-7s %-10s %d" pin $port $value]
}
foreach port {clk ring_clk} {
    puts $chain_file [format "%-7s %-10s %5.1f %5.1f %5.1f" clock $port 40.0 0.0 20.0]
}

# Every link runs from Q to SCD through buffers alone, so no chain is
# inverted.
foreach line $report_lines {
    lassign $line chain length order
    set latches {}
    set position 0
    foreach step $order {
        if {[lindex $step 0] eq "lockup"} {
            dict set latches $position [lindex $step 1]
        } else {
            incr position [lindex $step 1]
        }
    }

    puts $chain_file ""
    puts $chain_file [format "%-7s %d %s %s %d %d" chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length 0]
    set position 0
    foreach inst [lindex $ordered $chain] {
        incr position
        puts $chain_file [format "%-7s %d %5d %-8s %s" flop $chain $position $domain($inst) \
            [string map {\\ {}} [$inst getName]]]
        if {[dict exists $latches $position]} {
            puts $chain_file [format "%-7s %d %5d %-8s %s" lockup $chain $position $domain($inst) \
                [dict get $latches $position]]
        }
    }
}
close $chain_file
