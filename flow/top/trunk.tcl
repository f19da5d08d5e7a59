# ============================================================================
# trunk.tcl  Core clock trunk, H-tree and partition taps
# ============================================================================

# ----------------------------------------------------------------------------
# Placement on rows
# ----------------------------------------------------------------------------

proc fixed_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc overlaps_fixed {xmin ymin xmax ymax} {
    foreach box $::trunk_fixed {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $xmax && $bx1 > $xmin && $by0 < $ymax && $by1 > $ymin} {
            return 1
        }
    }
    return 0
}

# Places an instance on the free site nearest to (x, y) in microns, on the
# nearest row that spans x, and fixes it there.
proc place_fixed {inst x y} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set want_x [expr {round($x * [dbu])}]
    set want_y [expr {round($y * [dbu])}]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $want_x - $width && [$box xMax] >= $want_x + $width} {
            lappend rows [list [expr {abs([$box yMin] - $want_y)}] $row]
        }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set base [expr {[$box xMin] + round(double($want_x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 40} {incr step} {
            foreach sign {1 -1} {
                set origin [expr {$base + $sign * $step * $site}]
                if {$origin < [$box xMin] || $origin + $width > [$box xMax]} {
                    continue
                }
                if {![overlaps_fixed $origin [$box yMin] [expr {$origin + $width}] [expr {[$box yMin] + $height}]]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $origin [$box yMin]
                    $inst setPlacementStatus FIRM
                    lappend ::trunk_fixed [list $origin [$box yMin] [expr {$origin + $width}] [expr {[$box yMin] + $height}]]
                    return
                }
            }
        }
    }
    error "no free site for [$inst getName] near ($x, $y)"
}

# ----------------------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------------------

# A buffer named NAME driving a new net NAME_y, fed from INPUT. A net must
# not share its name with an instance: the SPEF then names the net's inner
# nodes like pins of that instance, and sta drops them (STA-1652), leaving
# the trunk's nets partially annotated (run T4).
proc trunk_buffer {name master input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets $net
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock pins of the flops below a net, through repeaters and clock gates
proc tree_flop_clock_iterms {root} {
    set iterms {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend iterms $iterm
            } elseif {[is_repeater $inst] || [string match $::gate_master [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    if {![llength $iterms]} {
        error "no flops below [$root getName]"
    }
    return $iterms
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_flop_clock_pins {root} {
    return [lmap iterm [tree_flop_clock_iterms $root] {iterm_pin $iterm}]
}

# Parasitics after a change to the trees: the placement estimate, except on
# the routed database (clock_parasitics extracted), where the extracted
# wires stay and the few short new nets are left unannotated until routed
proc refresh_clock_parasitics {} {
    if {[info exists ::clock_parasitics] && $::clock_parasitics eq "extracted"} {
        return
    }
    estimate_parasitics -placement
}

# Latest arrival of CLOCK at the flops below a net at the slow corner, or ""
# where no flop lies below. Memoized for one state of the netlist.
proc subtree_latest {net clock} {
    set key [$net getId]
    if {[dict exists $::subtree_memo $key]} {
        return [dict get $::subtree_memo $key]
    }
    set latest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set arrival ""
        if {[is_flop $inst]} {
            set arrival [clock_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $clock slow]
        } elseif {[is_repeater $inst]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                set arrival [subtree_latest $output $clock]
            }
        }
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    dict set ::subtree_memo $key $latest
    return $latest
}

# A delay buffer in front of a repeater's input, beside it. Returns the
# buffer.
proc delay_in_front {iterm name} {
    global delay_buffer
    set block  [ord::get_db_block]
    set inst   [$iterm getInst]
    set parent [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
    set net    [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Takes a delay buffer out again, joining its load to its input's net
proc delay_remove {buffer} {
    set parent [[$buffer findITerm A] getNet]
    set net    [[$buffer findITerm Y] getNet]
    set loads  [lsearch -all -inline -not -exact [$net getITerms] [$buffer findITerm Y]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $parent
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Leaf nets below a root that drive flops and nothing else
proc flop_leaves {root} {
    set leaves {}
    foreach leaf [leaf_clock_nets $root] {
        set pure 1
        foreach iterm [[lindex $leaf 0] getITerms] {
            if {[$iterm isInputSignal] && ![is_flop [$iterm getInst]]} {
                set pure 0
            }
        }
        if {$pure} {
            lappend leaves $leaf
        }
    }
    return $leaves
}

# Sinks, as {iterm x y}, cut in two across the longer side of their box at
# the largest gap between neighbours, again and again until every group
# spans at most SPAN um (half perimeter)
proc span_groups {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set cut 1
    set widest -1.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [span_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                   [span_groups [lrange $sorted $cut end] $span]]
}

# The tree builder fills its leaf clusters to their size and lets them grow
# past their diameter: in run T5 leaf nets of 16 flops spanned up to 134 um
# (half perimeter) and one, routed, reached 197 um, which set the top's
# clock slew and skew. A leaf buffer whose sinks span more than SPAN um is
# given siblings on the same parent net, one for each further group of
# sinks, each placed at its group's centre. The groups are cut at the
# largest gaps: cut into equal counts (run T6), one group of an uneven leaf
# spanned 60 um and held the top's six latest flops.
proc split_wide_leaves {root span label} {
    set added 0
    foreach leaf [leaf_clock_nets $root] {
        lassign $leaf net leaf_x leaf_y driver
        if {[is_repeater $driver]} {
            split_leaf $net $driver $span $label added
        }
    }
    puts "$label: $added leaf buffers added to keep each leaf within $span um"
    return $added
}

# One leaf net cut into groups of at most SPAN um: the driver moves to the
# first group's centre, and a copy of it on the same parent net drives each
# further group. COUNTER names the caller's count of added buffers.
proc split_leaf {net driver span label counter} {
    upvar $counter added
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[pin_centre $iterm]]
        }
    }
    set groups [span_groups $sinks $span]
    if {[llength $groups] < 2} {
        return {}
    }
    set parent [[repeater_input $driver] getNet]
    set buffer ""
    set branches [list $net]
    foreach members $groups {
        set x [expr {([tcl::mathfunc::min {*}[lmap m $members {lindex $m 1}]] + [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}[lmap m $members {lindex $m 2}]] + [tcl::mathfunc::max {*}[lmap m $members {lindex $m 2}]]) / 2}]
        if {$buffer eq ""} {
            set buffer $driver
        } else {
            set name ${label}_leaf_split_[incr added]
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set branch [odb::dbNet_create $block ${name}_y]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $branch
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend branches $branch
        }
        $buffer setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
        $buffer setPlacementStatus PLACED
    }
    return [concat [list $parent] $branches]
}

# The tree builder balances a leaf tree on its own estimate of the wires and
# leaves whole branches early (run T4: one half of the host_clk tree 75 ps
# before the other, after routing). Each round finds the largest subtrees
# whose latest flop is more than TOLERANCE ps before the tree's latest flop
# and puts as many delay buffers in front of each as its lag holds whole
# steps of one buffer's delay (delay_step, then as measured in the round
# before). Buffers that make their subtree later than the tree's latest come
# out again, and that subtree is left as it is, so the tree's latest
# arrival stays where the builder put it. Each round costs one timing
# update, which on extracted wires takes minutes (run T6c).
proc balance_subtrees {root clock tolerance label} {
    set ::subtree_memo [dict create]
    set latest [subtree_latest $root $clock]
    if {$latest eq ""} {
        error "no flops below [$root getName]"
    }
    set step $::delay_step
    set settled {}
    set count 0
    set earliest $latest
    for {set round 1} {$round <= 8} {incr round} {
        set ::subtree_memo [dict create]
        set early {}
        set earliest $latest
        set pending [list $root]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} {
                    continue
                }
                set output [output_net [$iterm getInst]]
                set below [subtree_latest $output $clock]
                if {$below eq ""} {
                    continue
                }
                set earliest [expr {min($earliest, $below)}]
                if {$latest - $below > $tolerance && [[$iterm getInst] getName] ni $settled} {
                    lappend early [list $iterm $below]
                } else {
                    lappend pending $output
                }
            }
        }
        puts [format "%s balance round %d: latest %.1f ps, earliest subtree %.1f ps, %d early subtrees, step %.1f ps" \
            $label $round $latest $earliest [llength $early] $step]
        if {![llength $early]} {
            break
        }
        set added {}
        foreach entry $early {
            lassign $entry iterm below
            set inst [$iterm getInst]
            set buffers {}
            set input $iterm
            set wanted [expr {max(1, int(($latest - $below + 2.0) / $step))}]
            for {set index 0} {$index < $wanted} {incr index} {
                set buffer [delay_in_front $input ${label}_balance_[incr count]]
                lappend buffers $buffer
                set input [$buffer findITerm A]
            }
            lappend added [list $buffers $inst $below]
        }
        refresh_clock_parasitics
        set ::subtree_memo [dict create]
        set removed 0
        set kept 0
        set steps {}
        foreach entry $added {
            lassign $entry buffers inst before
            set below [subtree_latest [output_net [lindex $buffers end]] $clock]
            set own [expr {max(5.0, ($below - $before) / [llength $buffers])}]
            lappend steps $own
            if {$below > $latest + 2.0} {
                lappend settled [$inst getName]
                set surplus [expr {int(ceil(($below - $latest - 2.0) / $own))}]
                foreach buffer [lrange [lreverse $buffers] 0 [expr {$surplus - 1}]] {
                    delay_remove $buffer
                    incr removed
                }
            }
            incr kept [llength $buffers]
        }
        set step [expr {max(10.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]])}]
        if {$removed} {
            refresh_clock_parasitics
        }
        puts "$label balance round $round: [expr {$kept - $removed}] delay buffers kept, $removed taken out again"
    }
    set ::subtree_memo [dict create]
    puts [format "%s: latest %.1f ps, earliest subtree %.1f ps" $label [subtree_latest $root $clock] $earliest]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# A chain runs from the centre tap to a root net. Its buffers are movable,
# beside the centre tap, and a buffer is added or removed at the root end.
# The readout chain may shrink to no buffer at all, the readout gate then
# hanging on the centre tap itself: with one buffer its tree came out
# 36.5 ps later than the partitions' middle in run T6 (placement estimate).
set chain_minimum [dict create core_clk_top_delay 1 core_clk_readout_delay 0]

proc chain_create {name loads} {
    global delay_buffer
    set first [trunk_buffer ${name}_1 $delay_buffer [output_net $::trunk_centre]]
    $first setLocation {*}$::trunk_centre_location
    $first setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm connect [output_net $first]
    }
    dict set ::trunk_chains $name [list $first]
    dict set ::trunk_chain_loads $name $loads
}

# The chains of a database that the clock-tree stage wrote: the buffers
# NAME_1, NAME_2, ... in order, and the loads of the last one
proc chains_from_db {} {
    set block [ord::get_db_block]
    set ::trunk_centre [$block findInst core_clk_centre]
    if {$::trunk_centre eq "NULL"} {
        error "no core_clk_centre in the database"
    }
    set ::trunk_centre_location [$::trunk_centre getLocation]
    set ::trunk_readout_gate ""
    foreach inst [$block getInsts] {
        if {![string match $::gate_master [[$inst getMaster] getName]]} {
            continue
        }
        set feeds_partition 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::channel_master} {
                set feeds_partition 1
            }
        }
        if {!$feeds_partition} {
            set ::trunk_readout_gate $inst
        }
    }
    if {$::trunk_readout_gate eq ""} {
        error "no readout gate in the database"
    }
    set ::trunk_chains [dict create]
    set ::trunk_chain_loads [dict create]
    foreach name {core_clk_top_delay core_clk_readout_delay} {
        set chain {}
        for {set index 1} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
            lappend chain $inst
        }
        dict set ::trunk_chains $name $chain
        if {[llength $chain]} {
            set net [output_net [lindex $chain end]]
            dict set ::trunk_chain_loads $name [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
        } elseif {$name eq "core_clk_readout_delay"} {
            dict set ::trunk_chain_loads $name [list [$::trunk_readout_gate findITerm CLK]]
        } else {
            error "chain $name has no buffer"
        }
    }
}

