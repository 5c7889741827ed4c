# ---------------------------------------------------------------------------
# ring_node_reset.tcl  Release 1.3 ECO: ring node reset mends on 1.2
# ---------------------------------------------------------------------------
#
# Reads release 1.2's routed database ($REL12_DIR/6_final.odb) and writes
# release 1.3's database, DEF, netlist, SPEF and scan chain file into
# $REL13_DIR. The two edits follow release 1.3's RTL patch:
#   - each shadow clock gate's enable goes through a new AND gate with the
#     ring node's reset, so the gate stays shut while the node is in reset;
#   - every logic input on the core-in-reset flag moves to the output of
#     core_running_delayed, the ring-clock register that samples the flag.
#     The flag is used only in the status read guard, where the register's
#     output is already ANDed with it, so this gives the new guard. The
#     cells of release 1.2's copy of the flag that then drive nothing are
#     removed.
# The new cells go to free sites next to the gates with every other cell
# LOCKED, and the changed nets are routed again. Every step stops with an
# error when its result is wrong.
#
# Stages, each saved in $REL13_DIR:
#   eco13_1_place.odb  gates added, pins moved, cells placed
#   eco13_2_grt.odb    incremental global route
#   6_final.odb        detailed route, hold closure, antennas, fill

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow stage_report.tcl]

set out_dir $::env(REL13_DIR)
set start_dir $::env(REL12_DIR)
file mkdir [file join $out_dir reports] [file join $out_dir logs]

proc report_file {name} {
    return [file join $::env(REL13_DIR) reports $name]
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set and_cell   sg13g2_and2_1
set delay_cell sg13g2_dlygate4sd3_1
set max_fanout 8

# ---------------------------------------------------------------------------
# Release 1.2's database and timing
# ---------------------------------------------------------------------------

read_db [file join $start_dir 6_final.odb]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_kit_via_resistance
set_corner_wire_rc

proc read_flow_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_false_path -from [get_cells scan_lockup*]
    set_false_path -through [get_pins scan_lockup*/Q]
}
read_corner_spef [file join $start_dir 6_final.spef]
read_flow_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The one instance whose name matches a pattern of the database's names
proc only_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern: [lmap inst $found {$inst getName}]"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The root of a buffer tree that holds a net: its driver through buffers
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Whether a cell reads a net of the pattern within a few cells, as the
# scan bypass of a reset synchronizer reads its last stage
proc reads_net {iterm pattern {depth 3}} {
    foreach input [[$iterm getInst] getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL"} {
            continue
        }
        if {[string match $pattern [$net getName]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$depth > 1 && $driver ne "NULL" && [reads_net $driver $pattern [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# A net and every net below it through buffers
proc buffer_tree {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set below [[$inst findITerm X] getNet]
                if {$below ne "NULL" && $below ni $nets} {
                    lappend nets $below
                    lappend queue $below
                }
            }
        }
    }
    return $nets
}

# The net of a tree whose driver lies nearest a place and that can take
# one more load
proc nearest_net {nets place what} {
    set best ""
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [input_loads $net] >= $::max_fanout} {
            continue
        }
        set d [distance [centre [$driver getInst]] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no net of $what can take another load"
    }
    return $best
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [signal_nets] {
    set start_net([$net getName]) [net_pins $net]
}
set setup_before [format "%.3f" [worst_slack -max -corner slow]]
set hold_before  [format "%.3f" [worst_slack -min -corner fast]]

# The global router routes again only the nets that change after this
# point, so every edit comes after it.
global_route -start_incremental

set new_cells {}
set moved_pins {}

# ---------------------------------------------------------------------------
# Shadow gate enables
# ---------------------------------------------------------------------------

# The node's reset is the net at the reset pins of the node's registers,
# whose tree starts at the ring reset synchronizer's scan bypass.
set request [only_inst {u_ring_node.commit_request*}]
set reset_net [[$request findITerm RESET_B] getNet]
set reset_root [tree_root $reset_net]
set reset_driver [driver_of $reset_root]
if {$reset_driver eq "NULL" || ![reads_net $reset_driver {u_ring_reset.stage*}]} {
    error "the node's reset tree starts at [$reset_root getName], not at the ring reset synchronizer"
}
set reset_tree [buffer_tree $reset_root]
puts "Node reset: root [$reset_root getName], [llength $reset_tree] nets"

set and_master [$db findMaster $and_cell]
set gate_edits {}
for {set index 0} {$index < 6} {incr index} {
    set gate [only_inst "u_ring_node.g_shadow*${index}*.u_shadow_gate.u_cell"]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "[$gate getName] is a [[$gate getMaster] getName]"
    }
    set enable_pin [$gate findITerm GATE]
    set load_net [$enable_pin getNet]
    set place [centre $gate]

    set name "eco13_shadow_enable$index"
    set and [odb::dbInst_create $block $and_master $name]
    $and setLocation [lindex $place 0] [lindex $place 1]
    $and setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    set reset_branch [nearest_net $reset_tree $place "the node's reset"]
    $enable_pin disconnect
    $enable_pin connect $net
    [$and findITerm X] connect $net
    [$and findITerm A] connect $load_net
    [$and findITerm B] connect $reset_branch
    lappend new_cells $and
    lappend gate_edits [list [$gate getName] [$load_net getName] [$reset_branch getName] $name]
    puts "ECO gate enable [$gate getName]: $name from [$load_net getName] and [$reset_branch getName]"
}

# ---------------------------------------------------------------------------
# Status read guard
# ---------------------------------------------------------------------------

# The flag reaches the register's D pin. Release 1.2's ECO copied the
# flag's scan bypass into the status logic's cone, so every net with the
# same cone as the flag at the D pin carries the flag: the cones are
# compared by their cells down to ports and register outputs, buffers
# left out. Every logic input on such a net moves to the register's
# output tree.
set delayed [only_inst {u_ring_node.core_running_delayed*}]
set flag_net [tree_root [[$delayed findITerm D] getNet]]
set flag_driver [driver_of $flag_net]
if {$flag_driver eq "NULL" || ![reads_net $flag_driver {u_core_flag.stage*}]} {
    error "the flag at [$delayed getName]/D starts at [$flag_net getName], not at the core-in-reset flag"
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]
                  || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]}]
}

