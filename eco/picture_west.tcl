# ---------------------------------------------------------------------------
# picture_west.tcl  Picture of the west pin edge around the sample inputs
# ---------------------------------------------------------------------------
#
# Runs in OpenROAD's GUI (openroad -gui, offscreen), whose highlights only
# the GUI has. Draws PICTURE_DATABASE between x 0 and 120 um and y 690 and
# 830 um, which holds the pins of smp_first, smp_i, smp_q, smp_ready and
# smp_valid, into PICTURE_FILE, with the ECO's port buffers (eco_port_buf_*)
# and their nets highlighted. The supply grid is left out.

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
    if {![string match eco_port_buf_* [$inst getName]]} {
        continue
    }
    incr found
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            gui::highlight_net [$net getName] 1
        }
    }
}
if {$found == 0} {
    puts "Error: no eco_port_buf_* cell in $::env(PICTURE_DATABASE)"
    exit 1
}
save_image -area {0 690 120 830} -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
exit
