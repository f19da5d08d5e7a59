# ============================================================================
# gate_enable.tcl  Enable slack at the five regional clock gates
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

read_mode_sdc func
require_clocked_registers

set gates {
    u_gate_channel0/u_gate
    u_gate_channel1/u_gate
    u_gate_channel2/u_gate
    u_gate_channel3/u_gate
    u_gate_readout/u_gate
}

# ----------------------------------------------------------------------------
# Enable checks
# ----------------------------------------------------------------------------

# The enable's setup and hold are the gate's own library checks against the
# rising edge at its clock pin, so an enable that no register reaches has no
# path and fails.
set rows {}
set failures {}
set worst {setup {} hold {}}
foreach gate $gates {
    set enable [get_pins $gate/ENA]
    set row [format "%-24s" $gate]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -to $enable -path_delay $side]
        if {![llength $ends]} {
            error "no $check check at $gate/ENA"
        }
        set end [lindex $ends 0]
        set slack [expr {[$end slack] * 1e12}]
        set start [get_full_name [[[[$end path] start_path] pin] instance]]
        append row [format " %10.1f  %-44s" $slack $start]
        if {$slack < 0} {
            lappend failures [format "%s %s slack %.1f ps" $gate $check $slack]
        }
        set previous [dict get $worst $check]
        if {![llength $previous] || $slack < [lindex $previous 0]} {
            dict set worst $check [list $slack $enable]
        }
    }
    lappend rows [string trimright $row]
}

set report $out_dir/gate_enable_$corner.rpt
set handle [open $report w]
puts $handle "Clock gate enable slack of trb read flat, func mode, $corner corner (ps)"
puts $handle ""
puts $handle [format "%-24s %10s  %-44s %10s  %s" gate setup "setup startpoint" hold "hold startpoint"]
puts $handle [join $rows \n]
puts $handle ""
close $handle
report_checks -path_delay max -to [lindex [dict get $worst setup] 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -to [lindex [dict get $worst hold] 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report

set handle [open $report]
puts [read $handle]
close $handle

if {[llength $failures]} {
    puts "GATE ENABLE FAIL $corner: [join $failures {; }]"
    error "gate enable slack is negative at $corner"
}
puts "GATE ENABLE PASS $corner"