proc cone {net depth} {
    set net [tree_root $net]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]] || $depth == 0} {
        return "\{[$net getName]\}"
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[[$iterm getMTerm] getName]=[cone [$iterm getNet] [expr {$depth - 1}]]"
        }
    }
    return "[[[$driver getInst] getMaster] getName]([join [lsort $inputs] ,])"
}

set flag_cone [cone $flag_net 4]
puts "Flag cone: $flag_cone"

# Candidates: the nets within three logic cells of the flag's last stage
set stage_net [[[only_inst {u_core_flag.stage*2*}] findITerm Q] getNet]
set candidates [list $stage_net]
set frontier [list $stage_net]
for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
        foreach tree_net [buffer_tree $net] {
            foreach iterm [$tree_net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [is_buffer $inst] || [is_register $inst]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $candidates} {
                        lappend candidates [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set frontier $next
}
set flag_nets {}
foreach net $candidates {
    if {[cone $net 4] eq $flag_cone} {
        lappend flag_nets $net
    }
}
puts "Flag nets: [lmap net $flag_nets {$net getName}]"
if {$flag_net ni $flag_nets} {
    error "the flag net [$flag_net getName] is not among its own candidates"
}

set delayed_tree [buffer_tree [[$delayed findITerm Q] getNet]]
set guard_edits {}
foreach root $flag_nets {
    foreach net [buffer_tree $root] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [is_buffer $inst] && $pin eq "A"} {
                continue
            }
            if {$inst eq $delayed && $pin eq "D"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_antenna* $master]} {
                continue
            }
            if {[is_register $inst]} {
                error "the flag reaches a register or gate pin [$inst getName]/$pin ($master)"
            }
            set target [nearest_net $delayed_tree [centre $inst] "core_running_delayed"]
            $iterm disconnect
            $iterm connect $target
            lappend guard_edits [list "[$inst getName]/$pin" $master [$net getName] [$target getName]]
            puts "ECO guard input [$inst getName]/$pin ($master): [$net getName] to [$target getName]"
        }
    }
}
if {[llength $guard_edits] == 0} {
    error "no logic input on the core-in-reset flag was found"
}

