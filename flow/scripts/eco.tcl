# ============================================================================
# eco.tcl  Repair of the routed database on extracted parasitics
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl

open_routing_stage $build_dir/route.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/route.spef
}
read_built_clock_sdc
set block [ord::get_db_block]

proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Clock balance on the extracted wires
# ----------------------------------------------------------------------------

# A level that lists clocks in eco_balance_clocks ({clock root_net} pairs)
# gets delay buffers in front of every branch or flop of those trees whose
# latest flop lies more than eco_balance_tolerance ps before the tree's
# latest flop, judged on the extracted wires at the slow corner. A buffer
# that makes its branch later than the tree's latest flop comes out again.
# The new nets carry no wire until they are routed, so their buffers come
# out a few ps early here.
proc eco_flop_arrival {iterm clock} {
    set inst [$iterm getInst]
    return [clock_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $clock slow]
}

proc eco_subtree_latest {net clock} {
    set key [$net getId]
    if {[dict exists $::eco_memo $key]} {
        return [dict get $::eco_memo $key]
    }
    set latest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set arrival ""
        if {[is_flop $inst]} {
            set arrival [eco_flop_arrival $iterm $clock]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set arrival [eco_subtree_latest [$output getNet] $clock]
                }
            }
        }
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    dict set ::eco_memo $key $latest
    return $latest
}

# Latest flop below the input ITERM of a repeater or flop
proc eco_below {iterm clock} {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
        return [eco_flop_arrival $iterm $clock]
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return [eco_subtree_latest [$output getNet] $clock]
        }
    }
    return ""
}

proc eco_balance_clock {clock root tolerance} {
    global delay_buffer
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_buffer]
    set ::eco_memo [dict create]
    set latest [eco_subtree_latest $root $clock]
    if {$latest eq ""} {
        error "no flops below [$root getName]"
    }
    set settled {}
    set count 0
    set kept 0
    for {set round 1} {$round <= 12} {incr round} {
        set ::eco_memo [dict create]
        set early {}
        set earliest $latest
        set pending [list $root]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![is_flop $inst] && ![is_repeater $inst]} {
                    continue
                }
                set below [eco_below $iterm $clock]
                if {$below eq ""} {
                    continue
                }
                set earliest [expr {min($earliest, $below)}]
                set key "[$inst getName]/[[$iterm getMTerm] getName]"
                if {$latest - $below > $tolerance && $key ni $settled} {
                    lappend early $iterm
                } elseif {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        puts [format "eco: %s balance round %d: latest %.1f ps, earliest branch %.1f ps, %d early branches" \
            $clock $round $latest $earliest [llength $early]]
        if {![llength $early]} {
            break
        }
        set added {}
        foreach iterm $early {
            set inst   [$iterm getInst]
            set parent [$iterm getNet]
            set name   ${clock}_eco_balance_[incr count]
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block ${name}_y]
            $net setSigType CLOCK
            $iterm disconnect
            $iterm connect $net
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            lappend added [list $buffer $iterm $parent $net]
        }
        set ::eco_memo [dict create]
        foreach entry $added {
            lassign $entry buffer iterm parent net
            set below [eco_below $iterm $clock]
            if {$below > $latest + 2.0} {
                lappend settled "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                [$buffer findITerm A] disconnect
                [$buffer findITerm Y] disconnect
                $iterm disconnect
                $iterm connect $parent
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            } else {
                incr kept
            }
        }
    }
    set ::eco_memo [dict create]
    puts [format "eco: %s: %d delay buffers, latest %.1f ps, earliest branch %.1f ps" $clock $kept $latest $earliest]
    return $kept
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and hold are judged on the extracted wires, which the
# repair on global routes could only estimate. Nets that the repair adds
# are estimated until they are routed.
set before [instance_places]
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]

global_route -start_incremental
set balance_buffers 0
if {[info exists eco_balance_clocks]} {
    foreach {clock root} $eco_balance_clocks {
        incr balance_buffers [eco_balance_clock $clock [$block findNet $root] $eco_balance_tolerance]
    }
}
repair_design

# Setup as well: on the top of run T5 the extracted clock skew between two
# leaf trees left 37 ps of setup at the slow corner
set setup_before [sta::endpoint_violation_count max]
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer,vt_swap

# Hold read on the extracted wires, in functional mode and, with the scan
# enable freed, on the shift paths that the functional trees clock
set hold_before [sta::endpoint_violation_count min]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports $scan_enable]

# Only new and resized cells are legalized; the rest stay locked, so that
# their nets keep their wires (run T4b: 549 nets rerouted for 41 repairs
# with every cell free to move). Should that leave a new cell no room, the
# placement is legalized again with every cell free.
set locked {}
foreach inst [$block getInsts] {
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
    puts "eco: legalization with unchanged cells locked failed ($message); legalizing with every cell free"
    detailed_placement
}
check_placement -verbose

# Every net on a new, moved or resized instance loses its wires and is
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts [format "eco: %d slew, %d capacitance, %d setup and %d hold violations before, %d nets rerouted" \
    $slew_before $cap_before $setup_before $hold_before [dict size $touched]]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router goes over the whole block again even for a few nets, so it
# runs only when the repair changed something.
file delete -force $reports_dir/eco_drc.rpt
if {[dict size $touched]} {
    detailed_route \
        -droute_end_iter $route_iterations \
        -output_drc $reports_dir/eco_drc.rpt \
        -verbose 1
}

set markers 0
if {[file exists $reports_dir/eco_drc.rpt]} {
    set channel [open $reports_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set open_nets [expr {[design_is_routed] ? 0 : 1}]
if {$markers || $open_nets} {
    write_db $build_dir/eco_failed.odb
    error "the ECO's routing left $markers DRC markers, unrouted nets $open_nets"
}
write_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco.spef
}
report_stage eco
report_routing_stage eco [list \
    "slew violations before" $slew_before \
    "capacitance violations before" $cap_before \
    "setup violations before" $setup_before \
    "hold violations before" $hold_before \
    "clock balance buffers" $balance_buffers \
    "nets rerouted" [dict size $touched] \
    "routing DRC markers" $markers]
