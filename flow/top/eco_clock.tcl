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
# Here the trees are balanced on the extracted route: delay buffers on the
# paths to the latest flops come out, wide leaves are split, early branches
# get delay buffers, and each partition's gate gets delay buffers in front
# of it until its flops' middle meets the top's. Cells are only added or
# removed beside the pins they drive, so the nets that they cut keep their
# wires and the new ones are short; the ECO routes them.
open_routing_stage $build_dir/route.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/route.spef
}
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

# A delay buffer that the clock-tree stage put on the path to the latest
# flop comes out, again and again, so that the tree ends as early as its
# wires allow. The balance below then delays the early branches.
proc remove_late_delays {root label} {
    set removed 0
    set iterms [tree_flop_clock_iterms $root]
    for {set round 0} {$round < 40} {incr round} {
        set latest [lindex [lsort -real -index 1 [lmap iterm $iterms {list $iterm [clock_arrival [iterm_pin $iterm] core_clk slow]}]] end]
        set iterm [lindex $latest 0]
        set found ""
        while {$found eq ""} {
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![is_repeater $driver] || [$iterm getNet] eq $root} {
                break
            }
            if {[regexp {^core_clk_(ungated|readout)_balance_\d+$} [$driver getName]]} {
                set found $driver
            }
            set iterm [repeater_input $driver]
        }
        if {$found eq ""} {
            break
        }
        delay_remove $found
        incr removed
    }
    puts [format "%s: %d delay buffers taken off the latest paths, latest flop now %.1f ps" \
        $label $removed [lindex $latest 1]]
}

global_route -start_incremental
remove_late_delays $ungated_net core_clk_ungated
remove_late_delays $readout_net core_clk_readout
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
# latency. Delay buffers go in front of its gate until the middle of that
# range is within balance_tolerance of the top's middle, or one more buffer
# would overshoot further than the last one falls short.
lassign [partition_inner_latency] inner_first inner_last
set inner_middle [expr {($inner_first + $inner_last) / 2}]
foreach inst [instances_of $channel_master] {
    set pin  [get_pins [$inst getName]/core_clk]
    set gate [lindex [source_of [$inst findITerm core_clk]] 1]
    set clock_pin [$gate findITerm CLK]
    set added {}
    for {set count 0} {$count < 8} {incr count} {
        set error [expr {[clock_arrival $pin core_clk slow] + $inner_middle - $target}]
        puts [format "%s: %d delay buffers, flops' middle %+.1f ps from the top's" [$inst getName] [llength $added] $error]
        if {$error >= -$balance_tolerance} {
            break
        }
        set buffer [delay_in_front $clock_pin [$inst getName]_tap_delay_[expr {$count + 1}]]
        lappend added $buffer
        set clock_pin [$buffer findITerm A]
        set after [expr {[clock_arrival $pin core_clk slow] + $inner_middle - $target}]
        if {$after > 0 && $after > -$error} {
            delay_remove $buffer
            set added [lrange $added 0 end-1]
            puts [format "%s: the next buffer would overshoot by %+.1f ps, left out" [$inst getName] $after]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new cells lose their wires; the functional ECO routes them
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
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
