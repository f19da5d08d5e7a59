# ============================================================================
# floorplan.tcl  Top floorplan: partitions, macros, pins, gates and grid
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

read_corner_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design $design
read_mode_sdc func
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $reports_dir

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_near {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------
# The partitions set the width and most of the height. The band above them
# holds the top's own cells and macros, is at least band_min_height, and
# stands the staging banks band_gap above the partitions.

set channels [instances_of $channel_master]
set channel_count [llength $channels]
if {$channel_count != 4} {
    error "expected 4 instances of $channel_master, found $channel_count"
}
# The partition views must match the partition ports that the top's netlist
# connects. A stale abstract (for example of another comparator count)
# leaves pins open here, where the linker only warns.
set open_pins {}
foreach inst $channels {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "partition pins with no net, so the views do not match the netlist: [lrange $open_pins 0 9]"
}
set channel_lib [$db findMaster $channel_master]
set channel_width  [to_um [$channel_lib getWidth]]
set channel_height [to_um [$channel_lib getHeight]]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master getName] eq $channel_master} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + ([to_um [$master getWidth]] + 2 * $macro_halo) \
                                          * ([to_um [$master getHeight]] + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Site width 0.054 and M5 pitch 0.048 meet every 0.432 um; row height 0.27
# and M4 pitch 0.048 meet every 2.16 um.
set x_grid 0.432
set y_grid 2.16

set die_width [snap_up [expr {$channel_count * $channel_width + ($channel_count - 1) * $plain_channel \
                              + 2 * $edge_margin}] $x_grid]
set band_needed [expr {($cell_area / $band_utilization + $macro_area) / $die_width}]
set stage_height [to_um [[$db findMaster $stage_master] getHeight]]
set band_column [expr {$band_gap + $stage_height + $macro_halo + $core_margin}]
set band_height [expr {max($band_min_height, $band_needed, $band_column)}]
set die_height [snap_up [expr {$south_margin + $channel_height + $band_height}] $y_grid]
set band_bottom [expr {$south_margin + $channel_height}]

# The core stands core_margin inside the die, so the south pins and their
# first wire segments lie outside every supply strap.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $core_margin $core_margin \
                                      [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
                     -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Four in a row along the south edge, in name order from west to east, with
# plain channels between them.

set channel_x {}
set x [expr {($die_width - $channel_count * $channel_width - ($channel_count - 1) * $plain_channel) / 2}]
foreach inst $channels {
    set origin_x [snap_near $x $x_grid]
    place_macro -macro_name [$inst getName] -location [list $origin_x $south_margin] -orientation R0
    $inst setPlacementStatus FIRM
    lappend channel_x $origin_x
    set x [expr {$x + $channel_width + $plain_channel}]
}

# Plain channels hold only top wiring, repeaters and the clock trunk. A soft
# blockage keeps the placer's logic out of them and lets repair buffers in.
set block [ord::get_db_block]
foreach west [lrange $channel_x 0 end-1] east [lrange $channel_x 1 end] {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$west + $channel_width}]] 0 \
        [ord::microns_to_dbu $east] [ord::microns_to_dbu $band_bottom]]
    $blockage setSoft
}

# The middle of the die is the mouth of the plain channel between partitions
# 1 and 2, where the core clock and the host link come in.
set west_middle [expr {[lindex $channel_x 1] + $channel_width}]
set east_middle [lindex $channel_x 2]
set centre_x [expr {($west_middle + $east_middle) / 2}]

# ----------------------------------------------------------------------------
# Staging banks and host FIFOs
# ----------------------------------------------------------------------------
# All pins of these macros are on one edge (M4). The staging banks stand in a
# row at the centre of the band with their pin edges towards the merge in the
# middle (MY on the west, R0 on the east). The host FIFOs sit above the
# middle, facing the decoder on the west and the host-out side on the east.
# At the foot of the centre gap, nearer the host pins, they narrowed the
# passage across the centre: the global placer's routing congestion then
# stayed above 1.02 over 18 rounds, against 1.008 after two here.

set stages [instances_of $stage_master]
set fifos  [instances_of $fifo_master]
if {[llength $stages] != 4 || [llength $fifos] != 2} {
    error "expected 4 $stage_master and 2 $fifo_master, found [llength $stages] and [llength $fifos]"
}
set stage_lib    [$db findMaster $stage_master]
set stage_width  [to_um [$stage_lib getWidth]]
set fifo_lib     [$db findMaster $fifo_master]
set fifo_width   [to_um [$fifo_lib getWidth]]
set fifo_height  [to_um [$fifo_lib getHeight]]

