# ============================================================================
# risk_paths.tcl  Worst slack of the known-risk paths
# ============================================================================

set corners {slow fast}
set level   $::env(RISK_LEVEL)
set out_dir $::env(TIMING_OUT)
if {$level ni {trb trb_channel}} {
    error "RISK_LEVEL is $level, not trb or trb_channel"
}

# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------

proc write_table {} {
    global corners level out_dir
    foreach corner $corners {
        set file $out_dir/risk_paths_${level}_$corner.piece
        if {![file isfile $file]} {
            error "no figures for the $corner corner ($file)"
        }
        set handle [open $file]
        set piece [read $handle]
        close $handle
        if {[catch {dict size $piece}] || ![dict exists $piece inputs] || ![dict exists $piece rows]} {
            error "$file is not a figures file of this script"
        }
        dict set pieces $corner $piece
    }
    set inputs [dict get $pieces slow inputs]
    if {[dict get $pieces fast inputs] ne $inputs} {
        error "the slow and fast figures come from other input files"
    }

    set lines {}
    lappend lines "Known-risk paths of $level, func mode, worst slack in ps"
    lappend lines ""
    lappend lines [format "%-18s %-36s %s" input file "modified (UTC)"]
    foreach {label file time} $inputs {
        lappend lines [format "%-18s %-36s %s" $label $file $time]
    }
    lappend lines ""
    lappend lines "Each row is one path set, timed with propagated clocks on the extracted"
    lappend lines "parasitics. The corners slow and fast read the kit's SS and FF Liberty views,"
    lappend lines "each in a session of its own. A slack on a path through an SRAM rests on"
    lappend lines "its typical-only view and is an estimate."
    lappend lines ""
    set failures {}
    foreach corner $corners {
        lappend lines [format "%-4s %-40s %-6s %9s  %-56s %s" corner "path set" check slack startpoint endpoint]
        foreach row [dict get $pieces $corner rows] {
            lassign $row risk check slack start end
            lappend lines [format "%-4s %-40s %-6s %9s  %-56s %s" \
                [dict get {slow SS fast FF} $corner] $risk $check [format %+.1f $slack] $start $end]
            if {$slack < 0} {
                lappend failures [format "%s %s %s %.1f ps" $risk $corner $check $slack]
            }
        }
        lappend lines ""
    }

    set report $out_dir/risk_paths_$level.rpt
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "risk path table written: $report"
    if {[llength $failures]} {
        puts "RISK PATHS FAIL $level: [join $failures {; }]"
        error "negative slack on a known-risk path of $level"
    }
    puts "RISK PATHS PASS $level"
}

if {$::env(RISK_STEP) eq "join"} {
    write_table
    exit
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A failed session must not leave an older piece for the join to pick up.
set corner $::env(FLAT_CORNER)
set piece_file $out_dir/risk_paths_${level}_$corner.piece
file delete $piece_file

if {$level eq "trb"} {
    source [file dirname [info script]]/flat_design.tcl
    read_mode_sdc func
    require_clocked_registers
    set input_labels {top_netlist TOP_NETLIST top_spef TOP_SPEF channel_netlist CHANNEL_NETLIST channel_spef CHANNEL_SPEF}
    set channel_paths {u_channel0/ u_channel1/ u_channel2/ u_channel3/}
} else {
    # The partition alone, under its own functional constraints. It holds no
    # clock gate, so the kit's sequential view serves as it is.
    set project_dir  [file normalize [file dirname [info script]]/..]
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set input_labels {channel_netlist CHANNEL_NETLIST channel_spef CHANNEL_SPEF}
    foreach {label variable} $input_labels {
        if {![info exists ::env($variable)] || ![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
            error "$variable does not name a readable file"
        }
    }
    if {![dict exists {slow SS fast FF} $corner]} {
        error "FLAT_CORNER is $corner, not slow or fast"
    }
    set corner_tag [dict get {slow SS fast FF} $corner]
    file mkdir $out_dir

    suppress_msg 1212 1010
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    foreach name {fakeram_256x128 fakeregfile_64x64} {
        read_liberty $platform_dir/lib/NLDM/$name.lib
    }
    read_verilog $::env(CHANNEL_NETLIST)
    link_design trb_channel

    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {read_sdc $project_dir/constraints/trb_channel.sdc} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "trb_channel.sdc: $message"
    }
    if {[regexp -line {^.*not found.*$} $messages missing]} {
        error "trb_channel.sdc names an object that does not exist: $missing"
    }
    read_spef $::env(CHANNEL_SPEF)
    set channel_paths {{}}
}

# Drivers without parasitics, checked against every reported path below
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}
if {$partial_count} {
    error "$partial_count drivers are partially annotated"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
        dict set unannotated $name 1
    }
}
puts "parasitics: $unannotated_count drivers without parasitics, none of them allowed on a reported path"

# ----------------------------------------------------------------------------
# Path sets
# ----------------------------------------------------------------------------

# Data pins of the flops whose names match, the enable pins of clock gates,
# or ports. A pattern that matches nothing fails the check.
proc data_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        if {[string match port:* $pattern]} {
            set found [get_ports -quiet [string range $pattern 5 end]]
        } elseif {[string match gate:* $pattern]} {
            set found [get_pins -quiet [string range $pattern 5 end]/ENA]
        } else {
            set found [get_pins -quiet $pattern/D]
        }
        if {![llength $found]} {
            error "$pattern matches no flop, gate or port"
        }
        lappend pins {*}$found
    }
    return $pins
}

