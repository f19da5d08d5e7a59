# ============================================================================
# route.tcl  Global routing, repair, antennas and detailed routing
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

open_routing_stage $build_dir/cts.odb
estimate_parasitics -placement
read_built_clock_sdc

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow. The stage then
# stops too, after keeping the congestion report and the database.
pin_access
set failed [catch {
    tee -variable global_log [list global_route -verbose \
        -congestion_report_file $reports_dir/congestion.rpt]
} message]
if {$failed} {
    write_db $build_dir/route_failed.odb
    error "global routing left overflow, see $reports_dir/congestion.rpt: $message"
}

# Overflow of the last congestion table, one figure per layer and the total
set overflow {}
foreach line [split $global_log \n] {
    if {[regexp {^(M\d+|Total)\s.*\s(\d+)\s*$} $line -> layer count]} {
        dict set overflow $layer $count
    }
}
if {![dict exists $overflow Total]} {
    error "no congestion table in the global routing log"
}

estimate_parasitics -global_routing
report_stage global_route
report_routing_stage global_route [concat {*}[lmap {layer count} $overflow {list "overflow $layer" $count}]]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design {*}[design_margins]
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The platform's technology LEF states no antenna rules, so this normally
# finds nothing. Any finding is repaired before detailed routing.
set antenna_nets [check_antennas -report_file $reports_dir/antenna_global.rpt]
if {$antenna_nets} {
    repair_antennas -iterations $antenna_iterations
    check_placement -verbose
    set antenna_nets [check_antennas -report_file $reports_dir/antenna_global.rpt]
}

report_stage global_repair
report_routing_stage global_repair [list "antenna nets" $antenna_nets]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

file delete -force $reports_dir/route_drc.rpt
detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $reports_dir/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

set antenna_nets [check_antennas -report_file $reports_dir/antenna.rpt]
set markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
    set channel [open $reports_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set open_nets [expr {[design_is_routed] ? 0 : 1}]
set clean [expr {!$markers && !$antenna_nets && !$open_nets}]

if {$clean} {
    write_stage route
} else {
    write_db $build_dir/route_failed.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so it comes after
# the database has been written. The timer takes the extracted parasitics
# from a SPEF, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/route.spef
}
report_stage route
report_routing_stage route [list \
    "routing DRC markers" $markers \
    "antenna nets" $antenna_nets \
    "unrouted nets (0 or 1)" $open_nets]

if {!$clean} {
    error "detailed routing left $markers DRC markers and $antenna_nets antenna nets, unrouted nets $open_nets"
}
