# ============================================================================
# views.tcl  Abstract and timing model of a routed level
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

# One corner is loaded per session. With several, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner    $::env(VIEW_CORNER)
set tag       [dict get $view_corners $corner]
set out_dir   $build_dir/views
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach vt $vt_flavours {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
        read_liberty $file
    }
}
foreach file $macro_libs {
    read_liberty $file
}
foreach partition $partition_masters {
    read_liberty $views_dir/${partition}_$corner.lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port driving cell is left out of the SDC that the model is written
# from. write_timing_model would fold it into every arc, and the top counts
# its own drivers in front of the partition's ports.
set channel [open [dict get $sdc_modes func]]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    error "expected one set_driving_cell in [dict get $sdc_modes func]"
}
set model_sdc $out_dir/${design}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