# The copies of the flag now drive nothing. Their cells, and the cells that
# fed only them, are removed with their antenna diodes; the nets left
# without a connection are removed after the global route.
proc real_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set removed_logic {}
set dead_nets {}
set queue [lsearch -all -inline -not -exact $flag_nets $flag_net]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    if {[real_loads $net] > 0 || $driver eq "NULL" || $net in $dead_nets} {
        continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {[string match sg13g2_antenna* [[$diode getMaster] getName]]} {
            lappend removed_logic [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
    }
    lappend removed_logic [list [$inst getName] [[$inst getMaster] getName]]
    puts "ECO removed [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
    odb::dbInst_destroy $inst
    lappend dead_nets $net
    lappend queue {*}$inputs
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Fill is taken out and put back at the end. Only the new cells move in
# legalization.
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}

proc lock_start_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc check_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists ::start_cell($name)]
                && $::start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            error "start cell $name moved or changed in the ECO"
        }
    }
}

set locked [lock_start_cells]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_start_cells

foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO placed %s at %.2f %.2f" [$inst getName] [um $x] [um $y]]
}
write_db [file join $out_dir eco13_1_place.odb]

# ---------------------------------------------------------------------------
# Incremental route
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists start_net($name)] || $start_net($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
foreach net $dead_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        error "dead net [$net getName] has kept a connection"
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
write_db [file join $out_dir eco13_2_grt.odb]

set drc_file [report_file eco13_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1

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

# ---------------------------------------------------------------------------
# Hold closure on the extracted layout
# ---------------------------------------------------------------------------

# As in release 1.2's ECO: the routed layout is extracted, every endpoint
# whose hold slack at fast lies under the closure bound gets a delay cell
# in front of it, and the changed nets are routed again. The bound lies
# 2 ps above the release's hold target.
set hold_target_ns  0.030
set hold_closure_ns 0.032

define_process_corner -ext_model_index 0 X
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
    write_spef $spef
    read_corner_spef $spef
    read_flow_constraints
}

proc short_hold_endpoints {bound} {
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $bound] {
        set pin [get_property $path endpoint]
        lappend short [list $pin [get_full_name $pin] [get_property $path slack]]
    }
    return $short
}

# Extraction encodes every net's wire again and drops the router's
# min-area patches, thousands of them, which a check of the written
# database then reports. The detailed route that follows it, with the
# closure's cells or without, writes every wire back with its patches.
proc wire_entries {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr count [$wire count]
        }
    }
    return $count
}
set routed_entries [wire_entries]

extracted_timing [file join $out_dir eco13_hold_closure.spef]
set closure_short [short_hold_endpoints $hold_closure_ns]
puts "Hold closure: [llength $closure_short] endpoints under $hold_closure_ns ns at fast"
set delay_cells {}
if {[llength $closure_short] > 0} {
    # The resizer edits on estimated parasitics: with the extracted ones
    # read it stops (EST-0104).
    estimate_parasitics -placement
    global_route -start_incremental
    set closure_insts {}
    foreach entry $closure_short {
        lassign $entry pin_object pin slack
        set index [llength $delay_cells]
        set iterm [sta::sta_to_db_pin $pin_object]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "no database pin for the endpoint $pin"
        }
        set loc [centre [$iterm getInst]]
        set created [insert_buffer -buffer_cell $delay_cell -load_pins $pin_object \
                         -location [list [um [lindex $loc 0]] [um [lindex $loc 1]]] \
                         -buffer_name "eco13_hold$index" -net_name "eco13_hold$index\_net"]
        set inst [$block findInst [get_full_name $created]]
        if {$inst eq "NULL"} {
            error "insert_buffer made no delay cell at $pin"
        }
        $inst setPlacementStatus PLACED
        lappend closure_insts $inst
        lappend delay_cells [list [$inst getName] $pin [format %.6f $slack]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $closure_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_start_cells
    set closure_nets {}
    foreach inst $closure_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
                lappend closure_nets $net
            }
        }
    }
    foreach net [lsort -unique $closure_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
    extracted_timing [file join $out_dir eco13_hold_closure.spef]
    foreach entry [short_hold_endpoints $hold_target_ns] {
        error "hold at [lindex $entry 1] is [format %.6f [lindex $entry 2]] ns after the closure, under $hold_target_ns ns"
    }
}
detailed_route -output_drc $drc_file -verbose 1
set final_entries [wire_entries]
puts "Wire entries: $routed_entries after the route, $final_entries after the last route"
if {$final_entries < 0.99 * $routed_entries} {
    error "the wires hold $final_entries entries against $routed_entries after the route: patches were lost"
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The diodes are legalized with every start cell LOCKED.
set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas] > 0} {
    incr antenna_rounds
    set locked [lock_start_cells]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_start_cells
    detailed_route -output_drc $drc_file -verbose 1
}
set router_violations [router_markers $drc_file]

