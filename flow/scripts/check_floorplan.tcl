# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a stage database
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

set stage $::env(CHECK_STAGE)
set failures {}

read_db $build_dir/$stage.odb
read_corner_libraries
read_mode_sdc func

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set tolerance [expr {[dbu] / 100}]

proc near {a b} {
    global tolerance
    return [expr {abs($a - $b) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Held at the floorplan, where the core is sized. Later stages add scan,
# buffers and repair, and only report it.
set census [cell_census]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set used [expr {[dict get $census cell_area] + [dict get $census tap_area] + [dict get $census macro_area]}]
set utilization [expr {$used / $core_area}]
puts [format "core %.3f x %.3f um, utilization %.1f%%" [to_um [$core dx]] [to_um [$core dy]] [expr {100 * $utilization}]]
if {$stage eq "floorplan" && abs($utilization - $core_utilization) > 0.02} {
    lappend failures [format "utilization %.1f%% is not within 2 points of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Ring banks are flush with the west or east core edge, two on each, with
# their pins towards the centre. FIFO register files sit on the south core
# edge between them, pins facing each other.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set sides [dict create W 0 E 0]
foreach bank [instances_of $ring_master] {
    set box [$bank getBBox]
    set side [expr {[$box xMin] + [$box xMax] < 2 * $centre ? "W" : "E"}]
    dict incr sides $side
    set facing [placed_pin_side $bank]
    if {$side eq "W" && (![near [$box xMin] [$core xMin]] || $facing ne "E")} {
        lappend failures "[$bank getName] is not flush with the west edge facing east ([$bank getOrient], pins $facing)"
    }
    if {$side eq "E" && (![near [$box xMax] [$core xMax]] || $facing ne "W")} {
        lappend failures "[$bank getName] is not flush with the east edge facing west ([$bank getOrient], pins $facing)"
    }
}
if {[dict get $sides W] != 2 || [dict get $sides E] != 2} {
    lappend failures "ring banks stand $sides instead of two on each side"
}

foreach fifo [instances_of $fifo_master] {
    set box [$fifo getBBox]
    set facing [placed_pin_side $fifo]
    set towards [expr {[$box xMin] + [$box xMax] < 2 * $centre ? "E" : "W"}]
    if {![near [$box yMin] [$core yMin]] || $facing ne $towards} {
        lappend failures "[$fifo getName] is not on the south edge facing the centre ([$fifo getOrient], pins $facing)"
    }
}

# No row, and so no cell, comes within the halo of a macro.
set halo [expr {round($macro_halo * [dbu])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo - $tolerance && [$box xMin] - $halo + $tolerance < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo - $tolerance && [$box yMin] - $halo + $tolerance < [$area yMax]} {
            lappend failures "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# Probe ports sit on the south edge in bit order, scan ports on the edge of
# their chain, and every other port on the north edge.
set scan_edges [dict create]
foreach {chain edge} $scan_pin_edges {
    dict set scan_edges "$scan_input\[$chain\]" $edge
    dict set scan_edges "$scan_output\[$chain\]" $edge
}
set top_routing [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_routing} {
                lappend failures "port $name has a pin on [$layer getName], above $top_layer"
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set edge ""
            if {[near [$box yMin] [$die yMin]]} {
                set edge S
            } elseif {[near [$box yMax] [$die yMax]]} {
                set edge N
            }
            set wanted [expr {[string match probe_* $name] ? "S" : "N"}]
            if {[dict exists $scan_edges $name]} {
                set wanted [dict get $scan_edges $name]
            }
            if {$edge ne $wanted} {
                lappend failures "port $name is not on the [dict get {S south N north} $wanted] edge"
            }
            if {[string match probe_data* $name]} {
                lappend south [list [$box xMin] $name]
            }
        }
    }
}
set by_place [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
if {$by_place ne [lsort -dictionary $by_place]} {
    lappend failures "probe_data pins are not in bit order from west to east"
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing} {
                lappend failures "[$net getName] has a special wire on [$layer getName], above $top_layer"
                break
            }
        }
    }
}
if {[lindex [split $signal_layers -] end] ne $top_layer || [lindex [split $clock_layers -] end] ne $top_layer} {
    lappend failures "routing layers $signal_layers and $clock_layers do not end at $top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked from its scan input: every flop on it is clocked from
# the chain's clock port, every scan flop is on exactly one chain, and a
# synchronizer's first stage is followed by its own second stage.
set clock_of [flop_clocks]
set second_of [synchronizer_stages $clock_of]
set chained [dict create]
set scan_flops 0
dict for {inst clock} $clock_of {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

if {$scan_flops} {
    foreach {chain clock} $scan_chains {
        set input [$block findBTerm "$scan_input\[$chain\]"]
        set net [$input getNet]
        set length 0
        set previous ""
        while {1} {
            set next ""
            set reached_port 0
            set sinks [net_sinks $net]
            foreach sink $sinks {
                if {$sink eq "port:$scan_output\[$chain\]"} {
                    set reached_port 1
                } elseif {[string match port:* $sink]} {
                    continue
                } elseif {[[$sink getMTerm] getName] eq "SI"} {
                    set next [$sink getInst]
                }
            }
            if {$previous ne "" && [dict exists $second_of $previous] && [dict get $second_of $previous] ne $next} {
                lappend failures "chain $chain leaves synchronizer stage [$previous getName] for [expr {$next eq "" ? "its scan output" : [$next getName]}]"
            }
            if {$next eq ""} {
                if {!$reached_port} {
                    lappend failures "chain $chain breaks after [expr {$previous eq "" ? "its scan input" : [$previous getName]}]"
                }
                break
            }
            if {[dict exists $chained $next]} {
                lappend failures "[$next getName] is on chains [dict get $chained $next] and $chain"
                break
            }
            dict set chained $next $chain
            if {[dict get $clock_of $next] ne $clock} {
                lappend failures "chain $chain ($clock) passes [$next getName] on [dict get $clock_of $next]"
            }
            incr length
            set previous $next
            set net [[$next findITerm QN] getNet]
        }
        puts "chain $chain on $clock: $length flops"
    }
    if {[dict size $chained] != $scan_flops} {
        lappend failures "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "check_floorplan: [llength $failures] failures on $stage"
}
puts "check_floorplan: $stage meets the floorplan and scan targets"
