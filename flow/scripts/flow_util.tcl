# ============================================================================
# flow_util.tcl  Shared procedures of the placement stages
# ============================================================================

set flow_start [clock seconds]

# ----------------------------------------------------------------------------
# Opening a stage
# ----------------------------------------------------------------------------

proc read_corner_libraries {} {
    global corner_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1140
    define_corners {*}[dict keys $corner_libs]
    dict for {corner files} $corner_libs {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# The SDC is read under a trap, so that a constraint naming an object that
# does not exist stops the stage instead of leaving a warning in the log.
proc read_mode_sdc {mode} {
    global sdc_modes
    set file [dict get $sdc_modes $mode]
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set messages [utl::teeStringEnd]
    set missing [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
    if {[llength $missing]} {
        error "$file names [llength $missing] objects that do not exist:\n[join $missing \n]"
    }
    if {$failed} {
        error "$file: $message"
    }
}

proc open_stage {odb} {
    global dont_use signal_layers clock_layers
    read_db $odb
    read_corner_libraries
    read_mode_sdc func
    set_layer_parasitics
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells added by the stage join the supply nets before the database is kept.
proc write_stage {stage} {
    global build_dir sdc_modes
    global_connect
    write_db $build_dir/$stage.odb
    file copy -force [dict get $sdc_modes func] $build_dir/$stage.sdc
    file copy -force [dict get $sdc_modes shift] $build_dir/${stage}_shift.sdc
}

# ----------------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------------

proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_um {value} {
    return [expr {double($value) / [dbu]}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Side of the master (W, E, S or N) on which its signal pins lie, in R0.
proc pin_side {master} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set votes [dict create W 0 E 0 S 0 N 0]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        set gaps [dict create \
            W [$box xMin] E [expr {$width - [$box xMax]}] \
            S [$box yMin] N [expr {$height - [$box yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        dict incr votes $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Side of a placed instance on which its signal pins lie.
proc placed_pin_side {inst} {
    set side [pin_side [$inst getMaster]]
    set orient [$inst getOrient]
    set mirror_x [dict create W E E W S S N N]
    set mirror_y [dict create W W E E S N N S]
    switch $orient {
        R0   { return $side }
        MY   { return [dict get $mirror_x $side] }
        MX   { return [dict get $mirror_y $side] }
        R180 { return [dict get $mirror_y [dict get $mirror_x $side]] }
        default { error "[$inst getName] has orientation $orient, which the floorplan does not use" }
    }
}

# Orientation (R0 or MY) that turns the master's pin edge to the given side.
proc orientation_facing {master side} {
    set native [pin_side $master]
    if {$native eq $side} {
        return R0
    }
    if {"$native$side" in {WE EW}} {
        return MY
    }
    error "[$master getName] has its pins on side $native and cannot face $side by a mirror"
}

# Clock port that reaches a flop's clock pin, traced back through buffers,
# inverters and clock gates.
proc clock_port_of {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            return ""
        }
    }
    return ""
}

proc flop_clocks {} {
    set clock_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst]} {
            dict set clock_of $inst [clock_port_of $inst]
        }
    }
    return $clock_of
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Driver of an input pin, seen through buffers and inverters, as
# {port NAME}, {inst INSTANCE} or nothing.
proc source_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![is_repeater $driver]} {
            return [list inst $driver]
        }
        set iterm [repeater_input $driver]
    }
}

# Input pins reached from a net, seen through buffers and inverters, with
# port:NAME for an output port.
proc net_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks port:[$bterm getName]
        }
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {![is_repeater $inst]} {
            lappend sinks $load
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[net_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

proc sinks_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    return [net_sinks $net]
}

# A synchronizer's first stage takes an asynchronous port or a flop of the
# other clock, and feeds nothing but the D pin of one flop on its own clock.
# Returns a dictionary from each first stage to its second stage.
proc is_asynchronous_port {port inst} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_pins [$inst getName]/D] -path_delay max]
    return [expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}]
}

proc synchronizer_stages {clock_of} {
    set second_of [dict create]
    dict for {inst clock} $clock_of {
        lassign [source_of [$inst findITerm D]] kind source
        if {$kind eq "port"} {
            if {![is_asynchronous_port $source $inst]} {
                continue
            }
        } elseif {$kind eq "inst"} {
            if {![is_flop $source] || [dict get $clock_of $source] eq $clock} {
                continue
            }
        } else {
            continue
        }
        set sinks [sinks_of [$inst findITerm QN]]
        if {[llength $sinks] != 1 || [string match port:* [lindex $sinks 0]]} {
            continue
        }
        set sink [lindex $sinks 0]
        set next [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [is_flop $next] && [dict get $clock_of $next] eq $clock} {
            dict set second_of $inst $next
        }
    }
    return $second_of
}

