# ---------------------------------------------------------------------------
# place.tcl  Global and detailed placement with timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_5_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every endpoint must be constrained before the placer times the design.
# The scan data and enable pins stay tied until the chains are stitched
# after global placement, so they are the only endpoints let through.
sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning: There are *" $pin] || [regexp {/SC[DE]$} $pin]} {
        continue
    }
    lappend unconstrained $pin
}
if {[llength $unconstrained] > 0} {
    error "unconstrained endpoints: [lrange $unconstrained 0 19]"
}

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------

# Registers keep their RTL names, so a unit is found by its register names.
# A region keeps every other cell out during global placement, so each
# group also takes the combinational cells that feed its own registers and
# nothing else.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# Combinational cells in the fan-in of the given register input pins
proc fanin_cone {iterms} {
    set cone [dict create]
    set pending $iterms
    while {[llength $pending] > 0} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $cone $inst] || [is_register $inst]} {
                continue
            }
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
    return $cone
}

proc register_inputs {registers} {
    set iterms {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked]} {
                lappend iterms $iterm
            }
        }
    }
    return $iterms
}

# Registers by group: clock root, pipeline, and the rest
set groups {clock_root pipeline rest}
set guided {clock_root pipeline}
set patterns(clock_root) {{^u_sequencer\.} {^u_[a-z]+_gate\.u_cell$}}
set patterns(pipeline)   {{^u_buffer\.} {^u_writer\.} {^u_rotator\.} {^u_fft\.} {^u_corrector\.}}
foreach group $groups {
    set registers($group) {}
}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set found rest
    foreach group $guided {
        foreach pattern $patterns($group) {
            if {[regexp $pattern [$inst getName]]} {
                set found $group
            }
        }
    }
    lappend registers($found) $inst
}

set rest_inputs [register_inputs $registers(rest)]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match beam_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            lappend rest_inputs $iterm
        }
    }
}
set cone(rest)       [fanin_cone $rest_inputs]
foreach group $guided {
    set cone($group) [fanin_cone [register_inputs $registers($group)]]
}

proc create_guide {name boxes members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "Region $name holds [llength $members] instances"
    return $region
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach group $guided {
    set members($group) $registers($group)
    set others [lsearch -inline -all -not -exact $groups $group]
    dict for {inst flag} $cone($group) {
        set shared 0
        foreach other $others {
            if {[dict exists $cone($other) $inst]} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            lappend members($group) $inst
        }
    }
}

# ---------------------------------------------------------------------------
# Region outlines
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set north_row_bottom [$core yMax]
set south_row_top    [$core yMin]
set strip_west       [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set strip_west [expr {max($strip_west, [$box xMax] + [[$inst getHalo] xMax])}]
        if {[$inst getOrient] eq "R0"} {
            set north_row_bottom [expr {min($north_row_bottom, [$box yMin] - [[$inst getHalo] yMin])}]
        } else {
            set south_row_top [expr {max($south_row_top, [$box yMax] + [[$inst getHalo] yMax])}]
        }
    }
}

# The root gate enables come from sequencer registers and have about one
# insertion delay less than a period, so the sequencer and the five root
# gates stand in 300 x 200 um north of the clk pin, which is the first
# port east of the south SRAM row.
set regions [list [create_guide clock_root \
    [list [list $strip_west [$core yMin] [expr {$strip_west + [microns 300]}] [expr {[$core yMin] + [microns 200]}]]] \
    $members(clock_root)]]

# The read merge and the pipeline occupy the whole channel between the SRAM
# rows and the strip east of them, next to the beam pins. The region is one
# rectangle clear of the macros, which the placer needs. A region that began
# 900 um west of the SRAM rows' east end (run F1) packed the pipeline into
# the east 1,450 um of the channel, far above the placement density, and the
# first detailed route detoured nets there, which cost up to 1.4 ns of setup.
# The region keeps every other cell out, so the whole buffer (writer,
# capture registers and read merge) belongs to it too: left outside, the
# capture registers were pushed to the strip east of the SRAM rows, up to
# 2,000 um from their banks' data pins. A region of the writer's own beside
# the sample pins put 1,900 um between it and the sequencer, and a 22-level
# path from smp_valid to the sequencer's clock enables missed by 3.1 ns.
lappend regions [create_guide pipeline \
    [list [list [$core xMin] $south_row_top [$core xMax] $north_row_bottom]] \
    $members(pipeline)]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The timing-driven placer's own repair stopped with RSZ-2008 ("wire step
# options empty") on the 502-load core reset net once the pipeline region
# spanned the whole channel. Nets of over 300 loads are therefore held out
# of it, and the repair after global placement buffers them.
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getITerms]] > 300} {
        lappend wide_nets [$net getName]
    }
}
puts "Nets held out of the placer's repair: [llength $wide_nets]"
foreach name $wide_nets {
    set_dont_touch [get_nets $name]
}
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
foreach name $wide_nets {
    unset_dont_touch [get_nets $name]
}

# The regions only guide global placement. Repair buffers join no group,
# so the regions are dropped before repair and legalization, which move
# cells only locally.
foreach region $regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# SRAM tie cells
# ---------------------------------------------------------------------------

# The SRAMs' held inputs (BIST port, bit mask, delay select) each have a tie
# cell of their own. The placer leaves them wherever the netlist pulls, and
# a long tie net breaks the antenna rule at the macro pin, whose abstract
# gives no gate area. Each tie goes just outside the halo, facing its pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_ties 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set tie [$driver getInst]
            if {![$driver isOutputSignal] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                continue
            }
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$tie getMaster] getWidth] / 2}]
            if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
                set y [expr {[$box yMin] - [$halo yMin] - 2 * $row_height}]
            } else {
                set y [expr {[$box yMax] + [$halo yMax] + $row_height}]
            }
            $tie setLocation $x $y
            incr moved_ties
        }
    }
}
puts "SRAM tie cells placed beside their pins: $moved_ties"

