# ============================================================================
# eco_leaves.tcl  Leaf trees over the slew limit split on the route
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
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
global_route -end_incremental

set channel [open $build_dir/${stage}_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts [format "%s: %d leaves over %.0f ps split, %d buffers added, %d nets to route" \
    $stage [dict size $slow_leaves] $leaf_slew_limit $added [dict size $touched]]
write_db $build_dir/$stage.odb
