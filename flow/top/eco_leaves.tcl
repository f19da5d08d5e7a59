# ============================================================================
# eco_leaves.tcl  Leaf trees over the slew limit split on the route
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
source $::env(TOP_FLOW_DIR)/trunk.tcl

# The clock-tree stage cuts leaves by their placed sinks, and a few routed
# leaves still end far from their driver (run ST6g: 18 clock pins over the
# limit on four leaves of 60 to 80 um). Each leaf whose slowest clock pin
# reads over leaf_slew_limit on the extracted wires at the slow corner is
# cut at its gaps, and each new group gets a copy of the leaf buffer on the
# same parent net, so its arrival stays near its neighbours'. The round's
# shift-mode session and functional ECO then repair and route on this
# database. Signal nets nearer to the trunk's wide wires than the LEF's
# wide-wire spacing lose their wires too, and REROUTE_NETS may name further
# nets. The router put them back in the same places on run T6k, so this
# finds them but does not mend them alone. With ECO_TRUNK=1 the trunk's
# nets lose their wires as well and are routed afresh with their
# neighbours, as in the first round of run T6d, whose sign-off routing
# check (ST6d) found no marker beside the wide wire.
#
# With ECO_SKEW=1 the round also trims the core clock's skew on the
# extracted wires (see the section below).
foreach name {ECO_FROM ECO_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_leaves.tcl: $name is not set"
    }
}
set stage $::env(ECO_STAGE)_leaves
open_routing_stage $build_dir/$::env(ECO_FROM).odb
read_spef -corner slow $build_dir/$::env(ECO_FROM).spef
read_built_clock_sdc
set block [ord::get_db_block]
set before [instance_places]

# ----------------------------------------------------------------------------
# Leaves over the limit
# ----------------------------------------------------------------------------

set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew <= $leaf_slew_limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
        error "eco_leaves.tcl: [get_full_name $pin] reads $slew ps on [$net getName], which no repeater drives"
    }
    if {![dict exists $slow_leaves [$net getName]] || [lindex [dict get $slow_leaves [$net getName]] 2] < $slew} {
        dict set slow_leaves [$net getName] [list $net $driver $slew]
    }
}

# ----------------------------------------------------------------------------
# Skew trim, measured before anything changes (ECO_SKEW=1)
# ----------------------------------------------------------------------------

# On run T6m the top's latest flops (559.5 to 579.0 ps at SS) hung below
# one net of the ungated tree, clknet_3_0_0_core_clk_top_delay_1_y, whose
# loads stood up to 90 um from its driver and saw input slews up to 192 ps
# on an earlier round's reroute (most of it on M2 to M5); the earliest
# (439.1 ps) were three readout leaves. A net of the core trees that drives
# no flop and whose slowest load reads over skew_split_slew is cut into
# groups of at most skew_split_span um, each with a copy of its driver on
# the same parent net, like a wide leaf; the new and changed nets are
# routed afresh. A leaf whose earliest flop lies more than skew_low_margin
# before the partitions' earliest flop gets a copy of its own driver behind
# it, unless a net above it is cut here too. The partitions' flops are
# their core_clk pin's arrival plus their own tree's latency.
#
# Run T6n (this trim alone, on T6m's eco5) made the skew worse, 173.4 ps
# against 139.9: the nine copies hang on the cut nets' parent,
# clknet_1_0_0_core_clk_top_delay_1_y, and the buffers on that net then
# reached their outputs up to 144 ps after its driver's (49 ps on T6m), so
# the top's latest flop moved to 629.3 ps. Make's chain therefore does not
# set ECO_SKEW; the trim stays here as that run ran it.
set skew_split_slew 100.0
set skew_split_span 50.0
set skew_low_margin 20.0
set skew_trim [expr {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)}]
if {$skew_trim} {
    set clock_parasitics extracted
    chains_from_db
    set roots [list [chain_last_net core_clk_top_delay] [[$trunk_readout_gate findITerm GCLK] getNet]]
    set tree_nets {}
    set parent_of [dict create]
    set pending $roots
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                set output [output_net [$iterm getInst]]
                if {$output ne "NULL"} {
                    dict set parent_of [$output getName] [$net getName]
                    lappend pending $output
                }
            }
        }
    }
    set slow_nets {}
    set leaf_first [dict create]
    foreach net $tree_nets {
        set driver ""
        set flops {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                if {[is_flop [$iterm getInst]]} {
                    lappend flops [iterm_pin $iterm]
                }
                set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
            }
        }
        if {$driver eq "" || ![is_repeater $driver] || $net in $roots} {
            continue
        }
        if {[llength $flops]} {
            dict set leaf_first [$net getName] [list $net $driver \
                [tcl::mathfunc::min {*}[lmap pin $flops {clock_arrival $pin core_clk slow}]]]
        } elseif {$worst > $skew_split_slew} {
            lappend slow_nets [list $net $driver $worst]
        }
    }
    lassign [partition_inner_latency] inner_first inner_last
    set partition_first [expr {[tcl::mathfunc::min {*}[lmap inst [instances_of $channel_master] {
        clock_arrival [get_pins [$inst getName]/core_clk] core_clk slow
    }]] + $inner_first}]
    set skew_low [expr {$partition_first - $skew_low_margin}]
    puts [format "skew trim: %d nets of the core trees, %d leaves, %d nets without flops over %.0f ps; partitions' earliest flop %.1f ps" \
        [llength $tree_nets] [dict size $leaf_first] [llength $slow_nets] $skew_split_slew $partition_first]
}