proc start_points {patterns} {
    set points {}
    foreach pattern $patterns {
        if {[string match port:* $pattern]} {
            set found [get_ports -quiet [string range $pattern 5 end]]
        } else {
            set found [get_cells -quiet $pattern]
        }
        if {![llength $found]} {
            error "$pattern matches no start point"
        }
        lappend points {*}$found
    }
    return $points
}

# Label, start patterns (empty: any start) and end patterns
set sets {}
set window_registers {
    trailing capture_low requested ring_low held_low window_end window_start
    window_length window_offset start_address read_address
}
if {$level eq "trb"} {
    set state_registers {sequencer_state state_onehot unit_state fire counter_reach gen_counter*pending_clear gen_counter*pending_count}
    set ends {}
    foreach name $state_registers {
        lappend ends "u_trigger/$name*"
    }
    lappend sets "sequencer decision" {} $ends
    lappend sets "sequencer decision from matches" {u_trigger/match_boundary*} $ends

    foreach k {0 1 2 3} {
        lappend sets "match crossing, channel $k" [list u_channel$k/u_comparators/match*] {u_trigger/match_boundary*}
    }
    foreach k {0 1 2 3} {
        lappend sets "freeze crossing, channel $k" {u_trigger/trig_freeze* u_trigger/trig_fire*} \
            [list u_channel$k/freeze* u_channel$k/fire*]
    }

    foreach gate {channel0 channel1 channel2 channel3 readout} {
        lappend sets "gate enable, $gate" {u_gate_control/*gate_enable*} [list gate:u_gate_$gate/u_gate]
    }

    lappend sets "host link inputs" {port:host_in_valid port:host_in_data*} {}
    lappend sets "host_out_ready" {port:host_out_ready} {}
    lappend sets "host link outputs" {} {port:host_in_ready port:host_out_valid port:host_out_data*}
} else {
    lappend sets "match out of the channel" {u_comparators/match*} {port:trig_match*}
    lappend sets "freeze into the channel" {port:trig_freeze port:trig_fire} {freeze* fire*}
}

# Inside each partition instance, or the partition alone
foreach prefix $channel_paths {
    set name [expr {$prefix eq "" ? "" : ", channel [string index $prefix end-1]"}]
    lappend sets "freeze to ring write enable$name" [list ${prefix}freeze*] \
        [list ${prefix}u_ring/ram_enable* ${prefix}u_ring/ram_write*]
    set ends {}
    foreach register $window_registers {
        lappend ends ${prefix}u_reader/$register*
    }
    lappend sets "window start$name" {} $ends
    lappend sets "window read address$name" [list ${prefix}u_reader/read_address*] \
        [list ${prefix}u_ring/ram_row* ${prefix}u_ring/ram_enable*]
}

# ----------------------------------------------------------------------------
# Worst slack of each set
# ----------------------------------------------------------------------------

set rows {}
set worst_ends {}
foreach {label from to} $sets {
    set from_arguments {}
    if {[llength $from]} {
        set from_arguments [list -from [start_points $from]]
    }
    set arguments $from_arguments
    if {[llength $to]} {
        lappend arguments -to [data_pins $to]
    }
    foreach {check side} {setup max hold min} {
        # A path end lives only until the next slack query, so its figures are
        # taken first.
        set ends [find_timing_paths {*}$arguments -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            error "$label: no constrained $check path in the set"
        }
        set end [lindex $ends 0]
        set path [$end path]

        # A path across a net without parasitics would be timed without its wire
        foreach pin [$path pins] {
            if {[dict exists $unannotated [get_full_name $pin]]} {
                error "$label: [get_full_name $pin] drives a net without parasitics"
            }
        }

        set slack [expr {[$end slack] * 1e12}]
        set start_pin [[$path start_path] pin]
        if {[$start_pin is_top_level_port]} {
            set start [get_full_name $start_pin]
        } else {
            set start [get_full_name [$start_pin instance]]
        }
        set endpoint [get_full_name [$end pin]]
        lappend rows [list $label $check $slack $start $endpoint]
        lappend worst_ends [list $label $side [$end pin] $from_arguments]
    }
}

# ----------------------------------------------------------------------------
# Figures and paths
# ----------------------------------------------------------------------------

set inputs {}
foreach {input variable} $input_labels {
    set file $::env($variable)
    lappend inputs $input $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]
}

set paths_report $out_dir/risk_paths_${level}_$corner.rpt
set handle [open $paths_report w]
puts $handle "Worst path of each known-risk set of $level, func mode, $corner corner"
close $handle
foreach worst $worst_ends {
    lassign $worst label side pin from_arguments
    set handle [open $paths_report a]
    puts $handle "\n$label, [dict get {max setup min hold} $side]"
    close $handle
    report_checks {*}$from_arguments -path_delay $side -to $pin -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths_report
}

set handle [open $piece_file.[pid] w]
puts $handle [list inputs $inputs rows $rows]
close $handle
file rename -force $piece_file.[pid] $piece_file
foreach row $rows {
    lassign $row label check slack start endpoint
    puts [format "%-40s %-6s %9.1f  %s -> %s" $label $check $slack $start $endpoint]
}
puts "risk path figures written: $piece_file"
