# ---------------------------------------------------------------------------
# saturation_count.tcl  Release 1.2 ECO: saturation count on release 1.1
# ---------------------------------------------------------------------------
#
# Reads release 1.1's routed database ($ECO_DIR/6_final.odb) and the cone
# patch that eco/cone_patch.py derived from the patched synthesis netlist
# ($REL12_DIR/cone_patch.tcl), and writes release 1.2's database, DEF,
# netlist, SPEF and scan chain file into $REL12_DIR.
#
# The changed and new registers' fan-in cones of the patched netlist are
# copied in, the old cones' gates left without a load are removed, the new
# cells go to free sites near their logic with every other cell LOCKED, the
# new flops are scan flops on clock leaves of their own domain and are
# stitched into the four chains, and the changed nets are routed again.
# Every step stops with an error when its result is wrong.
#
# Stages, each saved in $REL12_DIR:
#   eco12_1_place.odb  cones copied, dead gates removed, cells placed, scan
#   eco12_2_grt.odb    incremental global route
#   6_final.odb        detailed route, antennas, fill, supplies

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow stage_report.tcl]

set out_dir $::env(REL12_DIR)
file mkdir [file join $out_dir reports] [file join $out_dir logs]

proc report_file {name} {
    return [file join $::env(REL12_DIR) reports $name]
}

set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set scan_master  {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set delay_cell   sg13g2_dlygate4sd3_1
set max_fanout   8
set chain_count  4

# New endpoints get delay cells until their hold slack at fast, on placement
# estimates, reaches this margin. Sign-off's own figure comes from the
# extracted layout.
set hold_margin_ns 0.10

# ---------------------------------------------------------------------------
# Release 1.1's database and timing
# ---------------------------------------------------------------------------

read_db [file join $::env(ECO_DIR) 6_final.odb]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_kit_via_resistance
set_corner_wire_rc

proc read_flow_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_false_path -from [get_cells scan_lockup*]
    set_false_path -through [get_pins scan_lockup*/Q]
}
read_corner_spef [file join $::env(ECO_DIR) 6_final.spef]
read_flow_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join $out_dir cone_patch.tcl]
foreach variable {eco_cells eco_sinks eco_changed} {
    if {![info exists $variable]} {
        error "the cone patch sets no $variable"
    }
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# Netlist names carry plain brackets, the database escapes them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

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

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Cells whose output is a function of their inputs alone
proc is_logic {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    if {[string match sg13g2_dlygate* $name]} {
        return 1
    }
    foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dl* sg13g2_*lgcp* sg13g2_fill* sg13g2_antenna* sg13g2_decap*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# The net of a source pin and every net below it through buffers, and
# through delay cells too where asked
proc buffer_tree {net {with_delay_cells 0}} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set passes [is_buffer $inst]
            if {$with_delay_cells && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                set passes 1
            }
            if {[$iterm isInputSignal] && $passes && [[$iterm getMTerm] getName] eq "A"} {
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

# The net of the tree that is nearest to a place and can take one more load
proc nearest_net {nets place what {prefix eco12_split}} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[input_loads $net] >= $::max_fanout} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set from [centre [$driver getInst]]
        } elseif {[llength [$net getBTerms]] > 0} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            continue
        }
        set d [distance $from $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        return [make_room $nets $place $what $prefix]
    }
    return $best
}

