# ============================================================================
# slvt_share.tcl  SLVT share of the standard cells of a design
# ============================================================================

# SLVT_DATABASES holds the level's database first, then one database for
# each kind of hardened partition in it. A partition's cells count once for
# every instance of it.
set limit_pct 32.0

if {![info exists ::env(SLVT_DATABASES)] || ![llength $::env(SLVT_DATABASES)]} {
    error "SLVT_DATABASES names no database"
}

# ----------------------------------------------------------------------------
# Cell count of one block
# ----------------------------------------------------------------------------

# Well taps, fillers, decaps and end caps hold no logic and are left out.
# Every other cell must show its threshold in its name.
proc count_cells {block} {
    set counts [dict create cells 0 R 0 L 0 SL 0 SRAM 0]
    set blocks [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {[$master isBlock]} {
            dict incr blocks $name
        } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
            continue
        } elseif {[string match CORE* $type]} {
            if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
                error "cannot tell the threshold of $name ([$inst getName])"
            }
            dict incr counts cells
            dict incr counts $flavour
        } else {
            error "[$inst getName] is a $name of class $type, which this check does not know"
        }
    }
    return [list $counts $blocks]
}

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set levels {}
foreach file $::env(SLVT_DATABASES) {
    if {![file readable $file]} {
        error "cannot read $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$file holds no design"
    }
    set block [$chip getBlock]
    lassign [count_cells $block] counts blocks
    if {![dict get $counts cells]} {
        error "$file holds no standard cell"
    }
    lappend levels [list [$block getName] $file $counts $blocks]
}

puts [format "%-14s %9s %7s %7s %7s %8s  %s" design cells LVT RVT SLVT "SLVT %" database]
foreach level $levels {
    lassign $level name file counts
    puts [format "%-14s %9d %7d %7d %7d %8.1f  %s" $name [dict get $counts cells] [dict get $counts L] \
        [dict get $counts R] [dict get $counts SL] [share [dict get $counts SL] [dict get $counts cells]] $file]
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

lassign [lindex $levels 0] top_name top_file top_counts top_blocks
set cells [dict get $top_counts cells]
set slvt  [dict get $top_counts SL]
set macros {}
dict for {master count} $top_blocks {
    set found 0
    foreach level [lrange $levels 1 end] {
        lassign $level name file counts
        if {$name eq $master} {
            set cells [expr {$cells + $count * [dict get $counts cells]}]
            set slvt  [expr {$slvt + $count * [dict get $counts SL]}]
            puts "$top_name holds $count x $name"
            set found 1
        }
    }
    if {!$found} {
        lappend macros "$count x $master"
    }
}
foreach level [lrange $levels 1 end] {
    if {![dict exists $top_blocks [lindex $level 0]]} {
        error "$top_name holds no [lindex $level 0], so [lindex $level 1] does not belong to it"
    }
}
if {[llength $macros]} {
    puts "not counted, as no database of theirs is given: [join $macros {, }]"
}

set total_pct [share $slvt $cells]
puts [format "whole %s: %d cells, %d SLVT, %.1f%% against at most %.0f%%" $top_name $cells $slvt $total_pct $limit_pct]
if {$total_pct > $limit_pct} {
    puts "SLVT SHARE FAIL"
    error [format "SLVT share %.1f%% is above %.0f%%" $total_pct $limit_pct]
}
puts "SLVT SHARE PASS"
