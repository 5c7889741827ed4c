# ---------------------------------------------------------------------------
# check_flag_fanout.tcl  Core-in-reset flag into one ring register
# ---------------------------------------------------------------------------
#
# rst_n clears the core-in-reset flag (u_core_flag's last stage) at any
# point of the ring period, so the ring node may read the flag only through
# the register core_running_delayed. The flag's fan-out is traced through
# logic cells in the final database to the register, latch and clock gate
# inputs that it reaches. Scan data inputs (SCD) are read only in shift.

read_db $::env(FLAG_DATABASE)
set block [ord::get_db_block]

proc is_sequential {master} {
    return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]
                  || ([string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master])}]
}

# Flag register
set stages {}
foreach inst [$block getInsts] {
    if {[string match {u_core_flag.stage*2*} [$inst getName]]} {
        lappend stages $inst
    }
}
if {[llength $stages] != 1} {
    puts "FLAG FANOUT FAIL: [llength $stages] cells match the flag's last stage"
    exit 1
}
set flag_net [[[lindex $stages 0] findITerm Q] getNet]

# Fan-out through logic
set reached {}
set seen [list $flag_net]
set queue [list $flag_net]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_antenna* $master]} {
            continue
        }
        if {[is_sequential $master] || [[$inst getMaster] isBlock]} {
            lappend reached [list [$inst getName] [[$iterm getMTerm] getName]]
            continue
        }
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && $next ni $seen} {
                lappend seen $next
                lappend queue $next
            }
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend reached [list PORT [[lindex [$net getBTerms] 0] getName]]
    }
}

# Allowed inputs
set register 0
set other {}
foreach entry [lsort -unique $reached] {
    lassign $entry inst pin
    puts "reached  $inst/$pin"
    if {[string match {u_ring_node.core_running_delayed*} $inst] && $pin eq "D"} {
        incr register
    } elseif {$pin ne "SCD"} {
        lappend other "$inst/$pin"
    }
}
if {$register != 1} {
    puts "FLAG FANOUT FAIL: the flag reaches core_running_delayed's D pin $register times"
    exit 1
}
if {[llength $other] > 0} {
    puts "FLAG FANOUT FAIL: the flag reaches [llength $other] more inputs through logic: [join [lrange $other 0 9] {, }]"
    exit 1
}
puts "FLAG FANOUT PASS: the flag reaches core_running_delayed/D and scan data inputs only"