# Where every net of a tree is at the fanout limit, a new buffer on the
# nearest one takes over that net's load nearest to the new cell, and the
# new cell joins the buffer's output.
set split_count 0
proc make_room {nets place what prefix} {
    set best ""
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set d [distance [centre [$driver getInst]] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no net of $what can take another load, and none has a driver to split"
    }
    set moved ""
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set d [distance [centre [$iterm getInst]] $place]
        if {$moved eq "" || $d < $moved_distance} {
            set moved $iterm
            set moved_distance $d
        }
    }
    set block [ord::get_db_block]
    set name "$prefix$::split_count"
    incr ::split_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    lassign [centre [$moved getInst]] x y
    $buffer setLocation [expr {($x + [lindex $place 0]) / 2}] [expr {($y + [lindex $place 1]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    $moved disconnect
    $moved connect $net
    [$buffer findITerm A] connect $best
    lappend ::splits [list $name [$best getName] "[[$moved getInst] getName]/[[$moved getMTerm] getName]" $what]
    puts "ECO split [$best getName]: $name takes [[$moved getInst] getName] for $what"
    return $net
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
set start_chains [file join $::env(ECO_DIR) 3_2_stitch_scan_chains.txt]

# The global router routes again only the nets that change after this
# point, so every edit comes after it.
global_route -start_incremental

# ---------------------------------------------------------------------------
# Old cones of the changed sinks
# ---------------------------------------------------------------------------

# The logic cells that drive each changed sink through logic alone. Those
# that lose every load once the sinks move to the new cones are removed.
set old_cone [dict create]
foreach sink $eco_sinks {
    lassign $sink inst_name pin_name
    if {$inst_name eq "PORT"} {
        error "the cone patch changes output port $pin_name, which this ECO does not support"
    }
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name on $inst_name"
    }
    set queue [list [$iterm getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} {
            continue
        }
        dict set old_cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [$input getNet]
            }
        }
    }
}
puts "ECO old cones: [dict size $old_cone] logic cells"

# ---------------------------------------------------------------------------
# New cells and their places
# ---------------------------------------------------------------------------

# Each new cell goes to the mean place of the start cells and new cells it
# connects to, found by repeated averaging with the start cells held. Clock,
# reset and scan enable pins do not pull, since their sources are far away.
set cell_names {}
foreach entry $eco_cells {
    lassign $entry name master kind pins
    lappend cell_names $name
    set cell_master($name) $master
    set cell_kind($name) $kind
    set cell_pins($name) $pins
}
set net_cells [dict create]
foreach name $cell_names {
    foreach {pin ref} $cell_pins($name) {
        if {[lindex $ref 0] eq "net"} {
            dict lappend net_cells [lindex $ref 1] $name
        }
    }
}
set net_sinks [dict create]
foreach sink $eco_sinks {
    lassign $sink inst_name pin_name ref
    if {[lindex $ref 0] eq "net"} {
        dict lappend net_sinks [lindex $ref 1] [centre [find_inst $inst_name]]
    }
}

set anchors [dict create]
foreach name $cell_names {
    set fixed {}
    set linked {}
    foreach {pin ref} $cell_pins($name) {
        if {$pin in {CLK RESET_B SCE}} {
            continue
        }
        switch [lindex $ref 0] {
            pin {
                lappend fixed [centre [find_inst [lindex $ref 1]]]
            }
            net {
                set net [lindex $ref 1]
                if {[dict exists $net_sinks $net]} {
                    lappend fixed {*}[dict get $net_sinks $net]
                }
                foreach other [dict get $net_cells $net] {
                    if {$other ne $name} {
                        lappend linked $other
                    }
                }
            }
        }
    }
    dict set anchors $name [list $fixed [lsort -unique $linked]]
}

