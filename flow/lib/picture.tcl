source flow/lib/picture_layout.tcl

# the grid hides the cells, so supply nets are left out of the picture
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_FILE)
