# ============================================================================
# eco_route.tcl  The end of an ECO session's incremental global routing
# ============================================================================

# The incremental global router stops on any overflow (GRT-0116). On the
# detailed route of run T7 it found one overflowing M2 gcell while routing
# the 185 nets of 91 shift-mode hold buffers, an overflow of the kind that
# the detailed router's own passes clear. An ECO session therefore lets the
# global router finish with congestion and stops only above
# eco_overflow_limit overflowing gcells; the detailed routing that follows
# fails its stage on any marker that it leaves.
set eco_overflow_limit 10

# Ends incremental global routing and returns the total overflow that the
# router's congestion table gives. A session in which no net needs routing
# prints no table and returns 0; any other log without a table stops.
proc end_incremental_routing {} {
    tee -variable log [list global_route -end_incremental -allow_congestion -verbose]
    set total ""
    foreach line [split $log \n] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
            set total $count
        }
    }
    if {$total eq ""} {
        if {[regexp {rerouting (\d+) nets} $log -> nets] && $nets == 0} {
            puts "incremental global routing: no net to route"
            return 0
        }
        error "end_incremental_routing: no congestion table in the incremental global routing log"
    }
    if {$total > $::eco_overflow_limit} {
        error "end_incremental_routing: $total overflowing gcells after incremental global routing (limit $::eco_overflow_limit)"
    }
    puts "incremental global routing: $total overflowing gcells (limit $::eco_overflow_limit)"
    return $total
}

# The detailed router of an ECO session on a routed block can stop with
# DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, once a later pass rips that net up: on run T7's first functional
# round, in the third pass, at the scan-enable pin of a merge-unit flop.
# The named net keeps its wires until the session is run again, so the
# session writes the net's name to <stage>_drt_nets.txt, leaves the flag
# <stage>_drt_retry for run_eco.sh to run the stage again, and stops. The next
# session routes the nets in that file afresh with the ones that it
# touches. A net that has no wires already, or a message that cannot be
# read, stops the stage without the flag.
proc eco_drt_nets_file {stage} {
    return $::build_dir/${stage}_drt_nets.txt
}

# The nets that earlier sessions of this stage named, as database nets
proc eco_drt_nets {stage} {
    set file [eco_drt_nets_file $stage]
    if {![file exists $file]} {
        return {}
    }
    set block [ord::get_db_block]
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_drt_nets: net $name of $file is not in the database"
        }
        lappend nets $net
    }
    puts "detailed routing: [llength $nets] nets named by earlier sessions of this stage routed afresh"
    return $nets
}

# Runs detailed_route with the given arguments. On DRT-1231 it records the
# pin's net for the next session and stops.
proc eco_detailed_route {stage args} {
    set log $::reports_dir/${stage}_droute.log
    file delete -force $::build_dir/${stage}_drt_retry
    if {![catch {tee -file $log [list detailed_route {*}$args]} message options]} {
        return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        return -options $options $message
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_detailed_route: instance $inst_name of DRT-1231 pin $pin not found"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_detailed_route: DRT-1231 pin $pin has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
        error "eco_detailed_route: DRT-1231 at pin $pin, whose net [$net getName] was routed afresh already"
    }
    eco_record_nets $stage [list [$net getName]] {} "DRT-1231 at pin $pin"
    error "detailed routing stopped with DRT-1231 at pin $pin: net [$net getName] is routed afresh when the stage runs again"
}

# Leaves the flag that makes run_eco.sh run the stage again, with a reason
proc eco_drt_retry {stage reason} {
    set channel [open $::build_dir/${stage}_drt_retry w]
    puts $channel $reason
    close $channel
}

# Records nets for the next session of the stage to route afresh, and leaves
# the flag with the reason. Supply nets and nets routed afresh in this
# session (afresh) are left out. A net with a non-default rule brings every
# net with the same rule: on run T7's second round, the trunk net
# core_clk_centre_y routed afresh alone left the neighbouring trunk net
# core_clk_node_west_y, which meets it at core_clk_tap_1, extracting in
# pieces, where the first round, which routes all trunk nets afresh
# together, left them clean. Returns the number of nets recorded.
proc eco_record_nets {stage names afresh reason} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_record_nets: net $name is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    set rules {}
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] ni $rules} {
            lappend rules [$rule getName]
        }
    }
    if {[llength $rules]} {
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL" && [$rule getName] in $rules} {
                lappend nets $net
            }
        }
    }
    set recorded {}
    foreach net $nets {
        set name [$net getName]
        if {$name ni $afresh && $name ni $recorded} {
            lappend recorded $name
        }
    }
    if {![llength $recorded]} {
        return 0
    }
    set channel [open [eco_drt_nets_file $stage] a]
    puts $channel [join $recorded \n]
    close $channel
    eco_drt_retry $stage "$reason; routed afresh next: [join $recorded {, }]"
    return [llength $recorded]
}

# The detailed router can also end with markers on a net that kept its
# wires: on run T7's second functional round, six 'Rect Only' markers on
# the trunk's M6 wire (core_clk_centre_y), which the round had not touched
# and which the first round had routed afresh without a marker. The nets
# that the markers name go to eco_record_nets.
proc eco_record_marker_nets {stage drc_report afresh} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    return [eco_record_nets $stage $names $afresh "routing markers"]
}

# A net whose wires extract in pieces leaves some of its loads without
# parasitics. The nets of the drivers that OpenSTA's annotation report
# lists as partially annotated go to eco_record_nets.
proc eco_record_partial_nets {stage afresh} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    puts $report
    set lines [split $report \n]
    set start [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
    if {$start < 0} {
        error "eco_record_partial_nets: no partially unannotated drivers in the annotation report"
    }
    set block [ord::get_db_block]
    set names {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {![regexp {^ (\S+)$} $line -> pin]} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_record_partial_nets: driver $pin not found"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_record_partial_nets: driver $pin has no net"
        }
        lappend names [[$iterm getNet] getName]
    }
    if {![llength $names]} {
        error "eco_record_partial_nets: no driver read from the annotation report"
    }
    return [eco_record_nets $stage $names $afresh "partially annotated nets"]
}