set unrouted {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    write_db [file join $out_dir eco13_3_unrouted.odb]
    error "the detailed route left these ECO nets without wires: $unrouted"
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement -prefix ECO13_FILLER_ $fill_cells
check_placement -verbose
global_connect
check_start_cells
set antenna_violations [check_antennas -report_file [report_file eco13_antennas.txt]]

write_db  [file join $out_dir 6_final.odb]
write_def [file join $out_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $out_dir 6_final.v]

# The scan chains are release 1.2's: the ECO adds no flop and moves no
# scan pin.
set input [open [file join $start_dir 3_2_stitch_scan_chains.txt]]
set chains [read $input]
close $input
set chains [string map [list "Generated by eco/saturation_count.tcl with release 1.2's 6_final.odb." \
    "Generated by eco/saturation_count.tcl with release 1.2's 6_final.odb, and copied unchanged by\n# eco/ring_node_reset.tcl to release 1.3, whose ECO changes no scan flop or link."] $chains]
set output [open [file join $out_dir 3_2_stitch_scan_chains.txt] w]
puts -nonewline $output $chains
close $output

# ---------------------------------------------------------------------------
# Figures after the ECO
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
write_spef [file join $out_dir 6_final.spef]
read_corner_spef [file join $out_dir 6_final.spef]
read_flow_constraints
foreach entry [short_hold_endpoints $hold_target_ns] {
    error "hold at [lindex $entry 1] is [format %.6f [lindex $entry 2]] ns on the final layout, under $hold_target_ns ns"
}

set added {}
set added_fill 0
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
        if {[[$inst getMaster] getName] in $fill_cells} {
            incr added_fill
        } else {
            lappend added [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
}
set removed_cells {}
foreach name [array names start_cell] {
    if {[$block findInst $name] eq "NULL" && [lindex $start_cell($name) 0] ni $fill_cells} {
        lappend removed_cells [list $name [lindex $start_cell($name) 0]]
    }
}

set report [open [report_file eco13_cells.txt] w]
puts $report "# Cells added (without fill)"
foreach entry [lsort -index 0 $added] {
    puts $report [format "added    %-24s %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $report "# Cells removed (without fill)"
foreach entry [lsort -index 0 $removed_cells] {
    puts $report [format "removed  %-24s %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $report "# Shadow gate enables (gate, old enable net, reset net, new AND gate)"
foreach entry $gate_edits {
    puts $report "enable   [join $entry {  }]"
}
puts $report "# Status guard inputs moved (pin, cell, from net, to net)"
foreach entry $guard_edits {
    puts $report "guard    [join $entry {  }]"
}
puts $report "# Delay cells of the hold closure (cell, endpoint, hold slack before at fast)"
foreach entry $delay_cells {
    puts $report "delay    [join $entry {  }]"
}
puts $report "# Nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $report "net      $name"
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file eco13_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [report_file eco13_hold.txt]
report_checks -path_delay min_max -corner slow -digits 3 -through [get_pins {eco13_shadow_enable*/X}] \
    > [report_file eco13_enables_slow.txt]
report_checks -path_delay min -corner fast -digits 3 -through [get_pins {eco13_shadow_enable*/X}] \
    > [report_file eco13_enables_fast.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco13_electrical.txt]

# ---------------------------------------------------------------------------
# Reset ahead of the request at the new gates
# ---------------------------------------------------------------------------

# A ring reset clears the commit request, which opens a shadow gate's load
# term, and shuts the gate through the new AND gate. Both start at the root
# of the node's reset tree. The reset must reach each AND gate's B input
# (latest arrival) before the cleared request reaches its A input through
# the request register's reset and the load logic (earliest arrival), or a
# write beat at that edge could load a shadow register under a pending
# request. The clear arcs of the registers are enabled for this check only.
set race_margin_ns 0.1
set ::sta_preset_clear_arcs_enabled 1
proc point_arrival {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    error "no point $pin on the path"
}
set root_pin "[[$reset_driver getInst] getName]/[[$reset_driver getMTerm] getName]"
set request_pin [$request getName]
set race [open [report_file eco13_enable_race.txt] w]
puts $race "# From the node reset's root $root_pin: the reset's fall at each AND gate's B"
puts $race "# input (max) and the request's clearing at its A input (min), ns, extracted"
puts $race [format "%-6s %-22s %8s %8s %8s" Corner Gate "B fall" "A rise" Margin]
set race_short {}
foreach corner {slow fast} {
    foreach entry $gate_edits {
        set and [lindex $entry 3]
        set paths [find_timing_paths -fall_through [get_pins $root_pin] -fall_through [get_pins $and/B] \
                       -path_delay max -corner $corner]
        if {[llength $paths] == 0} {
            error "no path from $root_pin to $and/B at $corner"
        }
        set path [lindex $paths 0]
        set reset_arrival [expr {[point_arrival $path $and/B] - [point_arrival $path $root_pin]}]
        set paths [find_timing_paths -fall_through [get_pins $root_pin] -through [get_pins $request_pin/RESET_B] \
                       -fall_through [get_pins $request_pin/Q] -rise_through [get_pins $and/A] \
                       -path_delay min -corner $corner]
        if {[llength $paths] == 0} {
            error "no path from $root_pin through $request_pin to $and/A at $corner"
        }
        set path [lindex $paths 0]
        set request_arrival [expr {[point_arrival $path $and/A] - [point_arrival $path $root_pin]}]
        set margin [expr {$request_arrival - $reset_arrival}]
        puts $race [format "%-6s %-22s %8.3f %8.3f %8.3f" $corner $and $reset_arrival $request_arrival $margin]
        if {$margin < $race_margin_ns} {
            lappend race_short "$and $corner [format %.3f $margin]"
        }
    }
}
close $race
set ::sta_preset_clear_arcs_enabled 0
puts [exec cat [report_file eco13_enable_race.txt]]
if {[llength $race_short] > 0} {
    error "the reset reaches these AND gates less than $race_margin_ns ns ahead of the request's clearing: $race_short"
}

stage_report eco13.txt [list \
    [list "Setup WNS, slow, release 1.2" $setup_before ns] \
    [list "Hold WNS, fast, release 1.2" $hold_before ns] \
    [list "Shadow gate enables" [llength $gate_edits] ""] \
    [list "Guard inputs moved" [llength $guard_edits] ""] \
    [list "Cells added, without fill" [llength $added] ""] \
    [list "Cells removed, without fill" [llength $removed_cells] ""] \
    [list "Delay cells of the hold closure" [llength $delay_cells] ""] \
    [list "Fill cells removed" $removed_fill ""] \
    [list "Fill cells added" $added_fill ""] \
    [list "Nets routed again" [dict size $touched] ""] \
    [list "Antenna repair rounds" $antenna_rounds ""] \
    [list "Router DRC markers" $router_violations ""] \
    [list "Antenna violations" $antenna_violations ""]]
puts [exec cat [report_file eco13_cells.txt] | grep -v "^net "]
if {$router_violations > 0 || $antenna_violations > 0} {
    error "ECO routing left $router_violations DRC markers and $antenna_violations antenna violations"
}
set unplanned {}
foreach entry $removed_cells {
    if {[lindex $entry 0] ni [lmap cell $removed_logic {lindex $cell 0}]} {
        lappend unplanned [lindex $entry 0]
    }
}
if {[llength $unplanned] > 0} {
    error "the ECO removed cells other than the flag copy's: $unplanned"
}
