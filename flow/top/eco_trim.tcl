# ============================================================================
# eco_trim.tcl  Last ECO stage of the top: slew by one buffer on each net
#               over the limit, then setup by threshold swaps that change
#               no wire
# ============================================================================
#
# The fifth round routes the trunk afresh after its repair, so whatever that
# routing leaves is not repaired (run T7: setup -4.4 ps at the slow corner
# on three u_merge/written_words endpoints, and one pin over the slew limit,
# u_host_port/in_port_data[57]/D at 0.351 ns, behind a wire buffer whose
# net detours over a partition). This stage, on the fifth round's
# extraction:
#
#   - gives a net whose load pin is over the slew limit one buffer at the
#     middle of its driver-to-load path and routes the buffered nets with
#     the trunk's nets afresh. The detailed router goes over the whole
#     block again even for two nets and, with the trunk's wires kept, left
#     markers on them (run T7, the stage's first version: nine 'Rect Only'
#     markers on M6 and M7 from the fourth pass on). A session that still
#     ends with markers records their nets for the next session to route
#     afresh, as the ECO rounds do (run_eco.sh);
#   - moves any cell other than a repeater out of the plain channels
#     between the partitions, and routes its nets with the rest;
#   - adds the grid's missing via stacks from rails to M5 straps over the
#     staging banks' halos;
#   - then, on the extraction of that routing, chooses threshold-voltage
#     swaps for setup, which eco_swap.tcl applies. A swap keeps the cell's
#     footprint and pins, so no wire changes and the repair is timed on the
#     wires that the stage ends with. Swapped before routing instead, the
#     first version's two swaps would have been timed on wires that the
#     routing then replaced.
#
# The repairs of the ECO rounds read wire-load estimates for the nets they
# change (EST-0027) and saw no slew over the limit on that net; here the
# pins come from the extracted parasitics.
#
# ECO_FROM names the round whose database and extraction are read, and
# ECO_STAGE this stage's database.

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
source $::env(TOP_FLOW_DIR)/trunk.tcl

set from  $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
if {$stage eq $from} {
    error "ECO_STAGE must differ from ECO_FROM ($stage)"
}
open_routing_stage $build_dir/$from.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/$from.spef
}
read_built_clock_sdc
set block [ord::get_db_block]
set changes {}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Pins over the maximum slew limit at any corner, read from each corner's
# violator report; a line that cannot be read stops the stage. The limit is
# the same at every corner, and a rebuilt layout can miss it at the typical
# and fast corners alone (run R8: 13 pins at TT and 26 at FF, none at SS).
proc slew_violator_pins {} {
    global corner_libs
    set pins {}
    foreach corner [dict keys $corner_libs] {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner -digits 2
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            set line [string trim $line]
            if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
                error "slew_violator_pins: cannot read the line '$line'"
            }
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Whether a point (in microns) lies in the core and outside every block
# and macro
proc placeable_point {x_um y_um} {
    set x [expr {round($x_um * [dbu])}]
    set y [expr {round($y_um * [dbu])}]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The middle (in microns) of a driver-to-load path of two legs, vertical
# leg first and then horizontal first, whichever puts it on a placeable
# point; the channels between the partitions run north to south.
proc buffer_point {driver load} {
    lassign [pin_centre $driver] dx dy
    lassign [pin_centre $load] lx ly
    set half [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2}]
    set vertical [expr {abs($ly - $dy)}]
    set horizontal [expr {abs($lx - $dx)}]
    set sy [expr {$ly >= $dy ? 1 : -1}]
    set sx [expr {$lx >= $dx ? 1 : -1}]
    if {$half <= $vertical} {
        set first [list $dx [expr {$dy + $sy * $half}]]
    } else {
        set first [list [expr {$dx + $sx * ($half - $vertical)}] $ly]
    }
    if {$half <= $horizontal} {
        set second [list [expr {$dx + $sx * $half}] $dy]
    } else {
        set second [list $lx [expr {$dy + $sy * ($half - $horizontal)}]]
    }
    foreach point [list $first $second] {
        if {[placeable_point {*}$point]} {
            return $point
        }
    }
    error "buffer_point: neither middle of the path from [iterm_name $driver] to [iterm_name $load] ($first, $second) is placeable"
}

# Extracts the routed block and reads the parasitics at every corner. A net
# that extracts in pieces stops the session and is routed afresh by the
# next (run_eco.sh).
proc extract_stage {spef afresh} {
    global corner_libs rcx_rules stage build_dir
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the parasitic annotation report:\n$annotation"
    }
    if {$partial} {
        write_db $build_dir/${stage}_failed.odb
        if {[eco_record_partial_nets $stage $afresh]} {
            error "$partial drivers are partially annotated in $spef; their nets are routed afresh when the stage runs again"
        }
        error "$partial drivers are partially annotated in $spef"
    }
}

