# ---------------------------------------------------------------------------
# picture.tcl  Small layout picture of a stage database
# ---------------------------------------------------------------------------

read_db $::env(PICTURE_DATABASE)

# The supply grid is left out so that the cells show.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