# ---------------------------------------------------------------------------
# Capture registers
# ---------------------------------------------------------------------------

# Each SRAM data output drives one capture register. Inside the pipeline
# region the placer left them up to 240 um from their pins (run F2), and the
# longest of those nets loaded an SRAM output with 60.5 of its 64 fF. A
# region of their own along the pins (run P12) drew the placer away from
# F2's pipeline and cost 1.2 ns of setup in the FFT. Each register is
# therefore moved after global placement to its pin, in the third or fourth
# row outside the halo, with its tie cells beside it in the fifth row.
# Legalization then shifts them only locally. The bank's capture clock gate
# stays where the placer put it, in the channel. Moving it beside its
# registers (run P13) changed no clock arrival.
proc move_beside {inst x y} {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
}
set moved_captures 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box  [$macro getBBox]
    set halo [$macro getHalo]
    if {[$macro getOrient] eq "R0"} {
        set row_y [list [expr {[$box yMin] - [$halo yMin] - 3 * $row_height}] \
                        [expr {[$box yMin] - [$halo yMin] - 4 * $row_height}] \
                        [expr {[$box yMin] - [$halo yMin] - 5 * $row_height}]]
    } else {
        set row_y [list [expr {[$box yMax] + [$halo yMax] + 2 * $row_height}] \
                        [expr {[$box yMax] + [$halo yMax] + 3 * $row_height}] \
                        [expr {[$box yMax] + [$halo yMax] + 4 * $row_height}]]
    }
    set pin_xs {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        lappend pin_xs $x
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $macro || ![is_register $register]} {
                continue
            }
            set y [lindex $row_y [expr {[llength $pin_xs] % 2}]]
            move_beside $register $x $y
            incr moved_captures
            foreach input [$register getITerms] {
                set input_net [$input getNet]
                if {![$input isInputSignal] || $input_net eq "NULL"} {
                    continue
                }
                set driver [$input_net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                if {[string match sg13g2_tie* [[$source getMaster] getName]] && [llength [$input_net getITerms]] == 2} {
                    move_beside $source $x [lindex $row_y 2]
                }
            }
        }
    }
}
puts "Capture registers moved to their SRAM pins: $moved_captures"
if {$moved_captures != 256} {
    error "expected 256 capture registers"
}

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------

# Every switching port gets its own buffer beside the pin. buffer_ports
# leaves out an input whose net the placer's repair has already buffered;
# where that left the port with more than one load, one buffer beside the
# pin takes them all.
estimate_parasitics -placement
buffer_ports
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] < 2} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
        -buffer_name port_buffer_ -net_name port_net_
    incr port_buffers
}
puts "Ports given a buffer after buffer_ports: $port_buffers"
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Setup is repaired at the slow corner with the derates and uncertainty of
# the SDC in place. Hold waits for the clock tree, because ideal clocks
# leave out the skew that decides it.
estimate_parasitics -placement
set setup_before_repair [worst_slack -max -corner slow]
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set cells 0
set cell_area  0.0
set macro_area 0.0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set synthesized_gates [[odb::dbIntProperty_find $block synthesized_clock_gates] getValue]

set report [open [report_file place.txt] w]
puts $report [format "%-34s %12.3f ns" "Setup WNS before repair, slow" $setup_before_repair]
puts $report [format "%-34s %12.3f ns" "Setup WNS, slow" [worst_slack -max -corner slow]]
puts $report [format "%-34s %12.3f ns" "Setup TNS, slow" [total_negative_slack -max -corner slow]]
puts $report [format "%-34s %12.3f ns" "Hold WNS, fast" [worst_slack -min -corner fast]]
puts $report [format "%-34s %12.3f ns" "Hold TNS, fast" [total_negative_slack -min -corner fast]]
puts $report [format "%-34s %12d" "Standard cells" $cells]
puts $report [format "%-34s %12.1f um2" "Standard-cell area" $cell_area]
puts $report [format "%-34s %12.2f %%" "Utilization, cells and macros" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %12d of %d" "Clock gates" $clock_gates $synthesized_gates]
close $report
puts [exec cat [report_file place.txt]]

# Worst setup paths with their logic depth, the cells between the launching
# and the capturing register. Path pins run from the endpoint back.
set report [open [report_file place_paths.txt] w]
puts $report [format "%-9s %-6s %-60s %s" Slack Depth Startpoint Endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set start [$start_pin instance]
    set stages {}
    foreach pin [lrange [$path pins] 1 end] {
        if {$pin eq $start_pin} {
            break
        }
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne $start && [lsearch -exact $stages $inst] < 0} {
            lappend stages $inst
        }
    }
    puts $report [format "%-9.3f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] [llength $stages] \
        [get_full_name $start_pin] [get_full_name [$path_end pin]]]
}
close $report

# Where each unit landed
set report [open [report_file place_units.txt] w]
foreach unit {u_writer u_buffer u_sequencer u_rotator u_fft u_corrector u_ring_node} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            set location [$inst getLocation]
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
            incr count
        }
    }
    puts $report [format "%-14s %8d cells, centre %8.1f %8.1f um" $unit $count \
        [expr {$x / max($count, 1) / $dbu}] [expr {$y / max($count, 1) / $dbu}]]
}
close $report
puts [exec cat [report_file place_units.txt]]

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > [report_file place_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -digits 3 > [report_file place_hold.txt]

if {$clock_gates != $synthesized_gates} {
    error "placement lost clock gates: $clock_gates of $synthesized_gates remain"
}

# Every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_place.odb

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The supply grid is left out so that the cells show.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [report_file place.png]