set macro_y [snap_up [expr {$band_bottom + $band_gap}] 0.048]
set west_edge [expr {$centre_x - $centre_gap / 2}]
set east_edge [expr {$centre_x + $centre_gap / 2}]
set stage_places [list \
    [expr {$west_edge - 2 * $stage_width - $stage_gap}] MY \
    [expr {$west_edge - $stage_width}]                  MY \
    $east_edge                                          R0 \
    [expr {$east_edge + $stage_width + $stage_gap}]     R0]
foreach inst $stages {x orient} $stage_places {
    place_macro -macro_name [$inst getName] -location [list [snap_near $x 0.048] $macro_y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set fifo_y [expr {floor(($die_height - $core_margin - $macro_halo - $fifo_height) / 0.048) * 0.048}]
set fifo_places [list \
    [expr {$centre_x - $fifo_width - $macro_halo}] R0 \
    [expr {$centre_x + $macro_halo}]               MY]
foreach inst $fifos {x orient} $fifo_places {
    place_macro -macro_name [$inst getName] -location [list [snap_near $x 0.048] $fifo_y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the south edge. A probe pin stands directly below the
# partition pin that it feeds, so partition k's probe bus drops straight down
# to the die edge. The core clock, host link and scan pins form one group in
# the processor array's order, centred on the middle channel.

set track_offset 0.012
set track_pitch  0.048
set pin_width    0.024
set used_tracks  [dict create]

proc free_track {x} {
    set track [expr {round(($x - $::track_offset) / $::track_pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            if {![dict exists $::used_tracks $candidate]} {
                dict set ::used_tracks $candidate 1
                return [expr {$candidate * $::track_pitch + $::track_offset}]
            }
        }
    }
    error "no free $::pin_layer track near $x"
}

proc place_south_pin {name x} {
    set centre [free_track $x]
    place_pin -pin_name $name -layer $::pin_layer -location [list $centre [expr {$::pin_depth / 2}]] \
              -pin_size [list $::pin_width $::pin_depth]
}

set probe_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match probe* $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $channel_master} {
            set target $iterm
            break
        }
    }
    if {$target eq ""} {
        error "$name reaches no partition pin"
    }
    set pin_box [[$target getMTerm] getBBox]
    set x [expr {[to_um [[[$target getInst] getBBox] xMin]] \
                 + [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    place_south_pin $name $x
    incr probe_pins
}

set middle_pins {}
foreach group $middle_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $group || [string match "$group\\\[*\\\]" $name]} {
            lappend bits $name
        }
    }
    if {![llength $bits]} {
        error "no port matches $group"
    }
    lappend middle_pins {*}[lsort -dictionary $bits]
}
set x [expr {$centre_x - ([llength $middle_pins] - 1) * $middle_pitch / 2}]
foreach name $middle_pins {
    place_south_pin $name $x
    set x [expr {$x + $middle_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Rows in the plain channels
# ----------------------------------------------------------------------------
# Only repeaters and the trunk may stand in the plain channels. The side
# channels carry neither and lose their rows. The middle channel keeps rows
# for the trunk and long-wire repeaters, except in its top channel_row_gap
# um, where the band's logic would spill into it: in run T5 legalization put
# two boundary flops into a side channel just below the band. The short
# rows over each channel's mouth, between the partitions' halos, go too:
# with a single via stack on each rail, the first of them dropped 24 mV. The
# rows of the south strip, under the partitions and the channels alike, are
# split at each channel before the taps go in, so that the logic at the pins
# (the host link's port registers among it) stays beside the channel's
# mouth.
set cut_zones {}
foreach west [lrange $channel_x 0 end-1] east [lrange $channel_x 1 end] index {0 1 2} {
    set bottom [expr {$index == 1 ? $band_bottom - $channel_row_gap : 0}]
    lappend cut_zones [list [ord::microns_to_dbu [expr {$west + $channel_width}]] [ord::microns_to_dbu $bottom] \
                            [ord::microns_to_dbu $east] [ord::microns_to_dbu [expr {$band_bottom + $macro_halo}]]]
}
proc in_cut_zone {box} {
    foreach zone $::cut_zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}
set strip_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [ord::microns_to_dbu $south_margin]} {
        continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set pieces {}
    set start [$box xMin]
    foreach zone $cut_zones {
        lassign $zone x0 y0 x1 y1
        set west_end [expr {[$box xMin] + (($x0 - [$box xMin]) / $pitch) * $pitch}]
        lappend pieces [list $start $west_end]
        set start [expr {[$box xMin] + (($x1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    }
    lappend pieces [list $start [$box xMax]]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach piece $pieces index {0 1 2 3} {
        lassign $piece x0 x1
        odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $pitch}] $pitch
    }
    incr strip_rows
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo \
        -row_min_width $row_min_width

# Channel rows below the band, after the taps have cut the rows at the
# partitions
set cut_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [in_cut_zone [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr cut_taps
    }
}
set cut_rows 0
foreach row [$block getRows] {
    if {[in_cut_zone [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr cut_rows
    }
}

puts "plain channels: $strip_rows south rows split, $cut_rows rows and $cut_taps taps taken out"

# ----------------------------------------------------------------------------
# Regional clock gates
# ----------------------------------------------------------------------------
# Each partition gate goes on the first row above that partition's core_clk
# pin, so its gated clock drops straight into the partition. The readout gate
# goes on the first band row above the middle channel, at the centre tap.

proc row_above {x y} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [to_um [$box yMin]]
        if {$row_y >= $y && [to_um [$box xMin]] <= $x && [to_um [$box xMax]] >= $x} {
            if {$best eq "" || $row_y < [to_um [[$best getBBox] yMin]]} {
                set best $row
            }
        }
    }
    if {$best eq ""} {
        error "no row above ($x, $y)"
    }
    return $best
}

proc overlaps_placed {xmin ymin xmax ymax} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
            return 1
        }
    }
    return 0
}

proc place_on_row {inst x y} {
    set row [row_above $x $y]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set wanted [expr {round($x * [dbu]) - $width / 2}]
    set base [expr {[$box xMin] + round(double($wanted - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set origin [expr {$base + $sign * $step * $site_width}]
            if {$origin < [$box xMin] || $origin + $width > [$box xMax]} {
                continue
            }
            if {![overlaps_placed $origin [$box yMin] [expr {$origin + $width}] [expr {[$box yMin] + $height}]]} {
                $inst setOrient [$row getOrient]
                $inst setLocation $origin [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no free site for [$inst getName] near ($x, $y)"
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match $gate_master [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 5} {
    error "expected 5 regional clock gates ($gate_master), found [llength $gates]"
}
set readout_gates 0
foreach gate $gates {
    set clock_out ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_out [$iterm getNet]
        }
    }
    set target ""
    foreach iterm [$clock_out getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $channel_master} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        incr readout_gates
        place_on_row $gate $centre_x $band_bottom
    } else {
        set pin_box [[$target getMTerm] getBBox]
        set x [expr {[to_um [[[$target getInst] getBBox] xMin]] \
                     + [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
        place_on_row $gate $x $band_bottom
    }
    puts [format "gate %-40s at (%.3f, %.3f)" [$gate getName] \
        [to_um [[$gate getBBox] xMin]] [to_um [[$gate getBBox] yMin]]]
}
if {$readout_gates != 1} {
    error "expected one readout gate beside the partition gates, found $readout_gates"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/pdn.tcl

# Straps over the band's centre and the host FIFOs' register files, added
# before placement so that no signal takes their tracks
source $::env(TOP_FLOW_DIR)/grid_eco.tcl

# The bumps over the grid's M8/M9 crossings are chosen from this database
# by flow/top/bumps.tcl (make -f flow/top/Makefile bumps).

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}

set report [open $reports_dir/floorplan.txt w]
puts $report [format "die               %.3f x %.3f um" $die_width $die_height]
puts $report [format "band              %.3f um high from y = %.3f" [expr {$die_height - $band_bottom}] $band_bottom]
puts $report [format "partition outline %.3f x %.3f um" $channel_width $channel_height]
puts $report [format "own cell area     %.1f um2, with taps %.1f um2" $cell_area $placed_area]
puts $report [format "row area          %.1f um2, utilization %.1f%%" $row_area [expr {100 * $placed_area / $row_area}]]
foreach inst [concat $channels $stages $fifos $gates] {
    set box [$inst getBBox]
    puts $report [format "%-44s %-20s %-3s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]]]
}
puts $report [format "probe pins        %d under the partitions" $probe_pins]
puts $report [format "middle pins       %d from x = %.3f to %.3f" [llength $middle_pins] \
    [expr {$centre_x - ([llength $middle_pins] - 1) * $middle_pitch / 2}] \
    [expr {$centre_x + ([llength $middle_pins] - 1) * $middle_pitch / 2}]]
close $report
puts [exec cat $reports_dir/floorplan.txt]

report_stage floorplan
write_stage floorplan