# check_setup findings as three lists: unconstrained endpoints, endpoints that
# only a set_max_delay reaches (an asynchronous input into its synchronizer),
# which are bounded although check_setup lists them, and other warnings.
proc timing_setup_findings {} {
    tee -variable messages -quiet \
        {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set unbounded {}
    set bounded {}
    set others {}
    set listing 0
    foreach line [split $messages \n] {
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Warning:} $line]} {
            set listing 0
            lappend others $line
            continue
        }
        if {!$listing || [string trim $line] eq ""} {
            continue
        }
        set name [string trim $line]
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
            set endpoint [get_ports -quiet $name]
        }
        set ends [find_timing_paths -to $endpoint -path_delay max]
        if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
            lappend bounded $name
        } else {
            lappend unbounded $name
        }
    }
    return [list $unbounded $bounded $others]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc cell_census {} {
    set census [dict create cells 0 flops 0 slvt 0 taps 0 macros 0 \
        cell_area 0.0 tap_area 0.0 macro_area 0.0]
    set um2 [expr {double([dbu]) * [dbu]}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
        if {[$master isBlock]} {
            dict incr census macros
            dict set census macro_area [expr {[dict get $census macro_area] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr census taps
            dict set census tap_area [expr {[dict get $census tap_area] + $area}]
        } else {
            dict incr census cells
            dict set census cell_area [expr {[dict get $census cell_area] + $area}]
            if {[is_flop $inst]} {
                dict incr census flops
            }
            if {[string match *_SL [$master getName]]} {
                dict incr census slvt
            }
        }
    }
    return $census
}

proc report_stage {stage} {
    global reports_dir report_corner flow_start
    file mkdir $reports_dir
    set file $reports_dir/$stage.rpt
    set census [cell_census]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
    set used [expr {[dict get $census cell_area] + [dict get $census tap_area] + [dict get $census macro_area]}]
    set scene [sta::find_scene $report_corner]
    set wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]

    set out [open $file w]
    puts $out "Stage $stage of [[ord::get_db_block] getName]"
    puts $out ""
    puts $out [format "%-26s %12d" "standard cells" [dict get $census cells]]
    puts $out [format "%-26s %12d" "flops" [dict get $census flops]]
    puts $out [format "%-26s %12d" "SLVT cells" [dict get $census slvt]]
    puts $out [format "%-26s %12.1f" "SLVT share (%)" [expr {100.0 * [dict get $census slvt] / max(1, [dict get $census cells])}]]
    puts $out [format "%-26s %12d" "tap cells" [dict get $census taps]]
    puts $out [format "%-26s %12d" "macros" [dict get $census macros]]
    puts $out [format "%-26s %12.1f" "cell area (um2)" [dict get $census cell_area]]
    puts $out [format "%-26s %12.1f" "macro area (um2)" [dict get $census macro_area]]
    puts $out [format "%-26s %12.1f" "core area (um2)" $core_area]
    puts $out [format "%-26s %12s" "core outline (um)" [format "%.3f x %.3f" [to_um [$core dx]] [to_um [$core dy]]]]
    puts $out [format "%-26s %12.1f" "utilization (%)" [expr {100.0 * $used / $core_area}]]
    puts $out [format "%-26s %12.1f" "setup WNS $report_corner (ps)" $wns]
    puts $out [format "%-26s %12.1f" "setup TNS $report_corner (ps)" $tns]
    puts $out [format "%-26s %12d" "setup violations" [sta::endpoint_violation_count max]]
    puts $out [format "%-26s %12d" "slew violations" [sta::max_slew_violation_count]]
    puts $out [format "%-26s %12d" "capacitance violations" [sta::max_capacitance_violation_count]]
    puts $out [format "%-26s %12d" "elapsed (s)" [expr {[clock seconds] - $flow_start}]]
    lassign [timing_setup_findings] unbounded bounded others
    puts $out ""
    puts $out "Unconstrained endpoints: [llength $unbounded] [lrange $unbounded 0 19]"
    puts $out "Bounded by set_max_delay alone: [llength $bounded] $bounded"
    foreach line $others {
        puts $out $line
    }
    puts $out ""
    close $out

    tee -file $file -append -quiet [list report_checks -path_delay max -group_path_count 5 \
        -scenes $report_corner -fields {slew capacitance fanout} -digits 1]

    puts [format "%s: %d cells, %d flops, utilization %.1f%%, WNS %.1f ps, TNS %.1f ps at %s" \
        $stage [dict get $census cells] [dict get $census flops] \
        [expr {100.0 * $used / $core_area}] $wns $tns $report_corner]
}
