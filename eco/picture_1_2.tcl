# ---------------------------------------------------------------------------
# picture_1_2.tcl  Picture of the cells that an ECO added
# ---------------------------------------------------------------------------
#
# Runs in OpenROAD's GUI (openroad -gui, offscreen), whose highlights only
# the GUI has. Draws the area where most of the cells that the ECO added
# stand, as its cell report lists them (PICTURE_CELLS), from
# PICTURE_DATABASE into PICTURE_FILE, with the added cells highlighted. The
# nets are left out.

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(PICTURE_CELLS)]
set names {}
foreach line [split [read $report] \n] {
    if {[regexp {^added\s+\S+\s+(\S+)$} $line -> name]} {
        lappend names $name
    }
}
close $report

set centres {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Error: added cell $name is not in $::env(PICTURE_DATABASE)"
        exit 1
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $names] == 0} {
    puts "Error: the cell report names no added cell"
    exit 1
}

# The window holds the added cells within 250 um of their median place,
# which is where most of them stand, with a margin of 20 um.
set xs [lsort -integer [lmap centre $centres {lindex $centre 0}]]
set ys [lsort -integer [lmap centre $centres {lindex $centre 1}]]
set middle [expr {[llength $xs] / 2}]
set mx [lindex $xs $middle]
set my [lindex $ys $middle]
set reach [expr {250 * $dbu}]
set inside {}
foreach centre $centres {
    if {abs([lindex $centre 0] - $mx) <= $reach && abs([lindex $centre 1] - $my) <= $reach} {
        lappend inside $centre
    }
}
set margin [expr {20 * $dbu}]
set area [list \
    [expr {([tcl::mathfunc::min {*}[lmap c $inside {lindex $c 0}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}[lmap c $inside {lindex $c 1}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap c $inside {lindex $c 0}]] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap c $inside {lindex $c 1}]] + $margin) / double($dbu)}]]
puts "Picture area $area um, [llength $inside] of [llength $names] added cells"
save_image -area $area -width 1000 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_FILE)
exit
