# ============================================================================
# route_util.tcl  Shared procedures of the clock tree and routing stages
# ============================================================================

# ----------------------------------------------------------------------------
# Opening a stage
# ----------------------------------------------------------------------------

# The clock wires are estimated on the layer that carries the tree, instead of
# the platform's mean over all layers. The SDC is read by the caller once the
# parasitics are in place, so that its port delays find their reference pins.
proc open_routing_stage {odb} {
    global dont_use signal_layers clock_layers clock_wire_layer
    read_db $odb
    read_corner_libraries
    set_layer_parasitics
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# A level may keep a slew and capacitance margin (slew_margin, in percent)
# in its repairs, since new nets are estimated until they are routed. Run
# T5's top ended with 22 pins over the limit after its ECO repair, the worst
# by 36%, most by under 2%.
proc design_margins {} {
    if {[info exists ::slew_margin]} {
        return [list -slew_margin $::slew_margin -cap_margin $::slew_margin]
    }
    return {}
}

# Width and spacing of the trunk's non-default rule on its wide layers
proc apply_trunk_rule {} {
    global trunk_ndr trunk_wide_layers trunk_width_factor trunk_wide_spacing
    set rule [[ord::get_db_block] findNonDefaultRule $trunk_ndr]
    if {$rule eq "NULL"} {
        error "no non-default rule $trunk_ndr"
    }
    foreach name $trunk_wide_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        $layer_rule setWidth [expr {$trunk_width_factor * [$layer getWidth]}]
        $layer_rule setSpacing [expr {max([$layer_rule getSpacing], round($trunk_wide_spacing * [dbu]))}]
    }
}

# Wires of the trunk's nets on its wide layers, as {layer xMin yMin xMax yMax}
# in database units
proc trunk_wide_shapes {} {
    global trunk_ndr trunk_wide_layers
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $trunk_ndr || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] in $trunk_wide_layers} {
                lappend shapes $shape
            }
        }
    }
    return $shapes
}

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Nets with a wire on a trunk layer nearer to the trunk's wide wires than
# the LEF's wide-wire spacing
proc nets_beside_trunk {} {
    global trunk_wide_spacing trunk_ndr
    set spacing [expr {round($trunk_wide_spacing * [dbu])}]
    set trunk [trunk_wide_shapes]
    set layers [lsort -unique [lmap shape $trunk {lindex $shape 0}]]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_ndr} {
            continue
        }
        set near 0
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ni $layers} {
                continue
            }
            foreach wide $trunk {
                lassign $wide wide_layer u1 v1 u2 v2
                set dx [expr {max(0, $u1 - $x2, $x1 - $u2)}]
                set dy [expr {max(0, $v1 - $y2, $y1 - $v2)}]
                if {$wide_layer eq $layer && hypot($dx, $dy) < $spacing} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc read_built_clock_sdc {} {
    set ::clock_tree_built 1
    read_mode_sdc func
}

# Location and master of every instance, by name, to find what a repair
# changed
proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Only new, moved and resized cells are legalized; the rest stay locked, so
# that their nets keep their wires (run T4b: 549 nets rerouted for 41
# repairs with every cell free to move). Should that leave a new cell no
# room, the placement is legalized again with every cell free.
proc legalize_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set legalized [expr {![catch {detailed_placement} message]}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {!$legalized} {
        puts "legalization with unchanged cells locked failed ($message); legalizing with every cell free"
        detailed_placement
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Clock pins of every macro, as a list of {instance pin net}.
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [llength [get_property $pin clocks]]} {
                lappend found [list $inst [[$iterm getMTerm] getName] $net]
            }
        }
    }
    return $found
}

# Nets of the tree below a root net that drive register clock pins, each as
# {net x y driver} with the driving instance and its location.
proc leaf_clock_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                set drives_flops 1
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {!$drives_flops} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set box [$driver getBBox]
                lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $driver]
            }
        }
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge of one clock at a pin at one corner,
# in ps, propagated through the tree
proc clock_arrival {pin clock scene} {
    sta::worst_slack_cmd max
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
            set arrival [expr {1e12 * [$path arrival]}]
            break
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "no propagated arrival of $clock at [get_full_name $pin] at $scene"
    }
    return $arrival
}

# The same at the clock pin of every flop of one clock, sorted. Macros are
# left out.
proc flop_clock_latencies {clock scene} {
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
            lappend found [clock_arrival $pin $clock $scene]
        }
    }
    if {![llength $found]} {
        error "no flops of $clock"
    }
    return [lsort -real $found]
}

proc worst_slack_ps {scene side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

proc total_negative_slack_ps {scene side} {
    return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
}

# Appends hold, clock and routing figures to the stage report that
# report_stage has written. Extra lines come as {label value} pairs.
proc report_routing_stage {stage {extra {}}} {
    global reports_dir
    set file $reports_dir/$stage.rpt
    set summary {}

    lappend summary [format "%-34s %10.1f" "setup WNS slow (ps)" [worst_slack_ps slow max]]
    lappend summary [format "%-34s %10.1f" "setup TNS slow (ps)" [total_negative_slack_ps slow max]]
    lappend summary [format "%-34s %10.1f" "setup WNS fast (ps)" [worst_slack_ps fast max]]
    lappend summary [format "%-34s %10.1f" "hold WNS fast (ps)" [worst_slack_ps fast min]]
    lappend summary [format "%-34s %10.1f" "hold TNS fast (ps)" [total_negative_slack_ps fast min]]
    lappend summary [format "%-34s %10.1f" "hold WNS slow (ps)" [worst_slack_ps slow min]]
    lappend summary [format "%-34s %10d" "hold violations" [sta::endpoint_violation_count min]]
    foreach clock $::report_flop_clocks {
        foreach scene {slow fast} {
            set latencies [flop_clock_latencies $clock $scene]
            set first [lindex $latencies 0]
            set last  [lindex $latencies end]
            lappend summary [format "%-34s %10s" "$clock insertion $scene (ps)" [format "%.1f - %.1f" $first $last]]
            lappend summary [format "%-34s %10.1f" "$clock skew $scene (ps)" [expr {$last - $first}]]
        }
    }
    foreach {label value} $extra {
        lappend summary [format "%-34s %10s" $label $value]
    }

    set out [open $file a]
    puts $out "Clock trees, hold and routing"
    puts $out ""
    puts $out [join $summary \n]
    puts $out ""
    close $out

    foreach scene {slow fast} {
        tee -file $file -append -quiet [list report_clock_skew -scenes $scene -digits 1]
        foreach clock $::report_clocks {
            tee -file $file -append -quiet [list report_clock_latency -clocks $clock -scenes $scene -digits 1]
        }
    }
    tee -file $file -append -quiet [list report_checks -path_delay min -group_path_count 5 \
        -scenes fast -fields {slew capacitance fanout} -digits 1]

    puts "$stage: [join [lmap line $summary {regsub -all {\s+} [string trim $line] { }}] {, }]"
}