# Start every cell at the mean of all fixed anchors, then average.
set all_fixed {}
dict for {name entry} $anchors {
    lappend all_fixed {*}[lindex $entry 0]
}
if {[llength $all_fixed] == 0} {
    error "the new cells connect to no start cell"
}
set sx 0
set sy 0
foreach point $all_fixed {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
}
foreach name $cell_names {
    set place($name) [list [expr {$sx / [llength $all_fixed]}] [expr {$sy / [llength $all_fixed]}]]
}
for {set round 0} {$round < 50} {incr round} {
    foreach name $cell_names {
        lassign [dict get $anchors $name] fixed linked
        set points $fixed
        foreach other $linked {
            lappend points $place($other)
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set place($name) [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------

# Copied flops become scan flops at once, the scan pins joined below.
set new_cells {}
set new_flops {}
set splits {}
foreach name $cell_names {
    set master_name $cell_master($name)
    if {$cell_kind($name) eq "flop"} {
        set index [lsearch -exact $scan_master $master_name]
        if {$index < 0 || $index % 2} {
            error "new flop $name is a $master_name, which has no scan twin here"
        }
        set master_name [lindex $scan_master [expr {$index + 1}]]
    } elseif {$cell_kind($name) ni {logic tie}} {
        error "new cell $name is a $cell_kind($name) ($master_name), which this ECO does not place"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$block findInst [db_name $name]] ne "NULL"} {
        error "new cell $name already exists in release 1.1"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lassign $place($name) x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set new_inst($name) $inst
    lappend new_cells $inst
    if {$cell_kind($name) eq "flop"} {
        lappend new_flops $name
    }
}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# A reference to a start cell's output or an input port resolves to the net
# of its buffer tree nearest to the new cell.
proc resolve {ref place what} {
    switch [lindex $ref 0] {
        net {
            return [new_net [lindex $ref 1]]
        }
        pin {
            set iterm [[find_inst [lindex $ref 1]] findITerm [lindex $ref 2]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "source [lindex $ref 1]/[lindex $ref 2] of $what has no net"
            }
            return [nearest_net [buffer_tree [$iterm getNet]] $place $what]
        }
        port {
            # Logic joins an input behind its port buffer, never at the pin.
            set bterm [[ord::get_db_block] findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} {
                error "no port [lindex $ref 1] for $what"
            }
            set tree [lrange [buffer_tree [$bterm getNet]] 1 end]
            if {[llength $tree] == 0} {
                error "port [lindex $ref 1] has no buffer for $what to join behind"
            }
            return [nearest_net $tree $place $what]
        }
        const {
            return [list const [lindex $ref 1]]
        }
    }
    error "unknown reference $ref for $what"
}

# Tie cells for constant inputs, one for each new cell that needs one
set tie_count 0
proc tie_net {value inst} {
    set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create [ord::get_db_block] $master "eco12_tie$::tie_count"]
    incr ::tie_count
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ::new_cells $tie
    set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_net"]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    return $net
}

# The clock leaves of a source: the nets of its tree that drive flops
proc clock_leaves {net} {
    set leaves {}
    foreach tree_net [buffer_tree $net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
                lappend leaves $tree_net
                break
            }
        }
    }
    return $leaves
}

set clock_joins {}
foreach name $cell_names {
    set inst $new_inst($name)
    foreach {pin ref} $cell_pins($name) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "no pin $pin on new cell $name ($cell_master($name))"
        }
        if {$cell_kind($name) eq "flop" && $pin eq "CLK"} {
            # Clock leaves of the flop's own clock or clock gate
            switch [lindex $ref 0] {
                pin {
                    set root [[[find_inst [lindex $ref 1]] findITerm [lindex $ref 2]] getNet]
                }
                port {
                    set root [[$block findBTerm [lindex $ref 1]] getNet]
                }
                default {
                    error "new flop $name has clock $ref"
                }
            }
            set leaves [clock_leaves $root]
            if {[llength $leaves] == 0} {
                error "the clock $ref of new flop $name has no leaf"
            }
            set net [nearest_net $leaves $place($name) "the clock of $name" eco12_clock_leaf]
            $iterm connect $net
            lappend clock_joins [list $name [$net getName] [[[driver_of $net] getInst] getName] \
                                     [format %.1f [um [distance $place($name) [centre [[driver_of $net] getInst]]]]]]
            continue
        }
        set net [resolve $ref $place($name) "$name/$pin"]
        if {[lindex $net 0] eq "const"} {
            set net [tie_net [lindex $net 1] $inst]
        }
        $iterm connect $net
    }
}

