# ============================================================================
# power_modes.tcl  Power of one level in one activity scenario
# ============================================================================

set project_dir [file normalize [file dirname [info script]]/..]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

proc input_path {variable} {
    set file [required $variable]
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        error "$variable: cannot read $file"
    }
    return $file
}

set level    [required POWER_LEVEL]
set scenario [required POWER_SCENARIO]
set activity [input_path POWER_ACTIVITY]
set report   [required POWER_REPORT]
if {$level ni {trb trb_channel}} {
    error "POWER_LEVEL is $level, not trb or trb_channel"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The top is read flat with its four partitions, so that the activity inside
# each partition instance reaches its own cells.
if {$level eq "trb"} {
    set ::env(FLAT_CORNER) typ
    source $project_dir/checks/flat_design.tcl
    set prefix ""
} else {
    set platform_dir [required FLOW_HOME]/platforms/asap7
    suppress_msg 1212
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        read_liberty $platform_dir/lib/NLDM/$name.lib
    }
    read_verilog [input_path CHANNEL_NETLIST]
    link_design trb_channel
    read_spef [input_path CHANNEL_SPEF]

    # the activity of the first partition instance in the top's testbench
    set prefix "u_channel0."
}

# ----------------------------------------------------------------------------
# Simulated activity
# ----------------------------------------------------------------------------

# One line per RTL bit below the design under test: path, transitions per
# ns and the share of time at 1
set handle [open $activity]
set window_ns 0.0
while {[gets $handle line] >= 0} {
    if {[regexp {^# window_ns (\S+)} $line -> window_ns]} {
        continue
    }
    lassign [split $line \t] path density duty
    set bit($path) [list $density $duty]
}
close $handle
if {![array size bit] || $window_ns <= 0.0} {
    error "$activity holds no activity or no window"
}
puts "activity: [array size bit] bits over $window_ns ns"

proc bit_activity {path} {
    global bit prefix
    if {[info exists bit($prefix$path)]} {
        return $bit($prefix$path)
    }
    return {}
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each clock runs at the edge rate that the simulation gave its source. A
# gate's output is its own clock source, so the flops behind it see the
# gated rate. A gate that never opened gets a period of one second, which
# leaves its clock network without switching but still in the clock group.
if {$level eq "trb"} {
    set sources {core_clk port core_clk probe0_clk port probe0_clk probe1_clk port probe1_clk
                 probe2_clk port probe2_clk probe3_clk port probe3_clk host_clk port host_clk}
    foreach gate {channel0 channel1 channel2 channel3 readout} {
        lappend sources gated_$gate pin u_gate_$gate/u_gate/GCLK
    }
} else {
    set sources {core_clk port core_clk probe_clk port probe_clk}
}

# With POWER_CLOCKS=open every gated clock runs at the core clock's rate
# over the same register activity, which is the design without its gates.
set open_gates [expr {[info exists ::env(POWER_CLOCKS)] && $::env(POWER_CLOCKS) eq "open"}]
if {$open_gates && ![info exists bit(core_clk)]} {
    error "no simulated activity for core_clk"
}

set clock_rows {}
foreach {name kind object} $sources {
    set value [bit_activity [string map {/ .} $object]]
    if {![llength $value]} {
        error "no simulated activity for the clock source $object"
    }
    set density [lindex $value 0]
    if {$open_gates && ($kind eq "pin" || $level eq "trb_channel" && $name eq "core_clk")} {
        set density [lindex $bit(core_clk) 0]
    }
    if {$density > 0.0} {
        set period [expr {2000.0 / $density}]
    } else {
        set period 1.0e12
    }
    if {$kind eq "port"} {
        create_clock -name $name -period $period [get_ports $object]
    } else {
        create_clock -name $name -period $period [get_pins $object]
    }
    dict set clock_density $name $density
    lappend clock_rows [format "%-16s %-28s %12.4f %14.1f" $name $object $density $period]
}
set_propagated_clock [all_clocks]

# The core clock stops at every gate output, so that behind a gate only
# its own clock reaches the flops.
foreach {name kind object} $sources {
    if {$kind eq "pin"} {
        set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins $object]
    }
}

set fastest_ps 1.0e12
foreach clock [all_clocks] {
    set fastest_ps [expr {min($fastest_ps, [get_property $clock period])}]
}

# ----------------------------------------------------------------------------
# Register, macro and port activity
# ----------------------------------------------------------------------------

# Activity of a pin, given per ns, set per period of the fastest clock
proc set_pin_activity {pin value invert} {
    global fastest_ps
    lassign $value density duty
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -activity [expr {$density * $fastest_ps / 1000.0}] -duty $duty
}

# The SRAMs have clocked pins too, and are counted apart from the flops.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![string match fake* [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}

# A yosys flop carries its RTL register bit in its name, with the cell type
# after the last $_ (u_ring/frame_count[3]$_SDFFE_PP0P_).
set annotated 0
set missing {}
foreach cell $registers {
    set name [get_full_name $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set value {}
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        set value [bit_activity [string map {\\ {} / .} $register]]
    }
    if {![llength $value] || ![llength $outputs]} {
        lappend missing $name
        continue
    }
    foreach pin $outputs {
        set_pin_activity $pin $value [string match QN [get_property $pin name]]
    }
    incr annotated
}
set register_count [llength $registers]
if {!$register_count} {
    error "no register found"
}

set macro_pins 0
set macro_missing {}
foreach cell $macros {
    set path [string map {\\ {} / .} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [bit_activity $path.[get_property $pin name]]
        if {![llength $value]} {
            lappend macro_missing [get_full_name $pin]
            continue
        }
        set_pin_activity $pin $value 0
        incr macro_pins
    }
}

# Ports without a simulated bit are the scan inputs that the netlist alone
# has, held at 0 as in functional mode.
set port_missing {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_density $name]} {
        continue
    }
    set value [bit_activity $name]
    if {![llength $value]} {
        lappend port_missing $name
        set value {0.0 0.0}
    }
    lassign $value density duty
    set_power_activity -input_ports $port -activity [expr {$density * $fastest_ps / 1000.0}] -duty $duty
}

