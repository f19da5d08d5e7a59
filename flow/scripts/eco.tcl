# ============================================================================
# eco.tcl  Repair of the routed database on extracted parasitics
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl

# Each instance's nets, pin by pin
proc instance_connections {} {
    set connections [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set connections [$inst getName] $nets
    }
    return $connections
}

# Signal nets that a pin of an instance with the same cell joined or left
# since the snapshot (removed nets are left out)
proc changed_connection_nets {before} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set old [dict get $before $name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $old $pin]} {
                continue
            }
            set net [$iterm getNet]
            set now [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$now ne [dict get $old $pin]} {
                lappend names $now [dict get $old $pin]
            }
        }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# A level that sets eco_shift_first starts from the shift-mode hold repair
# (eco_shift.tcl), whose new nets are left for this stage to route.
#
# A further round (ECO_FROM names the round before, ECO_STAGE this one)
# repairs what the first round's extraction shows: on run T6d, routing the
# trunk afresh moved the clock arrivals enough to leave 100 hold misses at
# FF (worst -39.9 ps) where the first round had seen one.
set shift_nets {}
set first_round [expr {![info exists ::env(ECO_FROM)]}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
if {!$first_round} {
    if {$stage eq $::env(ECO_FROM)} {
        error "ECO_STAGE must differ from ECO_FROM ($stage)"
    }
    if {[info exists eco_shift_first] && $eco_shift_first} {
        open_routing_stage $build_dir/${stage}_shift.odb
        set channel [open $build_dir/${stage}_shift_nets.txt]
        set shift_nets [split [string trim [read $channel]] \n]
        close $channel
    } else {
        open_routing_stage $build_dir/$::env(ECO_FROM).odb
    }
    set spef $build_dir/$::env(ECO_FROM).spef
} elseif {[info exists eco_shift_first] && $eco_shift_first} {
    open_routing_stage $build_dir/eco_shift.odb
    set channel [open $build_dir/eco_shift_nets.txt]
    set shift_nets [split [string trim [read $channel]] \n]
    close $channel
    set spef $build_dir/route.spef
} else {
    open_routing_stage $build_dir/route.odb
    set spef $build_dir/route.spef
}
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $spef
}
read_built_clock_sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and hold are judged on the extracted wires, which the
# repair on global routes could only estimate. Nets that the repair adds
# are estimated until they are routed.
set before [instance_places]
set connections_before [instance_connections]
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]

global_route -start_incremental
repair_design {*}[design_margins]

# Setup as well: on the top of run T5 the extracted clock skew between two
# leaf trees left 37 ps of setup at the slow corner
set setup_before [sta::endpoint_violation_count max]
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap

# Hold read on the extracted wires, in functional mode and, with the scan
# enable freed, on the shift paths that the functional trees clock
set hold_before [sta::endpoint_violation_count min]
repair_timing -hold -hold_margin $hold_margin

# The shift-mode repair estimates the nets it changes from placement, and
# the extracted parasitics are read again for the rest. On the global
# routes it stopped in run R9's partition on a net whose pins all lie in
# one gcell (RSZ-0074, u_ring/_0522_ after a hold buffer: route to 1 pin,
# expected 2), also with those routes made afresh.
estimate_parasitics -placement
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $spef
}

# The scan enable is held at 0 in functional mode, so the timer gives its
# nets no slew: run T6's sign-off found nine scan-enable pins of the merge
# unit over the slew limit (worst 0.342 ns at SS). Slew and capacitance are
# repaired again with the enable free. Setting the case again right after
# that repair and counting endpoints stopped OpenSTA (segmentation fault in
# Search::isEndpoint, run T6d), so it is done with the shift-mode hold
# repair, as before.
unset_case_analysis [get_ports $scan_enable]
repair_design {*}[design_margins]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports $scan_enable]

legalize_changed_cells $before

# Every net on a new, moved or resized instance loses its wires and is
# routed again.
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
foreach name $shift_nets {
    dict set touched $name [$block findNet $name]
}
# The setup repair's pin swap changes an instance's connections without
# moving or resizing it, and a repair move or an undone one can take a
# net's wires. Run T7's fourth round had one pin swap as its only change
# (u_merge/_6648_, pins B and C) and, from its shift-mode session, a net
# without wires after a hold repair that added no cell
# (u_host_in_fifo/u_write/_022_): with no net in the list the router did
# not run, and the stage stopped on three nets without wires. So a net that
# a pin of an unchanged cell joined or left, and every signal net of two
# pins or more without wires, is routed too. In the rounds before, such
# nets had lost their wires as well and the router, run for the other
# nets, routed them (the first and second rounds of run T7 swapped
# u_merge/_6650_'s pins A1 and A2, and both nets came out with new wires).
foreach net [changed_connection_nets $connections_before] {
    dict set touched [$net getName] $net
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}

# The trunk rule takes the width and spacing that the settings give it now
# (a database from before run T6c has twice the minimum width on M6 and
# M7, which the deck forbids), so that new neighbours keep their distance.
# In the first round the trunk's nets are routed afresh with the rest: on
# run T6 the ECO's detailed routing patched two of them
# (core_clk_centre_y and core_clk_node_east_y), and left both open
# (sign-off lvs and routing). A later round leaves them as they are.
if {[info exists trunk_ndr]} {
    apply_trunk_rule
}
if {$first_round && [info exists trunk_ndr]} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_ndr} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets at which an earlier session of this stage stopped with DRT-1231
foreach net [eco_drt_nets $stage] {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
end_incremental_routing
puts [format "eco: %d slew, %d capacitance, %d setup and %d hold violations before, %d nets rerouted" \
    $slew_before $cap_before $setup_before $hold_before [dict size $touched]]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router goes over the whole block again even for a few nets, so it
# runs only when the repair changed something.
set drc_report $reports_dir/${stage}_drc.rpt
file delete -force $drc_report
if {[dict size $touched]} {
    eco_detailed_route $stage \
        -droute_end_iter $route_iterations \
        -output_drc $drc_report \
        -verbose 1
}

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set open_nets [expr {[design_is_routed] ? 0 : 1}]
if {$markers || $open_nets} {
    write_db $build_dir/${stage}_failed.odb
    if {$markers && !$open_nets && [eco_record_marker_nets $stage $drc_report [dict keys $touched]]} {
        error "the ECO's routing left $markers DRC markers on nets that kept their wires; they are routed afresh when the stage runs again"
    }
    error "the ECO's routing left $markers DRC markers, unrouted nets $open_nets"
}
write_stage $stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/$stage.spef
}

# A net whose wires extract in pieces leaves its loads partly unannotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}
if {$partial} {
    file rename -force $build_dir/$stage.odb $build_dir/${stage}_failed.odb
    if {[eco_record_partial_nets $stage [dict keys $touched]]} {
        error "$partial drivers are partially annotated in $stage.spef; their nets are routed afresh when the stage runs again"
    }
    error "$partial drivers are partially annotated in $stage.spef"
}
report_stage $stage
report_routing_stage $stage [list \
    "slew violations before" $slew_before \
    "capacitance violations before" $cap_before \
    "setup violations before" $setup_before \
    "hold violations before" $hold_before \
    "nets rerouted" [dict size $touched] \
    "routing DRC markers" $markers]
