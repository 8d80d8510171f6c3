# ==========================================================================
# picture.tcl  Layout picture with macros, pins and blockages
# ==========================================================================

read_db $::env(ODB_FILE)

save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_FILE)
