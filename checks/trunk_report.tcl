# ============================================================================
# trunk_report.tcl  Core clock trunk and insertion delay for hand-off
# ============================================================================

set corners    {slow typ fast}
set modes      {func shift}
set core_port  core_clk
set tree_ports {probe0_clk probe1_clk probe2_clk probe3_clk host_clk}
set out_dir    $::env(TIMING_OUT)

# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------

proc figures {statistics} {
    lassign $statistics count low mean high
    return [format "%7d %8.1f %8.1f %8.1f %8.1f" $count $low $mean $high [expr {$high - $low}]]
}

proc write_report {} {
    global corners modes core_port tree_ports out_dir
    foreach corner $corners {
        foreach mode $modes {
            set file $out_dir/trunk_${corner}_$mode.piece
            if {![file isfile $file]} {
                error "no figures for the $corner corner in $mode mode ($file)"
            }
            set handle [open $file]
            dict set pieces $corner $mode [read $handle]
            close $handle
        }
    }
    set inputs [dict get $pieces slow func inputs]
    dict for {corner by_mode} $pieces {
        dict for {mode piece} $by_mode {
            if {[dict get $piece inputs] ne $inputs} {
                error "the $corner $mode figures come from other input files"
            }
        }
    }

    set lines {}
    lappend lines "Core clock trunk and clock insertion delay of trb, read flat"
    lappend lines ""
    lappend lines [format "%-18s %-36s %s" input file "modified (UTC)"]
    foreach {label file time} $inputs {
        lappend lines [format "%-18s %-36s %s" $label $file $time]
    }
    lappend lines ""
    lappend lines "Every figure is the latest arrival in ps of the rising clock edge at a pin,"
    lappend lines "measured from the clock port and propagated through the extracted wires of"
    lappend lines "both levels, with the derates of the mode's constraints. The corners slow,"
    lappend lines "typ and fast read the kit's SS, TT and FF Liberty views, each in a session"
    lappend lines "of its own. Skew is the spread of the arrivals."

    lappend lines ""
    lappend lines "1. Core clock insertion delay"
    lappend lines ""
    lappend lines "The sinks are every flop and SRAM clock pin that the $core_port port reaches in"
    lappend lines "the top and in the four partitions. The regional gates are not counted."
    lappend lines ""
    lappend lines [format "%-6s %-6s %-12s %7s %8s %8s %8s %8s" corner mode sinks count min mean max skew]
    foreach corner $corners {
        foreach mode $modes {
            dict for {kind statistics} [dict get $pieces $corner $mode sinks $core_port] {
                lappend lines [format "%-6s %-6s %-12s %s" $corner $mode $kind [figures $statistics]]
            }
        }
    }

    lappend lines ""
    lappend lines "2. Core clock trunk"
    lappend lines ""
    lappend lines "The trunk runs from the $core_port port to the clock pin of every regional gate"
    lappend lines "and to the first cell of the ungated top tree, behind the top's delay chain."
    lappend lines "The figures are taken in func mode."
    lappend lines ""
    set header [format "%-32s %-36s" point pin]
    foreach corner $corners {
        append header [format " %8s" $corner]
    }
    lappend lines $header
    dict for {label point} [dict get $pieces slow func points] {
        set row [format "%-32s %-36s" $label [lindex $point 0]]
        foreach corner $corners {
            set other [dict get $pieces $corner func points $label]
            if {[lindex $other 0] ne [lindex $point 0]} {
                error "$label is [lindex $point 0] at slow but [lindex $other 0] at $corner"
            }
            append row [format " %8.1f" [lindex $other 1]]
        }
        lappend lines $row
    }

    lappend lines ""
    lappend lines "3. Probe and host clock trees"
    lappend lines ""
    lappend lines "Each tree is measured from its own clock port in func mode."
    lappend lines ""
    lappend lines [format "%-10s %-6s %-9s %7s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
    foreach port $tree_ports {
        foreach corner $corners {
            dict for {kind statistics} [dict get $pieces $corner func sinks $port] {
                lappend lines [format "%-10s %-6s %-9s %s" $port $corner $kind [figures $statistics]]
            }
        }
    }

    set report $out_dir/trunk_report.rpt
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "trunk report written: $report"
}

if {$::env(TRUNK_STEP) eq "join"} {
    write_report
    exit
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A failed session must not leave an older piece for the join to pick up.
set mode $::env(TRUNK_MODE)
set piece_file $out_dir/trunk_$::env(FLAT_CORNER)_$mode.piece
file delete $piece_file

source [file dirname [info script]]/flat_design.tcl

read_mode_sdc $mode
require_clocked_registers

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin from a rising edge at a clock port: the
# port, the arrival in ps and the pins of the path. In shift mode every
# clock port carries scan_clk, so the port tells the trees apart.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
        error "no propagated rising clock edge at [get_full_name $pin]"
    }
    set pins [$path pins]
    return [list [get_full_name [lindex $pins end]] [expr {[$path arrival] * 1e12}] $pins]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock gates pass the clock on and are no sinks
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    lassign [clock_arrival $pin] port time
    set kind [expr {[string match fake* $cell] ? "SRAMs" : "flops"}]
    dict lappend arrivals $port $kind $time
}

