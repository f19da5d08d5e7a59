# ============================================================================
# clock_report.tcl  Insertion delay, skew and core clock trunk
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

read_mode_sdc func
require_clocked_registers

# Targets of the specification in ps, judged at the slow corner
set limits {
    core_clk   {595 100}
    probe0_clk {350 80}
    probe1_clk {350 80}
    probe2_clk {350 80}
    probe3_clk {350 80}
    host_clk   {350 80}
}
set judged [expr {$corner eq "slow"}]

set gates {
    u_gate_channel0/u_gate
    u_gate_channel1/u_gate
    u_gate_channel2/u_gate
    u_gate_channel3/u_gate
    u_gate_readout/u_gate
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latest arrival of the rising clock edge at a pin, propagated: the clock's
# name, the arrival in ps and the path. An ideal clock or a pin that only a
# falling source edge reaches gives an empty list.
proc rising_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        return {}
    }
    return [list $clock [expr {[$path arrival] * 1e12}] $path]
}

proc arrival_row {label values} {
    lassign [statistics $values] count low mean high
    return [format "%-28s %8d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

# Clock gates are no sinks. SRAM clock pins are gathered apart.
set readout_gclk [get_pins u_gate_readout/u_gate/GCLK]
set flops  [dict create]
set macros [dict create]
set groups [dict create]
set wrong  {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    set arrival [rising_arrival $pin]
    if {![llength $arrival]} {
        lappend wrong [get_full_name $pin]
        continue
    }
    lassign $arrival clock time path
    if {[string match fake* $cell]} {
        dict lappend macros $clock $time
        continue
    }
    dict lappend flops $clock $time
    if {$clock ne "core_clk"} {
        continue
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_channel\d)/} $name -> partition]} {
        dict lappend groups $partition $time
    } elseif {[lsearch -exact [$path pins] $readout_gclk] >= 0} {
        dict lappend groups "top, readout gate" $time
    } else {
        dict lappend groups "top, ungated" $time
    }
}
if {[llength $wrong]} {
    error "[llength $wrong] register clock pins have no propagated rising clock edge, such as [join [lrange $wrong 0 4] {, }]"
}
set core_groups [concat $partitions {{top, readout gate} {top, ungated}}]
foreach group $core_groups {
    if {![dict exists $groups $group]} {
        error "no core flop found in $group"
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

set failures {}
set lines {}
lappend lines "Clock insertion delay and skew of trb read flat, $corner corner (ps)"
lappend lines ""
lappend lines "Latest arrival of the rising edge at each register clock pin, propagated."
lappend lines "Skew is the spread of those arrivals. SRAM clock pins are listed apart."
lappend lines [expr {$judged ? "Targets are judged at this corner." : "Targets are judged at the slow corner only."}]
lappend lines ""
lappend lines [format "%-28s %8s %8s %8s %8s %8s %10s  %s" clock registers min mean max skew limits verdict]
dict for {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    if {![dict exists $flops $clock]} {
        error "$clock reaches no register"
    }
    set values [dict get $flops $clock]
    lassign [statistics $values] count low mean high
    set skew [expr {$high - $low}]
    set verdict [expr {$judged ? "pass" : "-"}]
    if {$judged && ($high > $insertion_limit || $skew > $skew_limit)} {
        set verdict FAIL
        lappend failures [format "%s insertion %.1f ps, skew %.1f ps" $clock $high $skew]
    }
    lappend lines [format "%-28s %8d %8.1f %8.1f %8.1f %8.1f %10s  %s" $clock $count $low $mean $high $skew \
        $insertion_limit/$skew_limit $verdict]
}
lappend lines ""
lappend lines [format "%-28s %8s %8s %8s %8s %8s" "SRAM clock pins" pins min mean max spread]
dict for {clock values} $macros {
    lappend lines [arrival_row $clock $values]
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# The port's driving cell delay shows at the loads of its net, and a
# partition pin is a hierarchical pin with no arrival of its own, so the
# first cells on each net stand for the port and the pins.
proc first_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_leaf] && [$pin is_load]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc point_row {label pins} {
    if {![llength $pins]} {
        error "$label: no pin found"
    }
    set latest {}
    foreach pin $pins {
        set arrival [rising_arrival $pin]
        if {![llength $arrival]} {
            error "no propagated core_clk edge at [get_full_name $pin]"
        }
        set time [lindex $arrival 1]
        if {![llength $latest] || $time > [lindex $latest 0]} {
            set latest [list $time [get_full_name $pin]]
        }
    }
    return [format "%-40s %8.1f  %s" $label {*}$latest]
}

lappend lines ""
lappend lines "Core clock trunk"
lappend lines ""
lappend lines [format "%-40s %8s  %s" point arrival pin]
lappend lines [point_row "core_clk port, first load" [first_loads [get_nets core_clk]]]
foreach gate $gates {
    lappend lines [point_row "gate $gate" [get_pins $gate/CLK]]
}
foreach partition $partitions {
    lappend lines [point_row "$partition core_clk, first load" [first_loads [get_nets $partition/core_clk]]]
}

lappend lines ""
lappend lines [format "%-28s %8s %8s %8s %8s %8s" "core flops" count min mean max spread]
foreach group $core_groups {
    lappend lines [arrival_row $group [dict get $groups $group]]
}

set report $out_dir/clock_report_$corner.rpt
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
    puts "CLOCK REPORT FAIL $corner: [join $failures {; }]"
    error "clock targets missed at $corner"
}
puts "CLOCK REPORT PASS $corner"
