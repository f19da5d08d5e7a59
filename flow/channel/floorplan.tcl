# ============================================================================
# floorplan.tcl  Channel partition outline, macros, grid and pins
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corner_libraries
read_verilog $netlist
link_design $design
read_mode_sdc func
set_layer_parasitics
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

# The core holds the synthesized cells and the macros at the starting
# utilization, with the shape of the plan. It is never lower than the two
# stacked ring banks plus a strip above them for the north pins.
set banks     [instances_of $ring_master]
set fifos     [instances_of $fifo_master]
set ring_cell [[lindex $banks 0] getMaster]
set fifo_cell [[lindex $fifos 0] getMaster]
set bank_w    [to_um [$ring_cell getWidth]]
set bank_h    [to_um [$ring_cell getHeight]]
set fifo_w    [to_um [$fifo_cell getWidth]]

set census    [cell_census]
set core_area [expr {([dict get $census cell_area] + [dict get $census macro_area]) / $core_utilization}]
set height    [expr {max(sqrt($core_area * $core_aspect), 2 * $bank_h + $north_strip)}]
set width     [expr {$core_area / $height}]

# ASAP7 site
set site_w    0.054
set row_h     0.270
set width     [expr {$site_w * ceil($width / $site_w)}]
set height    [expr {$row_h * ceil($height / $row_h)}]

# A margin keeps the outer rails and the M5 straps inside the block outline,
# clear of the pins on its edge. Its height of 2.16 um is a multiple of both
# the row height and the M4 pitch, so the macros' M4 pins land on tracks.
set margin_x  1.08
set margin_y  2.16
set die_w     [expr {$width + 2 * $margin_x}]
set die_h     [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Core %.3f x %.3f um, block %.3f x %.3f um, from %.1f um2 of cells and %.1f um2 of macros" \
    $width $height $die_w $die_h [dict get $census cell_area] [dict get $census macro_area]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $width}]
set centre      [expr {$die_w / 2}]

# Ring banks stand two high on the west and east edges, flush with the core
# edge, with their pin edges turned to the centre column. The upper bank
# stands one M4 grid step (2.16 um) above the lower one. Abutted, the pin
# shapes at the two banks' facing corners broke the M4 spacing rule.
puts "[$ring_cell getName] has its signal pins on side [pin_side $ring_cell] in R0"
puts "[$fifo_cell getName] has its signal pins on side [pin_side $fifo_cell] in R0"

set bank_gap    2.16
set west_orient [orientation_facing $ring_cell E]
set east_orient [orientation_facing $ring_cell W]
set bank_sites [list \
    [list $core_left                        $core_bottom                       $west_orient] \
    [list $core_left                        [expr {$core_bottom + $bank_h + $bank_gap}] $west_orient] \
    [list [expr {$core_right - $bank_w}]    $core_bottom                       $east_orient] \
    [list [expr {$core_right - $bank_w}]    [expr {$core_bottom + $bank_h + $bank_gap}] $east_orient]]

foreach bank $banks place $bank_sites {
    lassign $place x y orient
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
}

# The two FIFO register files sit on the south edge in the centre column, pin
# edges facing each other across the gap that holds the probe capture cluster.
# The one that stores the low half of the frame goes west, over the low probe
# bits, found by tracing its first write data pin back through the capture
# registers to a probe port.
proc frame_bit_of {fifo} {
    lassign [source_of [$fifo findITerm {wdata_in[0]}]] kind driver
    for {set stage 0} {$stage < 4 && $kind eq "inst" && [is_flop $driver]} {incr stage} {
        lassign [source_of [$driver findITerm D]] kind driver
    }
    if {$kind eq "port" && [regexp {^probe_data\[(\d+)\]$} $driver -> bit]} {
        return $bit
    }
    error "[$fifo getName] takes its write data from no probe port"
}

set fifos [lmap pair [lsort -integer -index 0 [lmap fifo $fifos {list [frame_bit_of $fifo] $fifo}]] {lindex $pair 1}]
set fifo_left  [expr {$site_w * round(($centre - $fifo_gap / 2 - $fifo_w) / $site_w)}]
set fifo_right [expr {$site_w * round(($centre + $fifo_gap / 2) / $site_w)}]
set fifo_sites [list \
    [list $fifo_left  $core_bottom [orientation_facing $fifo_cell E]] \
    [list $fifo_right $core_bottom [orientation_facing $fifo_cell W]]]

foreach fifo $fifos place $fifo_sites {
    lassign $place x y orient
    place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation $orient
}

foreach macro [concat $banks $fifos] {
    $macro setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows are cut around each macro by the halo, which is the macro keep-out.
# Taps go at the row ends and at the kit's distance, short rows included.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rows, M5 straps cross the core and the macros. The M5
# straps are the block's supply pins, which the top joins from M6. Their
# pitch of 2.7 um puts three pairs over each register file, whose M4 supply
# pins take their current only where a strap crosses them; at 5.4 um the
# drop reached 0.94% there against the partition's 0.5%.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -macro -cells [list $ring_master $fifo_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on M5 tracks along the south and north edges, clear of the M5
# straps, spread evenly over the given spans in the given order.
set m5            [[ord::get_db_tech] findLayer M5]
set track_offset  0.012
set track_pitch   0.048
set strap_margin  0.072
set pin_size      {0.024 0.192}
set pin_south     [expr {[lindex $pin_size 1] / 2}]
set pin_north     [expr {$die_h - [lindex $pin_size 1] / 2}]

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m5} {
                lappend straps [list [to_um [$wire xMin]] [to_um [$wire xMax]]]
            }
        }
    }
}

