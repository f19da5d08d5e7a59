# ============================================================================
# partition_geometry.tcl  Partition outline, utilization and plain channels
# ============================================================================

set channel_limit_um 12.0
set partition_count  4

set failures {}
foreach variable {GEOMETRY_PARTITION_DB GEOMETRY_TOP_DB} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "$variable does not name a readable database"
    }
}

proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$file holds no design"
    }
    return [$chip getBlock]
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc size {block box} {
    return [format "%.3f x %.3f um" [um $block [$box dx]] [um $block [$box dy]]]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Utilization counts standard cells, taps and macros against the core area,
# as the floorplan does.
set partition [open_block $::env(GEOMETRY_PARTITION_DB)]
set partition_name [$partition getName]
set die  [$partition getDieArea]
set core [$partition getCoreArea]

set cell_area  0.0
set macro_area 0.0
foreach inst [$partition getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $partition [$master getWidth]] * [um $partition [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um $partition [$core dx]] * [um $partition [$core dy]]}]
if {$core_area <= 0} {
    error "$partition_name has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "$partition_name outline [size $partition $die], core [size $partition $core]"
puts [format "%s utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $partition_name $utilization $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------

set top [open_block $::env(GEOMETRY_TOP_DB)]
set top_name [$top getName]
set top_die [$top getDieArea]
puts [format "%s outline %s, aspect %.2f" $top_name [size $top $top_die] \
    [expr {double([$top_die dx]) / [$top_die dy]}]]
if {[$top_die dx] <= [$top_die dy]} {
    lappend failures "the long side of $top_name is not south"
}

# ----------------------------------------------------------------------------
# Partitions along the south edge
# ----------------------------------------------------------------------------

# Partition k takes probe k, so its probe_clk pin is on port probek_clk.
set placed {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne $partition_name} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
        continue
    }
    set probe ""
    set iterm [$inst findITerm probe_clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
            set probe [$bterm getName]
        }
    }
    lappend placed [list [[$inst getBBox] xMin] $inst $probe]
}
set placed [lsort -integer -index 0 $placed]
if {![llength $placed]} {
    error "$top_name holds no placed $partition_name"
}
if {[llength $placed] != $partition_count} {
    lappend failures "$top_name holds [llength $placed] placed $partition_name, not $partition_count"
}

set master [[lindex $placed 0 1] getMaster]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures [format "the %s abstract in %s is %.3f x %.3f um, the partition %s" \
        $partition_name $top_name [um $top [$master getWidth]] [um $top [$master getHeight]] [size $partition $die]]
}

set south [[[lindex $placed 0 1] getBBox] yMin]
set north [[[lindex $placed 0 1] getBBox] yMax]
puts [format "%-12s %-12s %-4s %10s %10s" instance "probe clock" orient "x (um)" "y (um)"]
set index 0
foreach entry $placed {
    lassign $entry x inst probe
    set box [$inst getBBox]
    puts [format "%-12s %-12s %-4s %10.3f %10.3f" [$inst getName] $probe [$inst getOrient] \
        [um $top [$box xMin]] [um $top [$box yMin]]]
    if {$probe ne "probe${index}_clk"} {
        lappend failures "partition $index from the west, [$inst getName], takes $probe instead of probe${index}_clk"
    }
    if {[$box yMin] != $south} {
        lappend failures "[$inst getName] is not in line with the other partitions"
    }
    incr index
}
puts [format "south gap %.3f um between the die edge and the partitions" [um $top [expr {$south - [$top_die yMin]}]]]

# No other macro may stand south of the partitions' north edge.
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $partition_name && [[$inst getBBox] yMin] < $north} {
        lappend failures "[$inst getName] stands beside the partitions, not in the band above them"
    }
}

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------

# A plain channel holds only top wiring, repeaters and the clock trunk, so
# any other cell placed in it is reported with the width.

puts [format "%-26s %10s %10s %10s" channel "width (um)" repeaters "other cells"]
for {set index 1} {$index < [llength $placed]} {incr index} {
    set west [[lindex $placed [expr {$index - 1}] 1] getBBox]
    set east [[lindex $placed $index 1] getBBox]
    set width [um $top [expr {[$east xMin] - [$west xMax]}]]

    set repeaters 0
    set others 0
    set examples {}
    foreach inst [$top getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$west xMax] || $x >= [$east xMin] || $y >= $north} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend failures "macro [$inst getName] stands in the channel east of [[lindex $placed [expr {$index - 1}] 1] getName]"
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr repeaters
        } else {
            incr others
            if {[llength $examples] < 3} {
                lappend examples "[$inst getName] ([$master getName])"
            }
        }
    }

    set name "[[lindex $placed [expr {$index - 1}] 1] getName] to [[lindex $placed $index 1] getName]"
    puts [format "%-26s %10.3f %10d %10d" $name $width $repeaters $others]
    if {$width <= 0} {
        lappend failures "$name overlap"
    } elseif {$width > $channel_limit_um} {
        lappend failures [format "channel %s is %.3f um wide, above %.0f um" $name $width $channel_limit_um]
    }
    if {$others} {
        lappend failures "channel $name holds $others cells other than repeaters, such as [join $examples {, }]"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "PARTITION GEOMETRY FAIL"
    error "[llength $failures] failures"
}
puts "PARTITION GEOMETRY PASS"
