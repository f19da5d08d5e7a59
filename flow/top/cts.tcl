# ============================================================================
# cts.tcl  Top clock trunk, leaf trees, balance and timing repair
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(TOP_FLOW_DIR)/trunk.tcl

open_routing_stage $build_dir/place.odb
read_mode_sdc func
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

build_trunk

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# SRAM clock pins come off before the leaf trees are built and go back on
# beside the flops afterwards, as in the partition. The partitions' own
# clock pins stay where they are.
set macro_clocks {}
foreach entry [macro_clock_pins] {
    lassign $entry inst pin net
    if {[[$inst getMaster] getName] ne $channel_master} {
        lappend macro_clocks $entry
        [$inst findITerm $pin] disconnect
    }
}
puts "Took [llength $macro_clocks] macro clock pins off the clock nets"

# The host link's port registers that stand in the south strip, beside the
# pins, come off the host clock too. Left on it, they made the tree builder
# span the strip and the band from a root in the middle channel (run T6:
# host flops at 317.5 - 374.5 ps). They get a branch of their own from the
# pin, which the balance below delays to the band's flops.
set band_bottom [tcl::mathfunc::max {*}[lmap inst [instances_of $channel_master] {[$inst getBBox] yMax}]]
set south_sinks {}
foreach iterm [[$block findNet host_clk] getITerms] {
    if {[$iterm isInputSignal] && [lindex [[$iterm getInst] getLocation] 1] < $band_bottom} {
        lappend south_sinks $iterm
        $iterm disconnect
    }
}
puts "Took [llength $south_sinks] host_clk flops in the south strip off the host clock"

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Trees are built below the two chains, the readout gate and the host clock
# only, so that the trunk stays as built. Their flops spread over the whole
# band, so clusters are kept small and long branches get repeaters.
set ungated_net [chain_last_net core_clk_top_delay]
set readout_net [[$trunk_readout_gate findITerm GCLK] getNet]
set leaf_roots [list [$ungated_net getName] [$readout_net getName] host_clk]
repair_clock_inverters
clock_tree_synthesis \
    -clk_nets $leaf_roots \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets

foreach root $leaf_roots label {core_clk_ungated core_clk_readout host_clk} {
    split_wide_leaves [$block findNet $root] $leaf_span $label
}

# Each SRAM clock pin gets a buffer beside the last buffer of the nearest
# leaf that drives only flops. In run T5 the host FIFOs' pins went on a
# leaf one level below the root, which also fed deeper branches, and were
# clocked about 145 ps before the host flops' mean.
set master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
    lassign $entry inst pin net
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf [flop_leaves $net] $x $y]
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

if {[llength $south_sinks]} {
    set xs [lmap iterm $south_sinks {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $south_sinks {lindex [pin_centre $iterm] 1}]
    set buffer [trunk_buffer host_clk_south $clock_root_buffer [$block findNet host_clk]]
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 * [dbu])}] \
                        [expr {round([tcl::mathfunc::min {*}$ys] * [dbu])}]
    $buffer setPlacementStatus PLACED
    foreach iterm $south_sinks {
        $iterm connect [output_net $buffer]
    }
}

estimate_parasitics -placement
read_built_clock_sdc

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Within each leaf tree first: early branches get delay buffers
balance_subtrees [$block findNet host_clk] host_clk $subtree_tolerance host_clk
balance_subtrees $ungated_net core_clk $subtree_tolerance core_clk_ungated
balance_subtrees $readout_net core_clk $subtree_tolerance core_clk_readout

# The partition's flops see the clock at its core_clk pin plus the latency
# of its own tree. Each chain is grown or shrunk until the middle of its
# flops' latency range meets the middle of the partitions' range at the
# slow corner. The route stage tunes them again on the global routes.
tune_chains [partition_target] [list core_clk_top_delay $ungated_net core_clk_readout_delay $readout_net]
fix_chains

report_stage cts_tree
report_routing_stage cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap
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
