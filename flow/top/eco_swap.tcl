# ============================================================================
# eco_swap.tcl  Threshold swaps chosen by eco_trim.tcl, wires kept
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl

set stage $::env(ECO_STAGE)
open_routing_stage $build_dir/${stage}_routed.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/${stage}_routed.spef
}
read_built_clock_sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A master's pins as {name {layer xMin yMin xMax yMax} ...}
proc master_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

proc same_footprint {old new} {
    return [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]
                  && [master_pin_shapes $old] eq [master_pin_shapes $new]}]
}

set setup_wns_before [worst_slack_ps slow max]
set hold_wns_before [worst_slack_ps fast min]

# A master swap calls the global router back, which stops OpenROAD unless
# the router has run in the session
global_route -start_incremental
end_incremental_routing

set channel [open $build_dir/${stage}_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
set changes {}
foreach swap $swaps {
    if {$swap eq ""} {
        continue
    }
    if {[llength $swap] != 3} {
        error "cannot read the swap '$swap'"
    }
    lassign $swap name old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "swap: no instance $name"
    }
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $new_name]
    if {[$old getName] ne $old_name || $new eq "NULL"} {
        error "swap: $name is [$old getName], not $old_name, or there is no master $new_name"
    }
    if {![same_footprint $old $new]} {
        error "swap: $old_name and $new_name differ in size or pins"
    }
    set location [$inst getLocation]
    $inst swapMaster $new
    if {[$inst getLocation] ne $location} {
        error "swap: $name moved"
    }
    lappend changes "swap $name $old_name $new_name"
}

set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired] || ![design_is_routed]} {
    error "after the swaps [llength $unwired] nets have no wires: [lrange $unwired 0 9]"
}
puts [format "eco_swap: %d swaps, setup WNS slow %.1f -> %.1f ps, hold WNS fast %.1f -> %.1f ps" \
    [llength $changes] $setup_wns_before [worst_slack_ps slow max] $hold_wns_before [worst_slack_ps fast min]]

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
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}
if {$partial} {
    file rename -force $build_dir/$stage.odb $build_dir/${stage}_failed.odb
    error "$partial drivers are partially annotated in $stage.spef"
}

set channel [open $reports_dir/${stage}_changes.txt w]
puts $channel "# Swaps of stage $stage (eco_swap.tcl)"
puts $channel [join $changes \n]
close $channel

report_stage $stage
report_routing_stage $stage [list \
    "setup WNS slow before swaps (ps)" [format %.1f $setup_wns_before] \
    "hold WNS fast before swaps (ps)" [format %.1f $hold_wns_before] \
    "threshold swaps" [llength $changes] \
    "unannotated drivers" $unannotated]
