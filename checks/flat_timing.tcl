# ============================================================================
# flat_timing.tcl  Setup and hold across both levels, read flat
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set mode $::env(FLAT_MODE)
read_mode_sdc $mode

require_clocked_registers

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report $out_dir/flat_timing_${mode}_$corner.rpt
set rows {}
set failures {}
set worst_pins {}
foreach {check side} {setup max hold min} {
    # A path end lives only until the next slack query, so its pin is taken first.
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        error "no $check check found in $mode mode at $corner"
    }
    set pin [[lindex $ends 0] pin]
    set endpoint [get_full_name $pin]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    lappend rows [format "%-6s %10.1f %12.1f %10d  %s" $check $wns $tns $count $endpoint]
    lappend worst_pins $side $pin
    if {$wns < 0} {
        lappend failures [format "%s slack %.1f ps at %s, %d endpoints" $check $wns $endpoint $count]
    }
}

set handle [open $report w]
puts $handle "Flat timing of trb, $mode mode, $corner corner (ps)"
puts $handle ""
puts $handle [format "%-6s %10s %12s %10s  %s" check WNS TNS violations "worst endpoint"]
puts $handle [join $rows \n]
puts $handle ""
close $handle
foreach {side pin} $worst_pins {
    report_checks -path_delay $side -to $pin -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}

set handle [open $report]
puts [read $handle]
close $handle

if {[llength $failures]} {
    puts "FLAT TIMING FAIL $mode $corner: [join $failures {; }]"
    error "flat timing fails in $mode mode at $corner"
}
puts "FLAT TIMING PASS $mode $corner"