# ----------------------------------------------------------------------------
# Slew: one buffer on each net over the limit
# ----------------------------------------------------------------------------

set setup_wns_from [worst_slack_ps slow max]
set setup_from [sta::endpoint_violation_count max]
set hold_wns_from [worst_slack_ps fast min]
set hold_from [sta::endpoint_violation_count min]

set before [instance_places]
global_route -start_incremental

set touched [dict create]
set buffers 0
set slew_pins [slew_violator_pins]
set slew_before [llength $slew_pins]
foreach pin_name $slew_pins {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        error "slew pin $pin_name matches [llength $pins] pins"
    }
    set load [sta::sta_to_db_pin $pins]
    if {$load eq "NULL" || ![$load isInputSignal]} {
        error "slew pin $pin_name is not an input pin of a cell"
    }
    set net [$load getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        error "slew pin $pin_name: net [$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
    }
    set driver [lindex $drivers 0]
    if {![is_repeater [$driver getInst]] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "slew pin $pin_name: driver [iterm_name $driver] is not a buffer"
    }
    # The new buffer is the driver's own master, half way along the path
    set master [[$driver getInst] getMaster]
    lassign [buffer_point $driver $load] x_um y_um
    set x [expr {round($x_um * [dbu])}]
    set y [expr {round($y_um * [dbu])}]
    set name ${stage}_slew_buffer_$buffers
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${stage}_slew_net_$buffers]
    $out setSigType SIGNAL
    $load disconnect
    $load connect $out
    foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        } else {
            $iterm connect $out
        }
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$out getName] $out
    lappend changes [format "buffer %s %s at (%.2f, %.2f) um on net %s before %s, new net %s" \
        $name [$master getName] $x_um $y_um [$net getName] $pin_name [$out getName]]
    incr buffers
}

# ----------------------------------------------------------------------------
# Plain channels: logic moved out
# ----------------------------------------------------------------------------

