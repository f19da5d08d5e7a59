# ============================================================================
# eco_reroute.tcl  Detailed routing again of named nets on a routed round
# ============================================================================
#
# The sign-off command's routing check reruns the router's checker with the
# technology LEF's rules. Where it finds markers that the ECO's detailed
# routing did not report (run ST6g: five M6 spacing markers between the
# trunk's wide wire and three signal nets of the second round), the signal
# nets it names lose their wires and are routed again, the rest staying as
# they are. The stage reads ECO_FROM.odb and writes ECO_STAGE.odb with its
# extraction, like an ECO round; REROUTE_NETS names the nets.

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

foreach name {ECO_FROM ECO_STAGE REROUTE_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_reroute.tcl: $name is not set"
    }
}
set stage $::env(ECO_STAGE)
open_routing_stage $build_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]

global_route -start_incremental
set nets {}
foreach name $::env(REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_reroute.tcl: no net $name"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "eco_reroute.tcl: $name has a non-default rule; only plain signal nets are rerouted here"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
}
global_route -end_incremental

set drc_report $reports_dir/${stage}_drc.rpt
file delete -force $drc_report
detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $drc_report \
    -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set open_nets [expr {[design_is_routed] ? 0 : 1}]
if {$markers || $open_nets} {
    write_db $build_dir/${stage}_failed.odb
    error "eco_reroute.tcl: routing left $markers DRC markers, unrouted nets $open_nets"
}
write_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/$stage.spef
}
read_built_clock_sdc
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "eco_reroute.tcl: cannot read the parasitic annotation report:\n$annotation"
}
if {$partial} {
    file rename -force $build_dir/$stage.odb $build_dir/${stage}_failed.odb
    error "eco_reroute.tcl: $partial drivers are partially annotated in $stage.spef"
}
report_stage $stage
report_routing_stage $stage [list "nets rerouted" [llength $nets] "routing DRC markers" $markers]
