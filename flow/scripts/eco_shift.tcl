# ============================================================================
# eco_shift.tcl  Shift-mode hold repair of the routed database
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl

# In shift mode one scan clock drives every clock port, so the paths across
# the host FIFOs, which are asynchronous in functional mode, are timed from
# the host tree into the core tree. The ECO's own repairs read the
# functional constraints and never see them: run T4b missed their hold by up
# to 87.7 ps after routing. They are repaired here on the extracted wires,
# in a session that reads only the shift constraints, since replacing the
# clocks within one session stops OpenROAD (ORD-2018). The repair adds hold
# buffers only, and the functional ECO that follows repairs setup again.
# A level that sets eco_clock_first balances its clock on the extracted
# route first (the top's eco_clock.tcl); the nets that stage cut are routed
# with this stage's own by the functional ECO.
#
# A later ECO round (ECO_FROM names the round before, ECO_STAGE this one)
# starts here too, from the round before and its extraction: on run T6f the
# functional second round left 10 shift-mode hold misses at FF (worst
# -15.5 ps, host-in FIFO handshake into its synchronizer) and 5 at host-out
# data ports, which only the shift constraints time.
#
# A round whose leaves were split first (ECO_LEAVES=1, the top's
# eco_leaves.tcl) starts from that stage's database, and its nets are
# routed with this stage's own.
set clock_nets {}
if {[info exists ::env(ECO_FROM)]} {
    set stage $::env(ECO_STAGE)_shift
    if {[info exists ::env(ECO_LEAVES)] && $::env(ECO_LEAVES)} {
        open_routing_stage $build_dir/$::env(ECO_STAGE)_leaves.odb
        set channel [open $build_dir/$::env(ECO_STAGE)_leaves_nets.txt]
        set clock_nets [split [string trim [read $channel]] \n]
        close $channel
    } else {
        open_routing_stage $build_dir/$::env(ECO_FROM).odb
    }
    set spef $build_dir/$::env(ECO_FROM).spef
} elseif {[info exists eco_clock_first] && $eco_clock_first} {
    set stage eco_shift
    open_routing_stage $build_dir/eco_clock.odb
    set channel [open $build_dir/eco_clock_nets.txt]
    set clock_nets [split [string trim [read $channel]] \n]
    close $channel
    set spef $build_dir/route.spef
} else {
    set stage eco_shift
    open_routing_stage $build_dir/route.odb
    set spef $build_dir/route.spef
}
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_mode_sdc shift
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [instance_places]
set hold_before [sta::endpoint_violation_count min]
set hold_worst  [worst_slack_ps fast min]
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin

legalize_changed_cells $before

# Nets on new cells lose their wires; the functional ECO routes them with
# its own.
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
end_incremental_routing
foreach name $clock_nets {
    dict set touched $name [$block findNet $name]
}

set out [open $build_dir/${stage}_nets.txt w]
puts $out [join [dict keys $touched] \n]
close $out
puts [format "$stage: %d hold violations before (worst %.1f ps at the fast corner), %d cells added, %d nets to route" \
    $hold_before $hold_worst [expr {[llength [$block getInsts]] - [dict size $before]}] [dict size $touched]]
write_db $build_dir/$stage.odb