# Once tuned, the chains' buffers are fixed on free sites beside the centre
# tap. Left to the legalizer, the top chain's first buffer went 23 um north to
# the band's edge, and the trunk's wide-rule net followed it there: in run
# R10 it took a gcell beside the buffer to a usage of 99 against 22 tracks,
# which global routing could not clear.
proc fix_chains {} {
    set box [$::trunk_centre getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}]
    set y [expr {[$box yMin] / double([dbu])}]
    dict for {name chain} $::trunk_chains {
        foreach inst $chain {
            place_fixed $inst $x $y
        }
    }
}

proc chain_last_net {name} {
    set chain [dict get $::trunk_chains $name]
    if {![llength $chain]} {
        return [output_net $::trunk_centre]
    }
    return [output_net [lindex $chain end]]
}

proc chain_grow {name} {
    global delay_buffer
    set chain [dict get $::trunk_chains $name]
    if {![llength $chain]} {
        set first [trunk_buffer ${name}_1 $delay_buffer [output_net $::trunk_centre]]
        $first setLocation {*}$::trunk_centre_location
        $first setPlacementStatus PLACED
        foreach iterm [dict get $::trunk_chain_loads $name] {
            $iterm disconnect
            $iterm connect [output_net $first]
        }
        dict set ::trunk_chains $name [list $first]
        return
    }
    set last  [lindex $chain end]
    set root  [output_net $last]
    set index [expr {[llength $chain] + 1}]
    set block [ord::get_db_block]
    set inner [odb::dbNet_create $block ${name}_net_$index]
    $inner setSigType CLOCK
    [$last findITerm Y] connect $inner
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] ${name}_$index]
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $root
    $inst setLocation {*}$::trunk_centre_location
    $inst setPlacementStatus PLACED
    dict lappend ::trunk_chains $name $inst
}

