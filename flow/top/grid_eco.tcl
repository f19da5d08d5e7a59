# ============================================================================
# grid_eco.tcl  Supply straps over the band's centre and the host FIFOs
# ============================================================================
#
# The own drop check, given the sign-off command's power of each instance
# with the configured register file and SRAM power added as the command adds
# it, read 5.09% (VDD) and 4.67% (VSS) on the top of run T6g at the host-out
# register file (u_host_out_fifo, 243.9 / 229.1 um), against the top's
# 2.5%: about 15 mV on M8 and M9 north of the last bump rows, and about
# 15 mV below M7, where one M5 strap of each rail crosses the register file.
# This script adds, in this floorplan's coordinates: M8 rows and M9 columns
# over the band's centre between the bump rows and the north edge, a
# full-width VSS row on M8 at 241.08 um that a bump row can stand on, and M7
# and M5 straps over both host FIFOs' register files, each joined to the
# grid by via arrays like the floorplan's.
#
# The floorplan stage sources it after pdngen (no variable set), so that
# placement and routing see the straps. Run T6m got the same straps as a
# stage on its routed database: GRID_FROM then names the database read and
# GRID_TO the one written. The M5 and M7 straps must take tracks that no
# signal wire uses; that is checked before anything is written, and the
# script stops otherwise.

set grid_from [expr {[info exists ::env(GRID_FROM)] ? $::env(GRID_FROM) : ""}]
set grid_to   [expr {[info exists ::env(GRID_TO)]   ? $::env(GRID_TO)   : ""}]
if {($grid_from eq "") != ($grid_to eq "")} {
    error "grid_eco.tcl: set both GRID_FROM and GRID_TO, or neither"
}
if {$grid_from ne ""} {
    read_db $grid_from
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc grid_dbu {microns} {
    return [expr {round($microns * 1000)}]
}

# ----------------------------------------------------------------------------
# Added straps
# ----------------------------------------------------------------------------
# M8 and M9 carry supply only. Each M8 stub stands in a gap between the
# existing 2 um rows, 1 um from its neighbours (the deck's spacing beside
# wide metal), and the full-width VSS row at 241.08 um can take a bump row.
# The M5 and M7 straps use tracks that no signal wire crosses over the
# register files, which is checked below before anything is written.

set stub_west 165.000
set stub_east 300.000
set row_west    2.808
set row_east  467.752

# net  layer  x0  y0  x1  y1 (um)
set grid_straps [list \
    VSS M8 $stub_west 208.080 $stub_east 209.680 \
    VDD M8 $stub_west 212.480 $stub_east 214.080 \
    VSS M8 $stub_west 218.080 $stub_east 219.680 \
    VDD M8 $stub_west 222.080 $stub_east 223.680 \
    VDD M8 $stub_west 228.080 $stub_east 229.680 \
    VSS M8 $stub_west 232.480 $stub_east 234.080 \
    VSS M8 $row_west  240.080 $row_east  242.080 \
    VDD M8 $stub_west 243.080 $stub_east 244.680 \
    VSS M9 167.080 205.080 169.080 245.080 \
    VSS M9 173.080 205.080 175.080 245.080 \
    VDD M9 187.080 205.080 189.080 245.080 \
    VDD M9 193.080 205.080 195.080 245.080 \
    VSS M9 207.080 205.080 209.080 245.080 \
    VSS M9 213.080 205.080 215.080 245.080 \
    VDD M9 227.080 205.080 229.080 245.080 \
    VDD M9 233.080 205.080 235.080 245.080 \
    VDD M9 237.080 205.080 239.080 245.080 \
    VSS M9 243.080 205.080 245.080 245.080 \
    VSS M9 247.080 205.080 249.080 245.080 \
    VSS M9 253.080 205.080 255.080 245.080 \
    VDD M9 267.080 205.080 269.080 245.080 \
    VDD M9 273.080 205.080 275.080 245.080 \
    VSS M9 287.080 205.080 289.080 245.080 \
    VSS M9 293.080 205.080 295.080 245.080 \
    VDD M7 231.408 215.136 231.952 243.136 \
    VSS M7 233.328 215.136 233.872 243.136 \
    VDD M7 241.648 215.136 242.192 243.136 \
    VSS M7 244.208 215.136 244.752 243.136 \
    VSS M5 234.528 215.136 234.648 243.136 \
    VDD M5 234.720 215.136 234.840 243.136 \
    VSS M5 239.856 215.136 239.976 243.136 \
    VDD M5 240.048 215.136 240.168 243.136 \
]

# ----------------------------------------------------------------------------
# Signal clearance
# ----------------------------------------------------------------------------

set clearance 72
set signal_layers {M5 M7}
set keepouts {}
foreach {net_name layer_name x0 y0 x1 y1} $grid_straps {
    if {$layer_name in $signal_layers} {
        lappend keepouts [list $layer_name [expr {[grid_dbu $x0] - $clearance}] [expr {[grid_dbu $y0] - $clearance}] \
                                           [expr {[grid_dbu $x1] + $clearance}] [expr {[grid_dbu $y1] + $clearance}]]
    }
}

set conflicts {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach keepout $keepouts {
                lassign $keepout layer_name x0 y0 x1 y1
                if {$layer_name in $layers && [$shape xMax] > $x0 && [$shape xMin] < $x1
                    && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    lappend conflicts "[$net getName] on $layer_name"
                }
            }
        }
    }
}
if {[llength $conflicts]} {
    error "grid_eco.tcl: signal wires in the new straps' tracks: [lrange [lsort -unique $conflicts] 0 9]"
}

