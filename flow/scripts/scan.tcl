# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

open_stage $build_dir/floorplan.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of the same threshold, under the same
# name and on the same D, CLK and QN nets. Any other flop has no scan twin
# here and stops the stage.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_flop $inst] || [string match SDF* $name]} {
        continue
    }
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $name -> drive flavour]} {
        error "[$inst getName] is a $name, which has no scan flop"
    }
    set scan_master [$db findMaster SDFH${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "no SDFH${drive}_$flavour for [$inst getName]"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "Swapped $swapped flops to scan flops"

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set enable_net [port_net $scan_enable]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $enable_net
    }
}

# ----------------------------------------------------------------------------
# Trial placement
# ----------------------------------------------------------------------------

# The chains are ordered from a quick placement, which the placement stage
# replaces with its own.
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Each first stage is stitched directly ahead of its second stage, so that no
# chain ends on it and its output reaches no other flop.
set clock_of  [flop_clocks]
set second_of [synchronizer_stages $clock_of]
puts "Found [dict size $second_of] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are taken in columns from west to east, about two flop pitches wide,
# alternately away from and back to the edge that holds the chain's pins. An
# even number of columns brings the chain back to that edge.
proc serpentine {flops edge} {
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set left   [tcl::mathfunc::min {*}$xs]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set pitch  [expr {sqrt(double($width) * $height / [llength $flops])}]
    set count  [expr {max(2, 2 * round($width / (4 * $pitch)))}]
    set keyed {}
    foreach inst $flops x $xs y $ys {
        set column [expr {min($count - 1, int(($x - $left) * $count / ($width + 1)))}]
        set away [expr {$edge eq "N" ? -$y : $y}]
        lappend keyed [list $column [expr {$column % 2 ? -$away : $away}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set chains [dict create]
# Each chain starts and ends on the edge, north or south, of its scan input.
proc pin_edge {port} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[$block findBTerm $port] getBBox]
    return [expr {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax] ? "S" : "N"}]
}

foreach {chain clock} $scan_chains {
    set edge [pin_edge "$scan_input\[$chain\]"]
    set flops {}
    dict for {inst flop_clock} $clock_of {
        if {$flop_clock eq $clock} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        error "chain $chain has no flop on $clock"
    }
    set order {}
    foreach inst [serpentine $flops $edge] {
        if {![dict exists $second_of $inst]} {
            lappend order $inst
        }
    }
    dict for {first second} $second_of {
        set at [lsearch -exact $order $second]
        if {$at >= 0} {
            set order [linsert $order $at $first]
        }
    }
    dict set chains $chain $order
}

set unchained {}
set chain_clocks [dict values $scan_chains]
dict for {inst clock} $clock_of {
    if {$clock ni $chain_clocks} {
        lappend unchained "[$inst getName] ($clock)"
    }
}
if {[llength $unchained]} {
    error "flops on no chain's clock: [lrange $unchained 0 9]"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The chain leaves through QN into the next SI, so the data inverts at every
# stage. The scan outputs are tied low in the RTL; the tie goes.
dict for {chain order} $chains {
    set previous [port_net "$scan_input\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        }
        set previous [$output getNet]
    }

    set bterm [$block findBTerm "$scan_output\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [llength [$old getBTerms]]
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $build_dir/scan_chains.txt w]
dict for {chain order} $chains {
    foreach inst $order {
        puts $out "$chain [$inst getName]"
    }
}
close $out

set out [open $reports_dir/scan_chains.rpt w]
puts $out [format "%-6s %-10s %-6s %-12s %-12s %8s" chain clock edge input output flops]
foreach {chain clock} $scan_chains {
    set edge [pin_edge "$scan_input\[$chain\]"]
    puts $out [format "%-6s %-10s %-6s %-12s %-12s %8d" $chain $clock $edge \
        "$scan_input\[$chain\]" "$scan_output\[$chain\]" [llength [dict get $chains $chain]]]
}
puts $out ""
puts $out "Synchronizer first stages stitched ahead of their second stage: [dict size $second_of]"
dict for {first second} $second_of {
    puts $out "  [$first getName] -> [$second getName]"
}
close $out

report_stage scan
write_stage scan