proc chain_shrink {name} {
    set chain [dict get $::trunk_chains $name]
    if {[llength $chain] <= [dict get $::chain_minimum $name]} {
        return 0
    }
    if {[llength $chain] == 1} {
        delay_remove [lindex $chain 0]
        dict set ::trunk_chains $name {}
        return 1
    }
    set last   [lindex $chain end]
    set before [lindex $chain end-1]
    set root   [output_net $last]
    set inner  [output_net $before]
    [$last findITerm A] disconnect
    [$last findITerm Y] disconnect
    odb::dbInst_destroy $last
    [$before findITerm Y] connect $root
    odb::dbNet_destroy $inner
    dict set ::trunk_chains $name [lrange $chain 0 end-1]
    return 1
}

# The clock's latency from a partition's core_clk pin to its flops,
# measured on the routed partition with the transition that the top gives
# the pin and no driving cell: first, last and the number of flops
proc partition_inner_latency {} {
    global channel_master corner_libs views_dir partition_netlist partition_spef
    set pin_slews [lmap inst [instances_of $channel_master] {get_property [get_pins [$inst getName]/core_clk] slew_max}]
    set libraries [lsearch -all -inline -not -exact [dict get $corner_libs slow] $views_dir/trb_channel_slow.lib]
    set measured [exec env \
        LATENCY_LIBS=$libraries \
        LATENCY_NETLIST=$partition_netlist \
        LATENCY_SPEF=$partition_spef \
        LATENCY_MODULE=$channel_master \
        LATENCY_CLOCK=core_clk \
        LATENCY_PERIOD=[get_property [get_clocks core_clk] period] \
        LATENCY_TRANSITION=[format %.1f [tcl::mathfunc::max {*}$pin_slews]] \
        sta -no_init -no_splash -exit $::env(PROJECT_DIR)/flow/scripts/partition_latency.tcl 2>@1]
    if {![regexp -line {^LATENCY ([\d.]+) ([\d.]+) (\d+)$} $measured -> first last flops]} {
        error "no latency from partition_latency.tcl:\n$measured"
    }
    puts [format "Partition trees %.1f - %.1f ps over %d flops (pin transition up to %.1f ps)" \
        $first $last $flops [tcl::mathfunc::max {*}$pin_slews]]
    return [list $first $last $flops]
}

