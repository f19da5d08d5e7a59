# ============================================================================
# bumps.tcl  Supply bumps of the top, from the floorplan's power grid
# ============================================================================
#
# One bump over each chosen crossing of an M9 strap with an M8 strap of the
# same net, so that every bump stands on its own via stack, on bump_pitch in
# each direction. Of the regular arrays that the straps allow, the one
# whose outer bumps leave the smallest margin to the die's edges is taken:
# on run T6's floorplan the VSS rows from the south edge (6.08 to 206.08 um)
# left the host FIFOs at the north edge 23 um beyond the last VSS row, and
# the own drop check read 2.86% there; the centred rows (26.08 to 226.08 um)
# read 2.08%. The regular array is chosen among the straps that span the
# die, so that the shorter straps of the grid ECO (grid_eco.tcl) leave it as
# it is. Rows named in bump_extra_rows are added beyond it, each on an M8
# strap of its net, at the array's columns. The bumps go to the sign-off
# configuration as the supply sources of the IR analysis
# (signoff/trb_bumps.toml). BUMPS_DATABASE names the database read (by
# default the floorplan's).

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

if {[info exists ::env(BUMPS_DATABASE)] && $::env(BUMPS_DATABASE) ne ""} {
    read_db $::env(BUMPS_DATABASE)
} else {
    read_db $build_dir/floorplan.odb
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [to_um [$die xMax]]
set die_y [to_um [$die yMax]]

# From coordinates sorted ascending, the subsets spaced by at least the
# pitch (greedy from each possible first one); the one with the smallest
# larger margin to 0 and to the far edge.
proc centred_array {coordinates far} {
    global bump_pitch
    set best ""
    set best_margin ""
    foreach first $coordinates {
        if {$first - [lindex $coordinates 0] >= $bump_pitch - 0.001} {
            break
        }
        set chosen {}
        foreach value $coordinates {
            if {$value < $first - 0.001} {
                continue
            }
            if {[llength $chosen] && $value - [lindex $chosen end] < $bump_pitch - 0.001} {
                continue
            }
            lappend chosen $value
        }
        set margin [expr {max([lindex $chosen 0], $far - [lindex $chosen end])}]
        if {$best eq "" || [llength $chosen] > [llength $best]
            || ([llength $chosen] == [llength $best] && $margin < $best_margin - 0.001)} {
            set best $chosen
            set best_margin $margin
        }
    }
    return $best
}

set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set columns {}
    set rows {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            switch [[$box getTechLayer] getName] {
                M9 {lappend columns [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                          [to_um [$box yMin]] [to_um [$box yMax]]]}
                M8 {lappend rows [list [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                                       [to_um [$box xMin]] [to_um [$box xMax]]]}
            }
        }
    }
    if {![llength $columns] || ![llength $rows]} {
        error "bumps.tcl: no M9 or no M8 strap of $net_name"
    }
    set spanning_columns {}
    foreach column $columns {
        lassign $column x bottom top
        if {$top - $bottom >= $die_y / 2} {
            lappend spanning_columns $x
        }
    }
    set spanning_rows {}
    foreach row $rows {
        lassign $row y left right
        if {$right - $left >= $die_x / 2} {
            lappend spanning_rows $y
        }
    }
    set xs [centred_array [lsort -real -unique $spanning_columns] $die_x]
    set ys [centred_array [lsort -real -unique $spanning_rows] $die_y]
    if {[dict exists $bump_extra_rows $net_name]} {
        foreach y [dict get $bump_extra_rows $net_name] {
            set found 0
            foreach row $rows {
                if {abs([lindex $row 0] - $y) < 0.001} {
                    set found 1
                }
            }
            if {!$found} {
                error "bumps.tcl: no M8 strap of $net_name at $y um for an extra bump row"
            }
            lappend ys $y
        }
    }
    foreach x $xs {
        foreach y $ys {
            # A crossing of two straps of this net
            set crossed 0
            foreach column $columns {
                lassign $column cx bottom top
                if {abs($cx - $x) < 0.001 && $y >= $bottom && $y <= $top} {
                    foreach row $rows {
                        lassign $row ry left right
                        if {abs($ry - $y) < 0.001 && $x >= $left && $x <= $right} {
                            set crossed 1
                            break
                        }
                    }
                }
                if {$crossed} {
                    break
                }
            }
            if {$crossed} {
                dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts [format "%s: %d bumps, columns %.3f to %.3f um, rows %.3f to %.3f um" $net_name \
        [llength [dict get $sources $net_name]] [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

set bumps [open $reports_dir/bumps.toml w]
puts $bumps "# trb_bumps.toml  Supply bumps of the top for IR analysis"
puts $bumps "# Generated by flow/top/bumps.tcl (make -f flow/top/Makefile bumps)"
puts $bumps ""
puts $bumps "\[power\]"
dict for {net_name points} $sources {
    if {![llength $points]} {
        error "bumps.tcl: no bump of $net_name"
    }
    puts $bumps "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $bumps