global_route -start_incremental
set touched [dict create]
set added 0
dict for {name leaf} $slow_leaves {
    lassign $leaf net driver slew
    set nets [split_leaf $net $driver $leaf_span ${stage} added]
    puts [format "%s: %.1f ps at the slow corner, %d groups" $name $slew [expr {max(1, [llength $nets] - 1)}]]
    foreach changed $nets {
        dict set touched [$changed getName] $changed
    }
}

if {$skew_trim} {
    set cut [dict create]
    set added_before $added
    foreach entry $slow_nets {
        lassign $entry net driver worst
        set name [$net getName]
        set nets [split_leaf $net $driver $skew_split_span ${stage}_skew added]
        puts [format "skew trim: %s, slowest load %.1f ps, %d groups" $name $worst [expr {max(1, [llength $nets] - 1)}]]
        if {[llength $nets]} {
            dict set cut $name 1
            foreach changed $nets {
                dict set touched [$changed getName] $changed
            }
        }
    }
    set delayed 0
    dict for {name leaf} $leaf_first {
        lassign $leaf net driver first
        if {$first >= $skew_low} {
            continue
        }
        set above $name
        set under_cut 0
        while {[dict exists $parent_of $above]} {
            if {[dict exists $cut $above]} {
                set under_cut 1
            }
            set above [dict get $parent_of $above]
        }
        if {$under_cut || [dict exists $cut $name]} {
            puts [format "skew trim: %s starts at %.1f ps, below a cut net, left as it is" $name $first]
            continue
        }
        # A copy of the leaf's driver behind it, beside it: the leaf net
        # keeps its loads, and a short new net joins the two
        set output [$driver findITerm Y]
        set copy [odb::dbInst_create $block [$driver getMaster] ${stage}_skew_delay_[incr delayed]]
        set link [odb::dbNet_create $block [$copy getName]_a]
        $link setSigType CLOCK
        $output disconnect
        $output connect $link
        [$copy findITerm A] connect $link
        [$copy findITerm Y] connect $net
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        dict set touched $name $net
        dict set touched [$link getName] $link
        puts [format "skew trim: %s starts at %.1f ps, %.1f ps before the partitions' earliest flop: one %s behind its driver" \
            $name $first [expr {$partition_first - $first}] [[$driver getMaster] getName]]
    }
    puts [format "skew trim: %d nets cut (%d buffers), %d leaves delayed" [dict size $cut] [expr {$added - $added_before}] $delayed]
}

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

legalize_changed_cells $before

set beside [nets_beside_trunk]
foreach net $beside {
    dict set touched [$net getName] $net
}
puts "[llength $beside] signal nets beside the trunk's wide wires: [lmap net $beside {$net getName}]"
if {[info exists ::env(ECO_TRUNK)] && $::env(ECO_TRUNK)} {
    apply_trunk_rule
    set trunk_nets 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_ndr} {
            dict set touched [$net getName] $net
            incr trunk_nets
        }
    }
    if {!$trunk_nets} {
        error "eco_leaves.tcl: ECO_TRUNK is set and no net has the rule $trunk_ndr"
    }
    puts "$trunk_nets trunk nets routed afresh"
}
if {[info exists ::env(REROUTE_NETS)]} {
    foreach name $::env(REROUTE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_leaves.tcl: no net $name"
        }
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
end_incremental_routing

set channel [open $build_dir/${stage}_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts [format "%s: %d leaves over %.0f ps split, %d buffers added, %d nets to route" \
    $stage [dict size $slow_leaves] $leaf_slew_limit $added [dict size $touched]]
write_db $build_dir/$stage.odb