set sinks [dict create]
foreach port [concat $core_port $tree_ports] {
    if {![dict exists $arrivals $port]} {
        error "$port reaches no clock pin in $mode mode"
    }
    set all {}
    foreach {kind time} [dict get $arrivals $port] {
        dict lappend by_kind $kind $time
        lappend all $time
    }
    foreach kind {flops SRAMs} {
        if {[dict exists $by_kind $kind]} {
            dict set sinks $port $kind [statistics [dict get $by_kind $kind]]
        }
    }
    if {[dict size $by_kind] > 1} {
        dict set sinks $port all [statistics $all]
    }
    unset by_kind
}

# ----------------------------------------------------------------------------
# Trunk points
# ----------------------------------------------------------------------------

# The regional gates are the top's only clock gates
set gates {}
foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates] != 5} {
    error "expected five regional gates at the top, found [llength $gates]"
}

set points [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
    dict set points "gate [get_full_name $gate]" [get_pins -quiet [get_full_name $gate]/CLK]
}

# The trunk script grows the top's delay chain at its root end, so its last
# buffer always drives core_clk_top_delay_1_y.
set ungated_net [get_nets -quiet core_clk_top_delay_1_y]
if {![llength $ungated_net]} {
    error "no root net core_clk_top_delay_1_y of the ungated top tree"
}
set roots {}
foreach pin [get_pins -of_objects $ungated_net] {
    if {[$pin is_leaf] && [$pin is_load]} {
        lappend roots $pin
    }
}
if {[llength $roots] != 1} {
    error "core_clk_top_delay_1_y drives [llength $roots] cells, not one tree root"
}
dict set points "ungated top tree root" [lindex $roots 0]

# Every net on the way to a point must carry its extracted wire
set point_rows [dict create]
set trunk_nets [dict create]
dict for {label pin} $points {
    if {[llength $pin] != 1} {
        error "$label: expected one clock pin, found [llength $pin]"
    }
    lassign [clock_arrival $pin] port time path_pins
    if {$port ne $core_port} {
        error "$label: clock comes from $port, not $core_port"
    }
    dict set point_rows $label [list [get_full_name $pin] $time]
    foreach path_pin $path_pins {
        set net [expr {[$path_pin is_top_level_port] ? [get_nets [get_full_name $path_pin]] : [$path_pin net]}]
        dict set trunk_nets [get_full_name $net] $net
    }
}
set scene [sta::cmd_scene]
set bare {}
dict for {name net} $trunk_nets {
    if {[$net wire_capacitance $scene max] <= 0.0} {
        lappend bare $name
    }
}
puts "trunk: [dict size $trunk_nets] nets, [llength $bare] without extracted wire"
if {[llength $bare]} {
    error "trunk nets without parasitics: [join $bare {, }]"
}

# ----------------------------------------------------------------------------
# Piece for the join
# ----------------------------------------------------------------------------

set inputs {}
foreach {variable label} {TOP_NETLIST "top netlist" TOP_SPEF "top SPEF" \
                          CHANNEL_NETLIST "partition netlist" CHANNEL_SPEF "partition SPEF"} {
    lappend inputs $label $::env($variable) [clock format [file mtime $::env($variable)] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
}

dict for {port by_kind} $sinks {
    dict for {kind statistics} $by_kind {
        puts [format "%-10s %-9s %s" $port $kind [figures $statistics]]
    }
}
dict for {label row} $point_rows {
    puts [format "%-32s %-36s %8.1f" $label {*}$row]
}

set handle [open $piece_file.[pid] w]
puts $handle [list inputs $inputs sinks $sinks points $point_rows]
close $handle
file rename -force $piece_file.[pid] $piece_file
puts "trunk figures written: $piece_file"
