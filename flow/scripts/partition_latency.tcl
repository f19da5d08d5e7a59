# ============================================================================
# partition_latency.tcl  Clock latency of a routed partition from its pin
# ============================================================================
#
# Run by sta from the top's clock tree stage. Reads the routed partition
# (netlist and SPEF) at one corner, puts an edge with the given transition
# on its clock port and no driving cell, and prints the earliest and latest
# arrival at the clock pins of its flops:
#
#   LATENCY <first ps> <last ps> <flops>
#
# The partition's own report times its tree behind the SDC's driving cell,
# which a heavily loaded clock port slows by about 23 ps (run T4: 199.1 to
# 229.5 ps there, 176.2 to 206.6 ps from the pin in flat timing).
#
# Inputs (environment): LATENCY_LIBS (Liberty files), LATENCY_NETLIST,
# LATENCY_SPEF, LATENCY_MODULE, LATENCY_CLOCK (port name), LATENCY_PERIOD
# and LATENCY_TRANSITION (ps).

foreach name {LATENCY_LIBS LATENCY_NETLIST LATENCY_SPEF LATENCY_MODULE LATENCY_CLOCK LATENCY_PERIOD LATENCY_TRANSITION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "partition_latency.tcl: $name is not set"
    }
}
foreach file [concat $::env(LATENCY_LIBS) $::env(LATENCY_NETLIST) $::env(LATENCY_SPEF)] {
    if {![file readable $file]} {
        error "partition_latency.tcl: cannot read $file"
    }
}

foreach file $::env(LATENCY_LIBS) {
    read_liberty $file
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(LATENCY_MODULE)
read_spef $::env(LATENCY_SPEF)

set clock $::env(LATENCY_CLOCK)
create_clock -name $clock -period $::env(LATENCY_PERIOD) [get_ports $clock]
set_propagated_clock [all_clocks]
set_input_transition $::env(LATENCY_TRANSITION) [get_ports $clock]

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match fakeram* $cell] || [string match fakeregfile* $cell]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "partition_latency.tcl: no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    error "partition_latency.tcl: $clock reaches no flop"
}
set arrivals [lsort -real $arrivals]
puts [format "LATENCY %.1f %.1f %d" [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
