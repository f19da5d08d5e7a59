# ============================================================================
# gated_flops.tcl  Core flops behind the regional clock gates
# ============================================================================

# Targets of the specification
set min_gated_percent 90.0
set max_ungated       1400
set regional_gates    5
set gate_pattern      ICG*

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

foreach netlist [list $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST)] {
    if {![file exists $netlist]} {
        error "netlist $netlist does not exist"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trb

set block [ord::get_db_block]

# Every edge-triggered register clock pin, by its flat name. The database
# escapes brackets in names and the timer does not, so both drop the escapes.
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [string map {\\ ""} [get_full_name $pin]] 1
}

proc passes_clock {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# ----------------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------------
# Each net is visited with the regional gate above it, or "" where the clock
# has passed no gate yet.

set root [$block findBTerm core_clk]
if {$root eq "NULL"} {
    error "the top has no core_clk port"
}
set queue [list [list [$root getNet] ""]]
set seen [dict create]
set gated [dict create]
set ungated 0
set macro_sinks 0
set other_sinks 0
set gates {}

while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$master isBlock]} {
            incr macro_sinks
            continue
        }
        if {[dict exists $register_clocks $name]} {
            if {$gate eq ""} {
                incr ungated
            } else {
                dict incr gated $gate
            }
            continue
        }
        if {[string match $gate_pattern [$master getName]]} {
            set next_gate $gate
            if {$gate eq ""} {
                set next_gate [$inst getName]
                lappend gates $next_gate
            }
        } elseif {[passes_clock $master]} {
            set next_gate $gate
        } else {
            incr other_sinks
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] $next_gate]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set behind 0
foreach gate $gates {
    set count [expr {[dict exists $gated $gate] ? [dict get $gated $gate] : 0}]
    incr behind $count
    puts [format "gate %-40s %7d flops" $gate $count]
}
set total [expr {$behind + $ungated}]
set percent [expr {$total ? 100.0 * $behind / $total : 0.0}]
puts [format "core flops        %7d" $total]
puts [format "behind gates      %7d (%.1f%%, at least %.0f%%)" $behind $percent $min_gated_percent]
puts [format "ungated           %7d (at most %d)" $ungated $max_ungated]
puts [format "macro clock pins  %7d" $macro_sinks]
puts [format "other clock loads %7d" $other_sinks]

set failures {}
if {[llength $gates] != $regional_gates} {
    lappend failures "[llength $gates] regional gates on core_clk, expected $regional_gates"
}
if {$percent < $min_gated_percent} {
    lappend failures [format "%.1f%% of core flops behind gates" $percent]
}
if {$ungated > $max_ungated} {
    lappend failures "$ungated ungated core flops"
}
if {[llength $failures]} {
    puts "GATED FLOPS FAIL: [join $failures {; }]"
    exit 1
}
puts "GATED FLOPS PASS"