# The middle channel keeps rows for the trunk and repeaters under a soft
# blockage, which global placement does not keep logic out of (run R10:
# the host link's output registers and their enable gates, ten cells, stood
# in its south end beside the pins). Each such cell is put under its
# channel and legalized with the channels held by hard blockages, so it
# lands in the south strip beside the channel's mouth.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
set channel_blockages {}
set evicted {}
foreach west_item [lrange $partitions 0 end-1] east_item [lrange $partitions 1 end] {
    set west_box [[lindex $west_item 1] getBBox]
    set east_box [[lindex $east_item 1] getBBox]
    set west [$west_box xMax]
    set east [$east_box xMin]
    set north [$west_box yMax]
    lappend channel_blockages [odb::dbBlockage_create $block $west 0 $east $north]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [is_repeater $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $west || $x >= $east || $y >= $north} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        $inst setLocation $x0 [expr {[$west_box yMin] - [$master getHeight]}]
        $inst setPlacementStatus PLACED
        lappend evicted $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# Up to 100 um along the strip: the placer's default of 500 sites left one
# register without a site.
if {[llength $evicted]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $evicted} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {100 20}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

set kept $before
foreach inst $evicted {
    dict set kept [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {$buffers} {
    legalize_changed_cells $kept
} elseif {[llength $evicted]} {
    check_placement -verbose
}
foreach inst $evicted {
    lassign [dict get $before [$inst getName]] from_location
    lappend changes [format "moved %s out of a plain channel, (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
        [expr {[lindex $from_location 0] / [dbu]}] [expr {[lindex $from_location 1] / [dbu]}] \
        [expr {[lindex [$inst getLocation] 0] / [dbu]}] [expr {[lindex [$inst getLocation] 1] / [dbu]}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $evicted} {
        continue
    }
    if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        error "legalization moved instance $name"
    }
}
# ----------------------------------------------------------------------------
# Grid: via stacks on rails that begin at a macro's halo
# ----------------------------------------------------------------------------

# The floorplan's grid left the first row above each staging bank's halo
# without via stacks from its rails to the M5 straps, so the rail piece
# over a bank is fed from the bank's ends alone (run R10: 3.678% of drop on
# VSS at the top row over staging bank 2, own drop check). Each crossing of
# an M5 strap with a rail of its net that has no stack gets one, copied
# from a stack of that net, and the signal nets near it are routed again.
proc grid_rails {net} {
    set rails {}
    set straps {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set name [$via getName]
                if {[string match via1_2_* $name]} {
                    lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } elseif {[string match VIA45_* $name]} {
                    lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $swire]
            }
        }
    }
    return [list $rails $straps $stacks]
}

# Via stack of a net around one existing VIA45: each box's via or layer,
# offset from the stack's centre
proc stack_template {net} {
    foreach swire [$net getSWires] {
        set boxes [$swire getWires]
        foreach box $boxes {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match VIA45_* [[$box getBlockVia] getName]]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set template {}
            foreach other $boxes {
                set ox [expr {([$other xMin] + [$other xMax]) / 2}]
                set oy [expr {([$other yMin] + [$other yMax]) / 2}]
                if {$ox != $x || $oy != $y} {
                    continue
                }
                if {[$other isVia]} {
                    if {[$other getBlockVia] eq "NULL"} {
                        continue
                    }
                    set name [[$other getBlockVia] getName]
                    if {[regexp {^VIA(23|34|45)_} $name]} {
                        lappend template [list via [$other getBlockVia]]
                    }
                } elseif {[[$other getTechLayer] getName] in {M3 M4}} {
                    lappend template [list rect [$other getTechLayer] \
                        [expr {[$other xMin] - $x}] [expr {[$other yMin] - $y}] \
                        [expr {[$other xMax] - $x}] [expr {[$other yMax] - $y}]]
                }
            }
            set kinds [lmap item $template {expr {[lindex $item 0] eq "via" ? [[lindex $item 1] getName] : "rect"}}]
            if {[llength [lsearch -all -regexp $kinds {^VIA(23|34|45)_}]] == 3} {
                return $template
            }
        }
    }
    error "stack_template: no complete VIA23-VIA34-VIA45 stack on [$net getName]"
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set new_stacks {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    lassign [grid_rails $net] rails straps stacks
    set template [stack_template $net]
    set present [dict create]
    foreach stack $stacks {
        dict set present $stack 1
    }
    foreach strap $straps {
        lassign $strap x bottom top swire
        foreach rail $rails {
            lassign $rail west east y
            if {$x <= $west || $x >= $east || $y <= $bottom || $y >= $top || [dict exists $present [list $x $y]]} {
                continue
            }
            set inside 0
            foreach box $macro_boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            foreach item $template {
                if {[lindex $item 0] eq "via"} {
                    odb::dbSBox_create $swire [lindex $item 1] $x $y STRIPE
                } else {
                    lassign $item kind layer x0 y0 x1 y1
                    odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] STRIPE
                }
            }
            dict set present [list $x $y] 1
            lappend new_stacks [list $net_name $x $y]
            lappend changes [format "via stack on %s at (%.3f, %.3f) um" $net_name [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]
        }
    }
}


# The buffered nets, and the nets that an earlier session of this stage
# named, lose their wires. So do the trunk's nets when anything is routed:
# the detailed router's later passes took up pieces of trunk wires that
# the stage had kept and left 'Rect Only' markers on them (the stage's
# first version, and the second to fourth ECO rounds of run T7), while the
# fifth round, which routed the trunk afresh with the rest, ended without
# a marker in one session.
foreach net [eco_drt_nets $stage] {
    dict set touched [$net getName] $net
}
if {[dict size $touched] && [info exists trunk_ndr]} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_ndr} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
end_incremental_routing
puts [format "eco_trim: %d slew pins before, %d buffers, %d cells moved out of plain channels, %d via stacks, %d nets routed" \
    $slew_before $buffers [llength $evicted] [llength $new_stacks] [dict size $touched]]

