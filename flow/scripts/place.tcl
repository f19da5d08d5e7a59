# ============================================================================
# place.tcl  Timing-driven placement, repair and legalization
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

open_stage $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Synthesis buffers go, so that repair buffers from the placed wires. Every
# switching port gets its own buffer. buffer_ports skips an input under case
# analysis, so the scan enable is buffered by hand.
remove_buffers
buffer_ports -inputs -outputs

set enable_net   [get_nets [[[[ord::get_db_block] findBTerm $scan_enable] getNet] getName]]
set enable_loads [get_pins -of_objects $enable_net -filter "direction == input"]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $enable_net -load_pins $enable_loads \
    -buffer_name scan_enable_buffer -net_name scan_enable_buffered

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Placement is timing-driven only. The routability mode's congestion estimate
# is far above what the global router finds on M2 to M5 here, and its retries
# cost most of the stage.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is freed from its case analysis while repairing, so that
# its net to every scan flop is buffered for slew as well.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage place
write_stage place
