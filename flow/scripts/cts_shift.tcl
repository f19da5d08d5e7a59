# ============================================================================
# cts_shift.tcl  Hold repair of the built trees in scan shift mode
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

# In shift mode one scan clock drives both trees, so the paths from probe
# flops into the core synchronizers, which have no hold check in functional
# mode, launch on the early probe tree and are captured on the later core
# tree. Their hold is repaired here, in a session of its own with the shift
# constraints.
open_routing_stage $build_dir/cts_func.odb
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc shift

# In the die, a partition's core_clk pin sees the clock through the top's
# trunk and regional gate, while its probe_clk pin sees it straight from the
# die pin. The repair holds the core clock back by that latency, so that
# shift paths from probe flops into core flops keep their hold at the top.
# The figure lies between the trunk's latency at the fast and the slow
# corner, since one session holds both and hold binds at the fast one.
if {$shift_core_latency > 0} {
    set_clock_latency -source $shift_core_latency [get_ports core_clk]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage cts_shift
set out [open $reports_dir/cts_shift.rpt a]
puts $out [format "%-34s %10.1f" "shift hold WNS fast (ps)" [worst_slack_ps fast min]]
puts $out [format "%-34s %10.1f" "shift hold WNS slow (ps)" [worst_slack_ps slow min]]
close $out
puts [format "cts_shift: hold WNS %.1f ps fast, %.1f ps slow in shift mode" \
    [worst_slack_ps fast min] [worst_slack_ps slow min]]
write_stage cts
