# ============================================================================
# save_image.tcl  Layout picture of a stage database
# ============================================================================

source $::env(FLOW_SETTINGS)

set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb
save_image -width 1400 \
    -display_option {Rows/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $reports_dir/$stage.png
