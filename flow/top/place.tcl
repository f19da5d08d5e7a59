# ============================================================================
# place.tcl  Placement of the top's own cells
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

open_stage $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# The scan enable is left free while this stage repairs. Under case analysis
# its net to every scan flop and clock gate gets no buffer tree, and its slew
# at the far flops reaches tens of ns. The functional value returns before
# the reports.
unset_case_analysis [get_ports $scan_enable]

# Synthesis buffers go, so that repair buffers from the placed wires. Every
# switching port gets its own buffer at the die edge, far from its logic in
# the band.
remove_buffers
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design {*}[design_margins]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap
estimate_parasitics -placement

# Timing repair can leave a long wire behind a new buffer over the slew limit
repair_design {*}[design_margins]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

if {[catch {detailed_placement} message]} {
    write_db $build_dir/place_failed.odb
    error "detailed placement failed: $message"
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports $scan_enable]
report_stage place
write_stage place

# The stage report counts the partitions into the core. The top's own cells
# are held against the rows left between and above the partitions.
set census [cell_census]
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
set own [expr {[dict get $census cell_area] + [dict get $census tap_area]}]
set out [open $reports_dir/place.rpt a]
puts $out ""
puts $out [format "%-26s %12.1f" "row area (um2)" $row_area]
puts $out [format "%-26s %12.1f" "row utilization (%)" [expr {100 * $own / $row_area}]]
puts $out "Partitions are timed by their Liberty views, so paths inside them are left out."
close $out