proc free_tracks {spans} {
    global straps track_offset track_pitch strap_margin
    set tracks {}
    foreach span $spans {
        lassign $span low high
        for {set k [expr {int(ceil(($low - $track_offset) / $track_pitch))}]} {1} {incr k} {
            set x [expr {$track_offset + $k * $track_pitch}]
            if {$x > $high} {
                break
            }
            set clear 1
            foreach strap $straps {
                lassign $strap left right
                if {$x > $left - $strap_margin && $x < $right + $strap_margin} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend tracks $x
            }
        }
    }
    return $tracks
}

proc place_edge_pins {names spans y} {
    global pin_size
    set tracks [free_tracks $spans]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins do not fit on [llength $tracks] free tracks"
    }
    set index 0
    foreach name $names {
        set track [expr {int(($index + 0.5) * [llength $tracks] / $count)}]
        place_pin -pin_name $name -layer M5 -location [list [lindex $tracks $track] $y] \
            -pin_size $pin_size -force_to_die_boundary
        incr index
    }
}

proc port_names {patterns direction} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique -dictionary $names]
}

proc scan_ports {edge} {
    global scan_pin_edges scan_input scan_output
    set names {}
    foreach {chain chain_edge} $scan_pin_edges {
        if {$chain_edge eq $edge} {
            lappend names "$scan_input\[$chain\]" "$scan_output\[$chain\]"
        }
    }
    return $names
}

# South: the probe bus in bit order, its clock, valid and reset in the middle
# between the FIFO register files, with the scan ports of the probe chain.
set south_spans [list \
    [list [expr {$core_left + $bank_w + $macro_halo}]  [expr {$fifo_left - $macro_halo}]] \
    [list [expr {$fifo_left + $fifo_w + $macro_halo}]  [expr {$fifo_right - $macro_halo}]] \
    [list [expr {$fifo_right + $fifo_w + $macro_halo}] [expr {$core_right - $bank_w - $macro_halo}]]]
set probe_data [port_names {probe_data*} INPUT]
set half [expr {[llength $probe_data] / 2}]
set south_pins [concat \
    [lrange $probe_data 0 [expr {$half - 1}]] \
    probe_valid probe_clk probe_rst_n [scan_ports S] \
    [lrange $probe_data $half end]]
place_edge_pins $south_pins $south_spans $pin_south

# North: core_clk at the centre, with the configuration and trigger ports to
# its west and the stream and scan ports to its east.
set north_low  [expr {$core_left + $bank_w / 2}]
set north_high [expr {$core_right - $bank_w / 2}]
set west_pins [concat \
    [port_names {cfg_valid cfg_write cfg_addr* cfg_wdata*} INPUT] \
    [port_names {cfg_*} OUTPUT] \
    [port_names {core_rst trig_*} INPUT] \
    [port_names {trig_*} OUTPUT]]
set east_pins [concat \
    [port_names {core_busy stream_*} OUTPUT] \
    [port_names {stream_*} INPUT] \
    $scan_enable [scan_ports N]]
place_edge_pins $west_pins [list [list $north_low [expr {$centre - 1.0}]]] $pin_north
place_edge_pins core_clk [list [list [expr {$centre - 0.5}] [expr {$centre + 0.5}]]] $pin_north
place_edge_pins $east_pins [list [list [expr {$centre + 1.0}] $north_high]] $pin_north

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place on the floorplan: $unplaced"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    lassign [split $tie /] cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage floorplan
write_stage floorplan
