# ============================================================================
# clock_image.tcl  Layout picture of the routed clock nets
# ============================================================================

source $::env(FLOW_SETTINGS)

read_db $build_dir/$::env(IMAGE_STAGE).odb

# Only the wires of the clock nets are drawn: the core clock trunk up the
# middle channel and across the band, the nets below the regional gates and
# the top's leaf trees, and the host tree. The partitions show as outlines.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr clock_nets
    }
}
if {!$clock_nets} {
    error "no routed clock net in $::env(IMAGE_STAGE).odb"
}
save_image -width 1400 \
    -display_option {Rows/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Instances/StdCells/* false} \
    $reports_dir/$::env(IMAGE_STAGE)_clock.png
