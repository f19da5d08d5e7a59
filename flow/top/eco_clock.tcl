# ============================================================================
# eco_clock.tcl  Core clock balance on the extracted route
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(TOP_FLOW_DIR)/trunk.tcl

# The clock-tree stage balances the top's leaf trees on the placement
# estimate, which misjudged single branches by -28 to +45 ps against the
# extracted route of run T6 (top flops 450.4 - 572.6 ps, partitions 438 -
# 481 ps). Balancing again on the global routes, with the incremental
# router in the loop, did not settle (150.7 ps on T6's clock-tree stage).
# Here the trees are balanced on the extracted route: the clock-tree
# stage's delay buffers come out, wide leaves are split, early branches get
# delay buffers, and each partition's gate gets delay buffers in front
# of it until its flops' middle meets the top's. Cells are only added or
# removed beside the pins they drive, so the nets that they cut keep their
# wires and the new ones are short; the ECO routes them.
# Only the slow corner is balanced, so only its wires are read: every
# round costs a timing update, which takes minutes on extracted wires.
open_routing_stage $build_dir/route.odb
read_spef -corner slow $build_dir/route.spef
read_built_clock_sdc
set block [ord::get_db_block]
set clock_parasitics extracted
chains_from_db
set ungated_net [chain_last_net core_clk_top_delay]
set readout_net [[$trunk_readout_gate findITerm GCLK] getNet]
set before [instance_places]

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The clock-tree stage's delay buffers in the core trees come out, so that
# each tree ends as early as its wires allow; the balance below delays the
# early branches again on the extracted wires.
global_route -start_incremental
set balance_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^core_clk_(ungated|readout)_balance_\d+$} [$inst getName]]} {
        lappend balance_buffers $inst
    }
}
foreach inst $balance_buffers {
    delay_remove $inst
}
puts "[llength $balance_buffers] delay buffers of the clock-tree stage taken out of the core trees"

split_wide_leaves $ungated_net $leaf_span core_clk_ungated_eco
split_wide_leaves $readout_net $leaf_span core_clk_readout_eco
balance_subtrees $ungated_net core_clk $subtree_tolerance core_clk_ungated_eco
balance_subtrees $readout_net core_clk $subtree_tolerance core_clk_readout_eco

set top_latencies [lsort -real [lmap pin [concat [tree_flop_clock_pins $ungated_net] [tree_flop_clock_pins $readout_net]] {
    clock_arrival $pin core_clk slow
}]]
set target [expr {([lindex $top_latencies 0] + [lindex $top_latencies end]) / 2}]
puts [format "Top flops at %.1f - %.1f ps, middle %.1f ps" [lindex $top_latencies 0] [lindex $top_latencies end] $target]

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

# Each partition's flops lie at its pin's arrival plus its own tree's
# latency. Delay buffers go in front of its gate, as many as the lag holds
# steps of delay_step, then once more by the step measured on each gate,
# until the middle of that range is within balance_tolerance of the top's
# middle or the next buffer would overshoot further.
lassign [partition_inner_latency] inner_first inner_last
set inner_middle [expr {($inner_first + $inner_last) / 2}]
set taps {}
foreach inst [instances_of $channel_master] {
    set gate [lindex [source_of [$inst findITerm core_clk]] 1]
    dict set taps [$inst getName] [list [get_pins [$inst getName]/core_clk] [$gate findITerm CLK] {} $delay_step]
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set changes {}
    dict for {name tap} $taps {
        lassign $tap pin clock_pin buffers step
        set arrival [clock_arrival $pin core_clk slow]
        set error [expr {$arrival + $inner_middle - $target}]
        puts [format "%s pass %d: %d delay buffers, flops' middle %+.1f ps from the top's" $name $pass [llength $buffers] $error]
        set wanted [expr {max(0, [llength $buffers] + round(-$error / $step))}]
        if {abs($error) <= $balance_tolerance || $wanted == [llength $buffers]} {
            continue
        }
        set count [llength $buffers]
        while {[llength $buffers] < $wanted} {
            set input [expr {[llength $buffers] ? [[lindex $buffers end] findITerm A] : $clock_pin}]
            lappend buffers [delay_in_front $input ${name}_tap_delay_[expr {[llength $buffers] + 1}]]
        }
        while {[llength $buffers] > $wanted} {
            delay_remove [lindex $buffers end]
            set buffers [lrange $buffers 0 end-1]
        }
        dict set taps $name [list $pin $clock_pin $buffers $step]
        dict set changes $name [list $arrival [expr {[llength $buffers] - $count}]]
    }
    if {![dict size $changes]} {
        break
    }
    dict for {name change} $changes {
        lassign $change earlier added
        lassign [dict get $taps $name] pin clock_pin buffers step
        set step [expr {max(10.0, ([clock_arrival $pin core_clk slow] - $earlier) / $added)}]
        dict set taps $name [list $pin $clock_pin $buffers $step]
    }
}

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

# Cells that stayed where they were are locked; new cells and the leaf
# buffers that the split moved to their groups' centres are legalized
# (locked, those stood off the site grid in the first T6c run: DPL-0006).
legalize_changed_cells $before

# Nets on new or moved cells lose their wires; the functional ECO routes
# them
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The stage adds and moves a few hundred cells at most
if {[dict size $touched] > 5000} {
    error "[dict size $touched] nets would lose their wires"
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set channel [open $build_dir/eco_clock_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts [format "eco_clock: %d cells added, %d nets to route" \
    [expr {[llength [$block getInsts]] - [dict size $before]}] [dict size $touched]]

write_db $build_dir/eco_clock.odb