# OpenSTA scales a gate's output clock by the share of time at 1 of the
# gate's enable, so an open gate's enable is held at 1.
if {$open_gates} {
    foreach {name kind object} $sources {
        if {$kind eq "pin"} {
            set gate [get_cells -of_objects [get_pins $object]]
            set_power_activity -pins [get_pins -of_objects $gate -filter "name == ENA"] -activity 0.0 -duty 1.0
        }
    }
}

# ----------------------------------------------------------------------------
# Clock behind each gate
# ----------------------------------------------------------------------------

# Every register clock pin must be reached by one clock alone and switch at
# that clock's simulated rate, so a closed gate leaves its flops without
# clock power. One flop of each clock is reported.
set sample_rows {}
set sample_cells {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set expected [dict get $clock_density $name]
    set pins [all_registers -clock $name -edge_triggered -clock_pins]
    if {![llength $pins]} {
        continue
    }
    foreach pin $pins {
        set reaching [get_property $pin clocks]
        set measured [expr {[lindex [get_property $pin activity] 0] * 1.0e-9}]
        if {[llength $reaching] != 1 || abs($measured - $expected) > 0.01 * $expected + 1.0e-5} {
            set names {}
            foreach other $reaching {
                lappend names [get_name $other]
            }
            error "clock pin [get_full_name $pin] has clocks {$names} and switches at $measured per ns, its clock $name at $expected"
        }
    }
    set pin [lindex $pins 0]
    lappend sample_rows [format "%-16s %10d %12.4f  %s" $name [llength $pins] \
        [expr {[lindex [get_property $pin activity] 0] * 1.0e-9}] [get_full_name $pin]]
    lappend sample_cells [get_cells -of_objects $pin]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle "Power of $level, scenario $scenario, TT, extracted parasitics"
if {$open_gates} {
    puts $handle "every gated clock runs at the core clock's rate"
}
puts $handle "activity window $window_ns ns"
puts $handle ""
puts $handle [format "%-16s %-28s %12s %14s" clock source "edges per ns" "period (ps)"]
puts $handle [join $clock_rows \n]
puts $handle ""
puts $handle [format "annotated registers %d of %d (%.2f%%)" $annotated $register_count \
    [expr {100.0 * $annotated / $register_count}]]
foreach cell $macros {
    dict incr macro_count [get_property $cell ref_name]
}
dict for {name count} $macro_count {
    puts $handle "macro $name $count"
}
puts $handle "annotated macro outputs $macro_pins, without activity [llength $macro_missing]"
puts $handle "input ports held at 0 without activity [llength $port_missing]: [lrange $port_missing 0 9]"
puts $handle "registers without activity: [lrange $missing 0 19]"
puts $handle ""
puts $handle [format "%-16s %10s %12s  %s" clock "clock pins" "edges per ns" "first clock pin"]
puts $handle [join $sample_rows \n]
puts $handle ""
close $handle

report_power -digits 6 >> $report
report_power -instances $sample_cells -digits 6 >> $report
report_power -instances $macros -digits 6 >> $report

set handle [open $report]
puts [read $handle]
close $handle
puts "POWER REPORT WRITTEN $report"