# ----------------------------------------------------------------------------
# Metal
# ----------------------------------------------------------------------------

set wires [dict create]
set added [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    dict set wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach {net_name layer_name x0 y0 x1 y1} $grid_straps {
    set box [list $layer_name [grid_dbu $x0] [grid_dbu $y0] [grid_dbu $x1] [grid_dbu $y1]]
    odb::dbSBox_create [dict get $wires $net_name] [$tech findLayer $layer_name] {*}[lrange $box 1 end] STRIPE
    dict lappend added $net_name $box
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Cut arrays of the existing grid where the strap widths match
set via_m4_m5 [$block findVia VIA45_1_2_58_58]
set via_m5_m6 [$block findVia via5_6_120_288_1_2_58_322]
set via_m6_m7 [$block findVia via6_7_544_288_3_2_340_80]
foreach via [list $via_m4_m5 $via_m5_m6 $via_m6_m7] {
    if {$via eq "NULL"} {
        error "grid_eco.tcl: a via of the floorplan's grid is missing"
    }
}

# Square cuts centred in the overlap. V7 at a 78 nm and V8 at a 114 nm cut
# pitch, as in the floorplan's grid, since denser V8 arrays fail the deck.
proc cut_array {bottom cut top width height size pitch} {
    global block tech
    set columns [expr {($width - $size) / $pitch + 1}]
    set rows    [expr {($height - $size) / $pitch + 1}]
    set name "${cut}_eco_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer    [$tech findLayer $cut]
    $params setTopLayer    [$tech findLayer $top]
    $params setXCutSize    $size
    $params setYCutSize    $size
    $params setXCutSpacing [expr {$pitch - $size}]
    $params setYCutSpacing [expr {$pitch - $size}]
    $params setNumCutRows  $rows
    $params setNumCutCols  $columns
    $via setViaParams $params
    return $via
}

proc straps_of {net_name layer_name} {
    global block
    set result {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend result [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $result
}

# Every crossing of two straps of one net, at least one of them new. The
# margins are the floorplan's enclosures (V7 22 nm in M7, V8 68 nm in M8
# and 11 nm in M9).
set counts [dict create]
foreach net_name {VDD VSS} {
    set wire [dict get $wires $net_name]
    set new  [dict get $added $net_name]
    foreach {lower upper} {M5 M6 M6 M7 M7 M8 M8 M9} {
        set upper_straps [straps_of $net_name $upper]
        foreach a [straps_of $net_name $lower] {
            foreach b $upper_straps {
                if {$a ni $new && $b ni $new} {
                    continue
                }
                lassign $a - ax0 ay0 ax1 ay1
                lassign $b - bx0 by0 bx1 by1
                set x0 [expr {max($ax0, $bx0)}]
                set y0 [expr {max($ay0, $by0)}]
                set x1 [expr {min($ax1, $bx1)}]
                set y1 [expr {min($ay1, $by1)}]
                set width  [expr {$x1 - $x0}]
                set height [expr {$y1 - $y0}]
                switch $lower {
                    M5 {
                        if {$width < 120 || $height < 288} continue
                        set via $via_m5_m6
                    }
                    M6 {
                        if {$width < 544 || $height < 288} continue
                        set via $via_m6_m7
                    }
                    M7 {
                        if {$width < 544 || $height < 1500} continue
                        set via [cut_array M7 V7 M8 [expr {$width - 44}] [expr {$height - 18}] 32 78]
                    }
                    M8 {
                        if {$width < 1500 || $height < 1500} continue
                        set via [cut_array M8 V8 M9 [expr {$width - 22}] [expr {$height - 136}] 40 114]
                    }
                }
                odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
                dict incr counts "$net_name [$via getName]"
            }
        }
    }

    # New M5 straps down to the register files' M4 supply rails
    foreach strap $new {
        lassign $strap layer_name strap_x0 strap_y0 strap_x1 strap_y1
        if {$layer_name ne "M5"} {
            continue
        }
        set x [expr {($strap_x0 + $strap_x1) / 2}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] || [$box xMax] < $x || [$box xMin] > $x
                || [$box yMax] < $strap_y0 || [$box yMin] > $strap_y1} {
                continue
            }
            set orient [$inst getOrient]
            if {$orient ni {R0 MY}} {
                error "grid_eco.tcl: [$inst getName] is $orient, only R0 and MY are handled"
            }
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getName] ne $net_name} {
                    continue
                }
                foreach mpin [$mterm getMPins] {
                    foreach rail [$mpin getGeometry] {
                        if {[[$rail getTechLayer] getName] ne "M4"} {
                            continue
                        }
                        if {$orient eq "R0"} {
                            set rail_x0 [expr {[$box xMin] + [$rail xMin]}]
                            set rail_x1 [expr {[$box xMin] + [$rail xMax]}]
                        } else {
                            set rail_x0 [expr {[$box xMax] - [$rail xMax]}]
                            set rail_x1 [expr {[$box xMax] - [$rail xMin]}]
                        }
                        if {$rail_x0 > $x || $rail_x1 < $x} {
                            continue
                        }
                        set y [expr {[$box yMin] + ([$rail yMin] + [$rail yMax]) / 2}]
                        odb::dbSBox_create $wire $via_m4_m5 $x $y STRIPE
                        dict incr counts "$net_name [$via_m4_m5 getName]"
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report and write
# ----------------------------------------------------------------------------

dict for {key count} $counts {
    puts [format "%-36s %4d" $key $count]
}
if {$grid_to ne ""} {
    write_db $grid_to
}
