# ============================================================================
# cts.tcl  Leaf clock trees, timing repair and legalization
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

open_routing_stage $build_dir/place.odb
read_mode_sdc func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set macro_clocks [macro_clock_pins]
foreach entry $macro_clocks {
    lassign $entry inst pin net
    [$inst findITerm $pin] disconnect
}
puts "Took [llength $macro_clocks] macro clock pins off the clock nets"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder's dummy loads are left out, since it finds no master for
# the platform's CKINVDCx5p33 and stops (CTS-0118).
repair_clock_inverters
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# Each macro clock pin gets a buffer of its own beside the pin, fed from the
# net one level above the nearest leaf. The macro is then clocked with the
# flops around it instead of at the far end of a long leaf wire, which at the
# fast corner cost 40 ps of hold on every SRAM input.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
    lassign $entry inst pin net
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf [leaf_clock_nets $net] $x $y]
    if {$leaf eq ""} {
        error "no leaf of [$net getName] for [$inst getName]/$pin"
    }
    set parent [[repeater_input [lindex $leaf 3]] getNet]

    set name   "macro_clock_[$inst getId]_$pin"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    puts "[$inst getName]/$pin on $name from [$parent getName]"
}

estimate_parasitics -placement
read_built_clock_sdc
report_stage cts_tree
report_routing_stage cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap

# Functional paths get the full hold margin. The scan enable is then freed,
# so that the shift paths from each scan output to the next scan input are
# repaired as well, on the functional trees, which the scan clock drives.
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage cts
report_routing_stage cts
write_stage cts_func