# Changed sinks of start cells move to the new cones.
foreach sink $eco_sinks {
    lassign $sink inst_name pin_name ref
    set inst  [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [resolve $ref [centre $inst] "$inst_name/$pin_name"]
    if {[lindex $net 0] eq "const"} {
        set net [tie_net [lindex $net 1] $inst]
    }
    $iterm disconnect
    $iterm connect $net
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------

# Cells of the old cones left without a load are removed, repeatedly, with
# the antenna diodes on the nets that no longer join anything. Those nets
# are destroyed only once the incremental global route has ended: destroyed
# inside it, one was left in the router's list of changed nets and the
# router crashed on it.
set removed {}
set dead_nets {}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $old_cone {
        if {$name in $removed} {
            continue
        }
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
                set loads [expr {$loads + [input_loads [$iterm getNet]]}]
                foreach load [[$iterm getNet] getITerms] {
                    if {[string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
                        incr loads -1
                    }
                }
            }
        }
        if {$loads > 0} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed $name
        set removed_master($name) [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        foreach net [concat $outputs $inputs] {
            set others 0
            foreach iterm [$net getITerms] {
                if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                incr others
            }
            if {$others == 0 && [llength [$net getBTerms]] == 0 && $net ni $dead_nets} {
                foreach iterm [$net getITerms] {
                    lappend removed [[$iterm getInst] getName]
                    set removed_master([[$iterm getInst] getName]) [[[$iterm getInst] getMaster] getName]
                    odb::dbInst_destroy [$iterm getInst]
                }
                lappend dead_nets $net
            }
        }
        set changed 1
    }
}
puts "ECO removed [llength $removed] cells of the old cones"

# Every new cell input must be driven, and every new output must load.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
                error "new cell input $pin is not connected"
            }
            continue
        }
        if {[$iterm isInputSignal] && [driver_of $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
            error "new cell input $pin is on net [$net getName], which has no driver"
        }
    }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Release 1.1's chains, from its scan chain file, as lists of flop names
# (netlist names) with their clocks, and the lockup latches
set chain_flops [dict create]
set chain_clock [dict create]
set file [open $start_chains]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        chain {
            dict set chain_flops [lindex $fields 1] {}
        }
        flop {
            lassign $fields - chain position clock name
            if {$position != [llength [dict get $chain_flops $chain]] + 1} {
                error "scan chain file: chain $chain position $position out of order"
            }
            dict lappend chain_flops $chain $name
            dict set chain_clock $name $clock
        }
    }
}
close $file
if {[dict size $chain_flops] != $chain_count} {
    error "release 1.1's scan chain file has [dict size $chain_flops] chains"
}

# The scan link after a flop: the SCD pin, lockup latch D or scan output
# buffer input that its Q reaches through buffers and hold delay cells.
proc scan_successor {inst} {
    set found {}
    foreach net [buffer_tree [[$inst findITerm Q] getNet] 1] {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {($pin eq "SCD" && [is_scan_flop $load])
                    || ($pin eq "D" && [string match scan_lockup* [$load getName]])
                    || ($pin eq "A" && [string match scan_output* [$load getName]])} {
                lappend found $iterm
            }
        }
    }
    if {[llength $found] != 1} {
        error "flop [$inst getName] has [llength $found] scan successors"
    }
    return [lindex $found 0]
}

proc scan_predecessor_net {inst} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
        error "flop [$inst getName] has no scan input"
    }
    return $net
}

# Scan pins whose link changes, for the hold check below
set scan_endpoints {}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend ::scan_endpoints "[[$iterm getInst] getName]/SCD"
    }
}

# Scan enable: the net of the nearest start flop's SCE with room for a load
set enable_nets {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [info exists start_cell([$inst getName])]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
            lappend enable_nets $net
        }
    }
}
set enable_nets [lsort -unique $enable_nets]
foreach name $new_flops {
    set net [nearest_net $enable_nets $place($name) "scan enable of $name"]
    [$new_inst($name) findITerm SCE] connect $net
}