# The middle of the partitions' flop latency range at the slow corner: the
# clock at each partition's core_clk pin plus the latency of its own tree
proc partition_target {} {
    lassign [partition_inner_latency] inner_first inner_last
    set pin_arrivals [lsort -real [lmap inst [instances_of $::channel_master] {
        clock_arrival [get_pins [$inst getName]/core_clk] core_clk slow
    }]]
    set target [expr {([lindex $pin_arrivals 0] + $inner_first + [lindex $pin_arrivals end] + $inner_last) / 2}]
    puts [format "Partition pins at %.1f - %.1f ps, target middle %.1f ps" \
        [lindex $pin_arrivals 0] [lindex $pin_arrivals end] $target]
    return $target
}

# Each chain is grown or shrunk until the middle of its flops' latency
# range meets TARGET at the slow corner. ROOTS gives, for each chain, the
# net below which its flops are found.
proc tune_chains {target roots} {
    global balance_tolerance
    foreach {chain root} $roots {
        set pins [tree_flop_clock_pins $root]
        set previous ""
        for {set round 0} {$round < 40} {incr round} {
            set latencies [lsort -real [lmap pin $pins {clock_arrival $pin core_clk slow}]]
            set middle [expr {([lindex $latencies 0] + [lindex $latencies end]) / 2}]
            set error [expr {$middle - $target}]
            puts [format "%s: %d buffers, flops at %.1f - %.1f ps, middle %+.1f ps from target" \
                $chain [llength [dict get $::trunk_chains $chain]] [lindex $latencies 0] [lindex $latencies end] $error]
            if {abs($error) <= $balance_tolerance} {
                break
            }
            # A step of one buffer that crosses the target ends the search on
            # the nearer side
            if {$previous ne "" && $previous * $error < 0} {
                if {abs($previous) < abs($error)} {
                    if {$error > 0} {
                        chain_shrink $chain
                    } else {
                        chain_grow $chain
                    }
                    refresh_clock_parasitics
                }
                break
            }
            set previous $error
            if {$error < 0} {
                chain_grow $chain
            } elseif {![chain_shrink $chain]} {
                break
            }
            refresh_clock_parasitics
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Builds the trunk on the core clock net. Returns the root nets of the two
# delay chains: the top's ungated flops and the readout gate.
proc build_trunk {} {
    global trunk_buffer trunk_pitch trunk_ndr trunk_width_factor channel_master gate_master
    set block [ord::get_db_block]
    set ::trunk_nets   {}
    set ::trunk_chains [dict create]
    set ::trunk_chain_loads [dict create]
    set ::trunk_fixed  [fixed_boxes]

    set clock_net [$block findNet core_clk]
    set port [$block findBTerm core_clk]
    lappend ::trunk_nets $clock_net

    # Partitions from west to east, the middle channel between the second
    # and the third, and the band above them
    set channels [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [instances_of $channel_master]]
    set west_middle [to_um [[[lindex $channels 1] getBBox] xMax]]
    set east_middle [to_um [[[lindex $channels 2] getBBox] xMin]]
    set centre_x    [expr {($west_middle + $east_middle) / 2}]
    set band_bottom [to_um [[[lindex $channels 0] getBBox] yMax]]

    # Gates: each partition gate by the partition that its clock feeds
    set partition_gates [dict create]
    set readout_gate ""
    foreach inst [$block getInsts] {
        if {![string match $gate_master [[$inst getMaster] getName]]} {
            continue
        }
        set fed ""
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $channel_master} {
                set fed [$iterm getInst]
            }
        }
        if {$fed eq ""} {
            set readout_gate $inst
        } else {
            dict set partition_gates [lsearch -exact $channels $fed] $inst
        }
    }
    if {[dict size $partition_gates] != 4 || $readout_gate eq ""} {
        error "expected four partition gates and a readout gate"
    }
    set ::trunk_readout_gate $readout_gate
    set gate_y [to_um [[[dict get $partition_gates 0] getBBox] yMin]]
    set tree_y [expr {$gate_y + 0.27}]

    # Sinks that stay on the ungated clock: every core_clk load but the gates
    set ungated {}
    foreach iterm [$clock_net getITerms] {
        if {![string match $gate_master [[[$iterm getInst] getMaster] getName]]} {
            lappend ungated $iterm
        }
    }

    # Run up the middle channel: a root buffer at the channel mouth and
    # repeaters at equal steps up to the centre tap above the partitions
    set root_y   [to_um [[$block getCoreArea] yMin]]
    set centre_y [expr {$tree_y + 0.27}]
    set run      [expr {$centre_y - $root_y}]
    set steps    [expr {int(ceil($run / $trunk_pitch))}]
    set previous $clock_net
    for {set step 0} {$step < $steps} {incr step} {
        set inst [trunk_buffer core_clk_trunk_$step $trunk_buffer $previous]
        place_fixed $inst $centre_x [expr {$root_y + $step * $run / $steps}]
        set previous [output_net $inst]
    }
    set ::trunk_centre [trunk_buffer core_clk_centre $trunk_buffer $previous]
    place_fixed $::trunk_centre $centre_x $centre_y
    set ::trunk_centre_location [list [[$::trunk_centre getBBox] xMin] [[$::trunk_centre getBBox] yMin]]

    # H-tree: the centre tap feeds a node midway between each pair of gates,
    # each node feeds a tap beside each of its two gates. The spine from the
    # centre to a node gets the same number of repeaters on both sides.
    set gate_x {}
    foreach index {0 1 2 3} {
        lappend gate_x [lindex [pin_centre [[dict get $partition_gates $index] findITerm CLK]] 0]
    }
    set nodes [dict create \
        west [list [expr {([lindex $gate_x 0] + [lindex $gate_x 1]) / 2}] {0 1}] \
        east [list [expr {([lindex $gate_x 2] + [lindex $gate_x 3]) / 2}] {2 3}]]
    set spine 0.0
    dict for {side node} $nodes {
        set spine [expr {max($spine, abs([lindex $node 0] - $centre_x))}]
    }
    set spine_steps [expr {int(ceil($spine / $trunk_pitch))}]
    set lengths {}
    dict for {side node} $nodes {
        lassign $node node_x gates
        set previous [output_net $::trunk_centre]
        for {set step 1} {$step < $spine_steps} {incr step} {
            set inst [trunk_buffer core_clk_spine_${side}_$step $trunk_buffer $previous]
            place_fixed $inst [expr {$centre_x + ($node_x - $centre_x) * $step / $spine_steps}] $tree_y
            set previous [output_net $inst]
        }
        set inst [trunk_buffer core_clk_node_$side $trunk_buffer $previous]
        place_fixed $inst $node_x $tree_y
        set node_net [output_net $inst]
        foreach index $gates {
            set gate [dict get $partition_gates $index]
            set tap [trunk_buffer core_clk_tap_$index $trunk_buffer $node_net]
            lassign [pin_centre [$gate findITerm CLK]] x y
            place_fixed $tap $x $tree_y
            [$gate findITerm CLK] connect [output_net $tap]
            lappend lengths [expr {abs($node_x - $centre_x) + abs($x - $node_x)}]
        }
    }

    # Every net of the trunk gets double spacing, and a wide wire on M6 and
    # M7. A wide wire on M1 to M5 breaks their rectangle-only rule wherever
    # it jogs or meets a via, which the detailed router could not clear on
    # the trunk of run T3. The deck forbids an even multiple of the minimum
    # width on M6 and M7 (M6.W.3, M7.W.3: run ST6 at twice the width), so
    # the wide wire is trunk_width_factor times the minimum.
    create_ndr -name $trunk_ndr -spacing {*2} -width "M1:M5 *1 M6:M9 *$trunk_width_factor"
    apply_trunk_rule
    foreach net $::trunk_nets {
        $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule $trunk_ndr]
    }

    # The top's own loads hang on the centre tap behind the two chains
    chain_create core_clk_top_delay $ungated
    chain_create core_clk_readout_delay [list [$readout_gate findITerm CLK]]

    puts [format "Trunk: %d repeaters over %.1f um up the middle channel, spine %d steps of %.1f um, tap wire lengths %s um" \
        $steps $run $spine_steps [expr {$spine / $spine_steps}] [lmap length $lengths {format %.1f $length}]]
    return [list [chain_last_net core_clk_top_delay] [chain_last_net core_clk_readout_delay]]
}