if {[info exists trunk_ndr]} {
    apply_trunk_rule
}
set drc_report $reports_dir/${stage}_drc.rpt
file delete -force $drc_report
set markers 0
if {[dict size $touched]} {
    eco_detailed_route $stage \
        -droute_end_iter $route_iterations \
        -output_drc $drc_report \
        -verbose 1
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    set open_nets [expr {[design_is_routed] ? 0 : 1}]
    if {$markers || $open_nets} {
        write_db $build_dir/${stage}_failed.odb
        if {$markers && !$open_nets && [eco_record_marker_nets $stage $drc_report [dict keys $touched]]} {
            error "the routing left $markers DRC markers on nets that kept their wires; they are routed afresh when the stage runs again"
        }
        error "the routing left $markers DRC markers, unrouted nets $open_nets"
    }
    # Extraction drops the router's patches from the database (run T7's
    # eco6 under b027c2e kept its block after extracting it, and the
    # sign-off router's checker found 15,199 M2 minimum-area markers), so
    # the routed block is kept first.
    global_connect
    write_db $build_dir/${stage}_routed.odb
    define_process_corner -ext_model_index 0 X
    extract_stage $build_dir/${stage}_routed.spef [dict keys $touched]
}
set setup_wns_routed [worst_slack_ps slow max]
set hold_wns_routed [worst_slack_ps fast min]

# ----------------------------------------------------------------------------
# Setup: threshold swaps chosen on the extraction of the stage's wires
# ----------------------------------------------------------------------------

# The routed block is kept as it is, and the repair only chooses the swaps:
# in this session the repair takes the wires of every net on a cell it
# swaps (the stage's second and third versions: nine nets of
# u_merge/_6648_ and _6650_ without wires, inside and outside incremental
# global routing alike). eco_swap.tcl applies the list in a session of its
# own, where a swap of the master alone keeps the wires.
if {![dict size $touched]} {
    global_connect
    write_db $build_dir/${stage}_routed.odb
    file copy -force $build_dir/$from.spef $build_dir/${stage}_routed.spef
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set setup_before [sta::endpoint_violation_count max]
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "the threshold swap added instance $name"
    }
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $masters_before $name]} {
        lappend swaps [list $name [dict get $masters_before $name] [$master getName]]
    }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
    error "the threshold swap removed instances"
}
puts [format "eco_trim: %d threshold swaps chosen, setup WNS slow %.1f -> %.1f ps" \
    [llength $swaps] $setup_wns_routed [worst_slack_ps slow max]]

set channel [open $build_dir/${stage}_swaps.txt w]
foreach swap $swaps {
    puts $channel $swap
}
close $channel

set channel [open $reports_dir/${stage}_trim.txt w]
puts $channel "# Stage $stage on $from (eco_trim.tcl), before its threshold swaps"
foreach {label value} [list \
    "setup WNS slow from $from (ps)" [format %.1f $setup_wns_from] \
    "hold WNS fast from $from (ps)" [format %.1f $hold_wns_from] \
    "setup WNS slow after routing (ps)" [format %.1f $setup_wns_routed] \
    "hold WNS fast after routing (ps)" [format %.1f $hold_wns_routed] \
    "setup violations after routing" $setup_before \
    "slew pins before" $slew_before \
    "slew buffers" $buffers \
    "cells moved out of plain channels" [llength $evicted] \
    "via stacks added" [llength $new_stacks] \
    "nets rerouted" [dict size $touched] \
    "routing DRC markers" $markers \
    "threshold swaps chosen" [llength $swaps]] {
    puts $channel [format "%-40s %10s" $label $value]
}
puts $channel [join $changes \n]
close $channel