# New flops join in units: a synchronizer's first stage with its second.
set units {}
set in_unit {}
foreach name $new_flops {
    if {[string match *.first_stage* $name]} {
        set second ""
        foreach iterm [[[$new_inst($name) findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
                set second [string map {\\ {}} [$load getName]]
            }
        }
        if {$second eq "" || $second ni $new_flops} {
            error "new synchronizer stage $name has no new second stage"
        }
        lappend units [list $name $second]
        lappend in_unit $name $second
    }
}
foreach name $new_flops {
    if {$name ni $in_unit} {
        lappend units [list $name]
    }
}

proc flop_clock {name} {
    set root [[[find_inst $name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$root getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $root]
        if {$driver eq "NULL"} {
            return unclocked
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set root [$input getNet]
    }
    return unclocked
}

# A unit goes after the nearest flop of its clock in the chosen chain, but
# never between a synchronizer's stages or ahead of a lockup latch. Ring
# clock flops join the ring clock segment of the last chain; core flops join
# the shortest chain.
proc insertion_point {chain clock place} {
    set best ""
    set best_distance 0
    set flops [dict get $::chain_flops $chain]
    foreach name $flops {
        if {[dict get $::chain_clock $name] ne $clock || [string match *.first_stage* $name]} {
            continue
        }
        set successor [scan_successor [find_inst $name]]
        if {[string match scan_lockup* [[$successor getInst] getName]]} {
            continue
        }
        set d [distance $place [centre [find_inst $name]]]
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    return $best
}

set insertions {}
foreach unit $units {
    set clock [flop_clock [lindex $unit 0]]
    if {$clock eq "unclocked"} {
        error "new flop [lindex $unit 0] has no clock port above it"
    }
    foreach name $unit {
        dict set chain_clock $name $clock
    }
    if {$clock eq "ring_clk"} {
        set chain [expr {$chain_count - 1}]
    } else {
        set chain 0
        for {set c 1} {$c < $chain_count} {incr c} {
            if {[llength [dict get $chain_flops $c]] < [llength [dict get $chain_flops $chain]]} {
                set chain $c
            }
        }
    }
    set after [insertion_point $chain $clock $place([lindex $unit 0])]
    if {$after eq ""} {
        error "no place for [lindex $unit 0] in chain $chain"
    }
    set successor [scan_successor [find_inst $after]]
    set link_net [$successor getNet]
    set previous_net $link_net
    foreach name $unit {
        [$new_inst($name) findITerm SCD] connect $previous_net
        set previous_net [[$new_inst($name) findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[string map {[ _ ] _ . _ $ _} $name]_q"]
            [$new_inst($name) findITerm Q] connect $previous_net
        }
    }
    move_pin $successor $previous_net
    set flops [dict get $chain_flops $chain]
    set index [lsearch -exact $flops $after]
    dict set chain_flops $chain [linsert $flops [expr {$index + 1}] {*}$unit]
    lappend insertions [list $chain $after $unit]
}

# Chains are balanced by moving flops across the boundary of neighbouring
# chains, whose ends lie next to each other on the south edge: chain c ends
# in the east of its strip, where chain c + 1 starts.
proc chain_length {chain} {
    return [llength [dict get $::chain_flops $chain]]
}

proc unit_boundary {flops count from_start} {
    # Keep synchronizer stages together: grow the count past a first stage.
    if {$from_start} {
        while {$count < [llength $flops] && [string match *.first_stage* [lindex $flops [expr {$count - 1}]]]} {
            incr count
        }
    } else {
        while {$count < [llength $flops]
               && [string match *.first_stage* [lindex $flops [expr {[llength $flops] - $count - 1}]]]} {
            incr count
        }
    }
    return $count
}

set total 0
for {set c 0} {$c < $chain_count} {incr c} {
    incr total [chain_length $c]
}
set shifts {}
for {set c [expr {$chain_count - 2}]} {$c >= 0} {incr c -1} {
    # Flops that chains c + 1 and above hold beyond their share
    set above 0
    set share 0
    for {set d [expr {$c + 1}]} {$d < $chain_count} {incr d} {
        incr above [chain_length $d]
        incr share [expr {($total + $chain_count - 1 - $d) / $chain_count}]
    }
    set excess [expr {$above - $share}]
    if {$excess == 0} {
        continue
    }
    set next [expr {$c + 1}]
    set out_buffer [[$block findInst "scan_output$c"] findITerm A]
    set out_net [$out_buffer getNet]
    set in_net  [scan_predecessor_net [find_inst [lindex [dict get $chain_flops $next] 0]]]
    if {$excess > 0} {
        # The first flops of chain c + 1 go to the end of chain c.
        set flops [dict get $chain_flops $next]
        set count [unit_boundary $flops $excess 1]
        set moved [lrange $flops 0 [expr {$count - 1}]]
        set first [find_inst [lindex $moved 0]]
        set successor [scan_successor [find_inst [lindex $moved end]]]
        set cut_net [$successor getNet]
        move_pin [$first findITerm SCD] $out_net
        move_pin $out_buffer $cut_net
        move_pin $successor $in_net
        dict set chain_flops $c [concat [dict get $chain_flops $c] $moved]
        dict set chain_flops $next [lrange $flops $count end]
    } else {
        # The last flops of chain c go to the start of chain c + 1.
        set flops [dict get $chain_flops $c]
        set count [unit_boundary $flops [expr {-$excess}] 0]
        set keep [expr {[llength $flops] - $count}]
        set moved [lrange $flops $keep end]
        set first [find_inst [lindex $moved 0]]
        set cut_net [scan_predecessor_net $first]
        set next_first [find_inst [lindex [dict get $chain_flops $next] 0]]
        move_pin [$first findITerm SCD] $in_net
        move_pin $out_buffer $cut_net
        move_pin [$next_first findITerm SCD] $out_net
        dict set chain_flops $next [concat $moved [dict get $chain_flops $next]]
        dict set chain_flops $c [lrange $flops 0 [expr {$keep - 1}]]
    }
    foreach name $moved {
        if {[dict get $chain_clock $name] ne "clk"} {
            error "balancing would move $name of clock [dict get $chain_clock $name] to another chain"
        }
    }
    lappend shifts [list $c $next $excess $count]
}

foreach name $new_flops {
    foreach pin {SCD SCE CLK RESET_B D} {
        set iterm [$new_inst($name) findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "new flop $name has no $pin connection"
        }
    }
}

# ---------------------------------------------------------------------------
# Fanout of the new nets
# ---------------------------------------------------------------------------

# The patch looks through the synthesis buffers, so a new net can have
# more loads than the fanout limit allows, and a new flop's output gains its
# scan load. Its loads are split along x into
# groups, each behind a buffer at the group's mean place, until the driver
# has at most the limit.
set fanout_buffer sg13g2_buf_4
set fanout_count 0
set fanout_buffers {}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc split_fanout {net} {
    set loads [net_loads $net]
    set count [llength $loads]
    if {$count <= $::max_fanout} {
        return
    }
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list {*}[centre [$iterm getInst]] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {min($::max_fanout, ($count + $::max_fanout - 1) / $::max_fanout)}]
    set size [expr {($count + $groups - 1) / $groups}]
    set block [ord::get_db_block]
    for {set first 0} {$first < $count} {incr first $size} {
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        set sx 0
        set sy 0
        foreach entry $group {
            incr sx [lindex $entry 0]
            incr sy [lindex $entry 1]
        }
        set name "eco12_fanout$::fanout_count"
        incr ::fanout_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::fanout_buffer] $name]
        $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend ::new_cells $buffer
        set out [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $out
        foreach entry $group {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        lappend ::fanout_buffers [list $name [$net getName] [llength $group]]
        split_fanout $out
    }
    split_fanout $net
}

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            split_fanout [$iterm getNet]
        }
    }
}
puts "ECO fanout buffers: [llength $fanout_buffers]"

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
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

proc check_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists ::start_cell($name)]
                && $::start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            error "start cell $name moved or changed in the ECO"
        }
    }
}
check_start_cells

