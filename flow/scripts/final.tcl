# ============================================================================
# final.tcl  Fill, final database, netlist, parasitics and GDS
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

# The last ECO round's database: eco, the round that a level's settings
# name in eco_last_stage, or the stage that FINAL_FROM names (the top's
# last stage, eco_trim.tcl, which is not a round of eco.tcl)
if {[info exists ::env(FINAL_FROM)]} {
    set final_from $::env(FINAL_FROM)
} else {
    set final_from [expr {[info exists eco_last_stage] ? $eco_last_stage : "eco"}]
}
open_routing_stage $build_dir/$final_from.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_masters
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# The netlist leaves out cells that have no signal pins (taps and fill).
proc physical_only_masters {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend names [$master getName]
        }
    }
    return [lsort -unique $names]
}

write_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one extraction corner. Its SPEF is read for each timing
# corner, since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/final.spef
}
read_built_clock_sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# report_stage counts fill as cells, so the utilization without it is added.
set fill_area 0.0
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill_count
        set fill_area [expr {$fill_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
set census [cell_census]
set core [[ord::get_db_block] getCoreArea]
set used [expr {[dict get $census cell_area] - $fill_area + [dict get $census tap_area] + [dict get $census macro_area]}]
set utilization [expr {100.0 * $used / ([to_um [$core dx]] * [to_um [$core dy]])}]

report_stage final
report_routing_stage final [list \
    "fill cells" $fill_count \
    "utilization without fill (%)" [format %.1f $utilization]]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout takes a relative LEF path in the technology file from the folder of
# the DEF, and a wrong one drops the vias with no more than a warning. The
# run-time copy of the platform's file names every LEF by its full path.
set channel [open $layout_tech]
set tech [read $channel]
close $channel
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set channel [open $build_dir/final.lyt w]
puts -nonewline $channel $tech
close $channel

# KLayout ends a path at a last point with a zero extension, where the
# database keeps the default extension of the point before it, so a stub
# shorter than half a wire width lost metal in the GDS (run ST7c's lvs: six
# wire ends 6 nm short). Such stubs are dropped from the streamed copy of
# the DEF.
set half_width [expr {[[[ord::get_db_tech] findLayer M1] getWidth] / 2}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getWidth] > 0} {
        set half_width [expr {min($half_width, [$layer getWidth] / 2)}]
    }
}
puts [exec python3 $::env(PROJECT_DIR)/flow/scripts/def_stubs.py \
    $build_dir/final.def $build_dir/final_stream.def $half_width]

# The register files and RAMs have no layout in the platform, so their cells
# stay empty in the GDS and are allowed to.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set failed [catch {
    exec klayout -zz \
        -rd design_name=$design \
        -rd in_def=$build_dir/final_stream.def \
        -rd in_files=[join $cell_gds { }] \
        -rd seal_file= \
        -rd out_file=$build_dir/final.gds \
        -rd tech_file=$build_dir/final.lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/final_stream.log
} message]
if {$failed} {
    file delete $build_dir/final.gds
    error "streaming the GDS failed, see $build_dir/logs/final_stream.log: $message"
}
