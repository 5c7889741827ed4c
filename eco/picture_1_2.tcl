# ---------------------------------------------------------------------------
# picture_1_2.tcl  Picture of the cells that release 1.2 added
# ---------------------------------------------------------------------------
#
# Runs in OpenROAD's GUI (openroad -gui, offscreen), whose highlights only
# the GUI has. Draws the area around the cells that the ECO added, as its
# cell report lists them (PICTURE_CELLS), from PICTURE_DATABASE into
# PICTURE_FILE, with the added cells highlighted. The supply grid is left
# out.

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

set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Error: added cell $name is not in $::env(PICTURE_DATABASE)"
        exit 1
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
if {[llength $names] == 0} {
    puts "Error: the cell report names no added cell"
    exit 1
}

# The added cells with a margin of 20 um
set margin [expr {20 * $dbu}]
set area [list \
    [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "Picture area $area um, [llength $names] added cells"
save_image -area $area -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
exit