set moved_report {}
foreach name $cell_names {
    set d [um [distance $place($name) [centre $new_inst($name)]]]
    lappend moved_report [list $name $d]
}

# ---------------------------------------------------------------------------
# Hold at the new and changed endpoints
# ---------------------------------------------------------------------------

# On placement estimates for the new nets. A delay cell goes in front of
# each endpoint short of the margin, next to it.
estimate_parasitics -placement
set endpoints {}
foreach name $new_flops {
    lappend endpoints "[db_name $name]/D" "[db_name $name]/SCD"
}
foreach sink $eco_sinks {
    lappend endpoints "[db_name [lindex $sink 0]]/[lindex $sink 1]"
}
lappend endpoints {*}$scan_endpoints
set endpoints [lsort -unique $endpoints]

proc hold_slack {pin} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set delay_cells {}
for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach pin $endpoints {
        set slack [hold_slack $pin]
        if {$slack ne "" && $slack < $hold_margin_ns} {
            lappend short [list $pin $slack]
        }
    }
    if {[llength $short] == 0} {
        break
    }
    foreach entry $short {
        lassign $entry pin slack
        set index [llength $delay_cells]
        set inst_name [get_full_name [get_property [get_pins $pin] instance]]
        set loc [centre [$block findInst $inst_name]]
        set created [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
                         -location [list [um [lindex $loc 0]] [um [lindex $loc 1]]] \
                         -buffer_name "eco12_hold$index" -net_name "eco12_hold$index\_net"]
        set inst [$block findInst [get_full_name $created]]
        if {$inst eq "NULL"} {
            error "insert_buffer made no delay cell at $pin"
        }
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        lappend delay_cells [list [$inst getName] $pin [format %.3f $slack]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_start_cells
    estimate_parasitics -placement
}
foreach pin $endpoints {
    set slack [hold_slack $pin]
    if {$slack ne "" && $slack < 0} {
        error "hold at $pin is [format %.3f $slack] ns after the delay cells"
    }
}
check_placement -verbose
write_db [file join $out_dir eco12_1_place.odb]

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
puts "ECO nets to route: [dict size $touched]"
global_route -end_incremental
foreach net $dead_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        error "dead net [$net getName] has gained a connection"
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
write_db [file join $out_dir eco12_2_grt.odb]

set drc_file [report_file eco12_drc.rpt]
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

# The diodes are legalized with every start cell LOCKED: left free, the
# legalizer moved a start cell aside for one in a trial.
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
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    write_db [file join $out_dir eco12_3_unrouted.odb]
    error "the detailed route left these ECO nets without wires: $unrouted"
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement -prefix ECO12_FILLER_ $fill_cells
check_placement -verbose
global_connect
check_start_cells
set antenna_violations [check_antennas -report_file [report_file eco12_antennas.txt]]

write_db  [file join $out_dir 6_final.odb]
write_def [file join $out_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $out_dir 6_final.v]

# ---------------------------------------------------------------------------
# Scan chain file
# ---------------------------------------------------------------------------

# Release 1.1's file with the new order: its header, then the chains. The
# lockup latches stay where the clock changes.
set input [open $start_chains]
set header {}
foreach line [split [read $input] \n] {
    if {[regexp {^(chain|flop|lockup)\s} $line]} {
        break
    }
    lappend header $line
}
close $input
set header [string map [list "Generated by flow/stitch.tcl with 3_2_stitch.odb." \
    "Generated by eco/saturation_count.tcl with release 1.2's 6_final.odb."] [join $header \n]]
set chain_file [open [file join $out_dir 3_2_stitch_scan_chains.txt] w]
puts $chain_file [string trimright $header]
set lockup_names [dict create]
foreach inst [$block getInsts] {
    if {[string match scan_lockup*_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
        set d [[$inst findITerm D] getNet]
        dict set lockup_names [$d getName] [$inst getName]
    }
}
set chain_report {}
for {set c 0} {$c < $chain_count} {incr c} {
    set flops [dict get $chain_flops $c]
    puts $chain_file ""
    puts $chain_file [format "%-7s %d %s %s %d %d" chain $c "scan_in\[$c\]" "scan_out\[$c\]" [llength $flops] 0]
    set position 0
    set lockups 0
    foreach name $flops {
        incr position
        set clock [dict get $chain_clock $name]
        puts $chain_file [format "%-7s %d %5d %-8s %s" flop $c $position $clock $name]
        set successor [scan_successor [find_inst $name]]
        if {[string match scan_lockup* [[$successor getInst] getName]]} {
            puts $chain_file [format "%-7s %d %5d %-8s %s" lockup $c $position $clock [[$successor getInst] getName]]
            incr lockups
        }
    }
    lappend chain_report [list $c [llength $flops] $lockups]
}
close $chain_file

# ---------------------------------------------------------------------------
# Figures after the ECO
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
write_spef [file join $out_dir 6_final.spef]
read_corner_spef [file join $out_dir 6_final.spef]
read_flow_constraints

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

set report [open [report_file eco12_cells.txt] w]
puts $report "# Cells added (without fill)"
foreach entry [lsort -index 0 $added] {
    puts $report [format "added    %-24s %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $report "# Cells removed (without fill)"
foreach entry [lsort -index 0 $removed_cells] {
    puts $report [format "removed  %-24s %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $report "# Clock leaves of the new flops (flop, leaf net, leaf driver, um from the flop's first place)"
foreach entry $clock_joins {
    puts $report "clock    [join $entry {  }]"
}
puts $report "# Split nets at the fanout limit (buffer, net, load moved behind it, for)"
foreach entry $splits {
    puts $report "split    [join $entry {  }]"
}
puts $report "# Fanout buffers (buffer, net, loads behind it)"
foreach entry $fanout_buffers {
    puts $report "fanout   [join $entry {  }]"
}
puts $report "# Delay cells (cell, endpoint, hold slack before at fast on placement estimates)"
foreach entry $delay_cells {
    puts $report "delay    [join $entry {  }]"
}
puts $report "# Scan insertions (chain, after flop, new flops)"
foreach entry $insertions {
    puts $report "scan     [lindex $entry 0]  [lindex $entry 1]  [join [lindex $entry 2] { }]"
}
puts $report "# Chain balance moves (from chain, to chain, excess, flops moved)"
foreach entry $shifts {
    puts $report "balance  [join $entry {  }]"
}
puts $report "# Chains (chain, flops, lockup latches)"
foreach entry $chain_report {
    puts $report "chain    [join $entry {  }]"
}
puts $report "# Nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $report "net      $name"
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [report_file eco12_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [report_file eco12_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco12_electrical.txt]

set lengths [lmap entry $chain_report {lindex $entry 1}]
stage_report eco12.txt [list \
    [list "Setup WNS, slow, release 1.1" $setup_before ns] \
    [list "Hold WNS, fast, release 1.1" $hold_before ns] \
    [list "Changed sinks of start cells" [llength $eco_sinks] ""] \
    [list "Old cone logic cells" [dict size $old_cone] ""] \
    [list "Cells added, without fill" [llength $added] ""] \
    [list "Cells removed, without fill" [llength $removed_cells] ""] \
    [list "New flops" [llength $new_flops] ""] \
    [list "Delay cells" [llength $delay_cells] ""] \
    [list "Fanout buffers" [llength $fanout_buffers] ""] \
    [list "Chain lengths" [join $lengths /] ""] \
    [list "Fill cells removed" $removed_fill ""] \
    [list "Fill cells added" $added_fill ""] \
    [list "Nets routed again" [dict size $touched] ""] \
    [list "Antenna repair rounds" $antenna_rounds ""] \
    [list "Router DRC markers" $router_violations ""] \
    [list "Antenna violations" $antenna_violations ""]]
puts [exec cat [report_file eco12_cells.txt] | grep -v "^net "]
if {$router_violations > 0 || $antenna_violations > 0} {
    error "ECO routing left $router_violations DRC markers and $antenna_violations antenna violations"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    error "scan chains are unbalanced: [join $lengths /]"
}
