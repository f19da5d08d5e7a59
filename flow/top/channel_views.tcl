# ============================================================================
# channel_views.tcl  Abstract and timing views of the channel partition
# ============================================================================

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(CHANNEL_DB)

# Drop the port drivers while the SDC is read. write_timing_model would fold
# the driving cell into every arc (about 25 ps), which the top then counts a
# second time behind its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CHANNEL_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHANNEL_SPEF)] && $::env(CHANNEL_SPEF) ne ""} {
    read_spef $::env(CHANNEL_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The model would otherwise carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name trb_channel_$corner -cell_name trb_channel \
    $views_dir/trb_channel_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/trb_channel.lef
}
