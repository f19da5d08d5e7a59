# ============================================================================
# ir_partitions.tcl  Static drop of the top grid with the partitions' current
#                    spread over their supply straps
# ============================================================================
#
# Stands in for the sign-off command's drop run at the top, which puts each
# hardened partition's whole current on one node at the partition's centre.
# Here each partition is taken out of a copy of the database, and its power
# is drawn in equal parts at every via that joins the top's M6 straps to
# the partition's M5 supply pins: small load cells, made in the session,
# stand on those vias. The partition's own drop below its straps is its
# level's (signed off there within its share); this check judges the top's
# grid from the bumps to the partitions' straps and to the top's own cells.
#
# The top's own cells draw the power that sta gives them with its default
# activity at the typical corner; the partition draws IR_PARTITION_MW, and
# each of the top's SRAMs the power that the specification takes for IR
# analysis (IR_MACRO_MW: master=mW pairs). Without the latter, the SRAMs had
# no Liberty here and drew nothing (run T6's check).
# With IR_INSTANCE_POWER (a per-instance table as the sign-off command's
# power step writes it), every top instance draws the total_w of its row
# instead, SRAMs included, and IR_MACRO_MW is not used.
# Sources are squares of IR_BUMP_UM on M9 at the bumps of IR_BUMPS.
#
# Inputs (environment): IR_DATABASE, IR_LIBS (typical Liberty files),
# IR_SDC, IR_BUMPS (TOML with sources.VDD and sources.VSS), IR_PARTITION
# (master name), IR_PARTITION_MW, IR_MACRO_MW, IR_LIMIT_PCT, IR_VOLTS,
# IR_OUT; optional IR_INSTANCE_POWER and IR_THREADS.
# Prints IR PARTITIONS PASS or FAIL, and fails on any missing input.

foreach name {IR_DATABASE IR_LIBS IR_SDC IR_BUMPS IR_BUMP_UM IR_PARTITION IR_PARTITION_MW IR_MACRO_MW IR_LIMIT_PCT IR_VOLTS IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir_partitions.tcl: $name is not set"
    }
}
set instance_power ""
if {[info exists ::env(IR_INSTANCE_POWER)]} {
    set instance_power $::env(IR_INSTANCE_POWER)
}
foreach file [concat $::env(IR_DATABASE) $::env(IR_LIBS) $::env(IR_SDC) $::env(IR_BUMPS) $instance_power] {
    if {![file readable $file]} {
        error "ir_partitions.tcl: cannot read $file"
    }
}
set out_dir $::env(IR_OUT)
file mkdir $out_dir
set volts   $::env(IR_VOLTS)
set limit   $::env(IR_LIMIT_PCT)

# Two sessions: the first replaces the partitions by load cells and writes
# a copy of the database, since the timer takes no master that is made
# after the database is read; the second reads that copy and solves.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "prepare"}]
if {$stage eq "prepare"} {
    read_db $::env(IR_DATABASE)
} else {
    read_db $out_dir/ir.odb
    foreach file $::env(IR_LIBS) {
        read_liberty $file
    }
    read_sdc $::env(IR_SDC)
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# Ohm per square and per cut, set on the technology's layers and as layer
# RC (per um of minimum width), so the solver reads the same figure either
# way. These are the platform's setRC.tcl values at minimum width, rounded as
# the sign-off command's drop run takes them. The platform gives M8, M9 and
# V9 no resistance, so M7's 0.401 ohm per square and V8's 6.3 ohm stand in;
# the kit's extraction rules' 8.4 and 8.9 ohm per um read 16% lower.
set grid_ohms {
    M1 1.268    V1 17.2
    M2 0.832    V2 17.2
    M3 0.654    V3 17.2
    M4 0.487    V4 11.8
    M5 0.463    V5 11.8
    M6 0.38     V6 8.2
    M7 0.401    V7 8.2
    M8 0.401    V8 6.3
    M9 0.401    V9 6.3
}
if {$stage ne "prepare"} {
    foreach {layer_name ohms} $grid_ohms {
        set layer [$tech findLayer $layer_name]
        $layer setResistance $ohms
        if {[$layer getType] eq "CUT"} {
            set_layer_rc -via $layer_name -resistance [expr {$ohms * 1e-3}]
        } else {
            set_layer_rc -layer $layer_name -resistance [expr {$ohms * 1e-3 * $dbu / [$layer getWidth]}]
        }
    }
}

# ----------------------------------------------------------------------------
# Instance power table
# ----------------------------------------------------------------------------

# Every instance of the block must have a row with its own master, fill and
# tap cells aside, and every row an instance, the partitions aside (the
# prepare stage has taken them out). Returns instance name to watts.
proc read_instance_power {path block partition} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "ir_partitions.tcl: unexpected header in $path: [lindex $lines 0]"
    }
    set rows [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] || [lindex $fields 5] < 0} {
            error "ir_partitions.tcl: unparsed line $number in $path: $line"
        }
        dict set rows [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
    }

    set watts [dict create]
    set missing {}
    set exempt 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [$inst getMaster]
        if {[string match ir_load_* [$master getName]]} {
            continue
        }
        if {![dict exists $rows $name]} {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                incr exempt
                continue
            }
            lappend missing $name
            continue
        }
        lassign [dict get $rows $name] cell power
        if {$cell ne [$master getName]} {
            error "ir_partitions.tcl: $name is [$master getName] in the database but $cell in $path"
        }
        dict set watts $name $power
        dict unset rows $name
    }
    if {[llength $missing]} {
        error "ir_partitions.tcl: [llength $missing] instances have no row in $path, first [lindex $missing 0]"
    }
    dict for {name row} $rows {
        if {[lindex $row 0] ne $partition} {
            error "ir_partitions.tcl: $name of $path is not in the database"
        }
    }
    set total 0.0
    foreach power [dict values $watts] {
        set total [expr {$total + $power}]
    }
    puts [format "instance power: %d instances from %s, %.3f mW, %d fill and tap cells without a row" \
        [dict size $watts] $path [expr {$total * 1e3}] $exempt]
    return $watts
}
if {$instance_power ne "" && $stage eq "prepare"} {
    read_instance_power $instance_power $block $::env(IR_PARTITION)
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

set channel [open $::env(IR_BUMPS)]
set text [read $channel]
close $channel
set bumps [dict create]
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
        error "ir_partitions.tcl: no sources.$net in $::env(IR_BUMPS)"
    }
    set points [regexp -all -inline {\[\s*"(M\d)",\s*([\d.]+),\s*([\d.]+)\s*\]} $body]
    if {![llength $points]} {
        error "ir_partitions.tcl: no bump of $net could be read"
    }
    dict set bumps $net [lmap {all layer x y} $points {list $layer $x $y}]
}

# ----------------------------------------------------------------------------
# Partitions: load cells on the vias to their straps
# ----------------------------------------------------------------------------

if {$stage eq "prepare"} {
    set library [lindex [[ord::get_db] getLibs] 0]
    proc load_master {net width height} {
        global library tech
        set name ir_load_$net
        set master [$library findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
        set master [odb::dbMaster_create $library $name]
        $master setWidth $width
        $master setHeight $height
        $master setType BLOCK
        set mterm [odb::dbMTerm_create $master $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
        set mpin [odb::dbMPin_create $mterm]
        odb::dbBox_create $mpin [$tech findLayer M5] 0 0 $width $height
        $master setFrozen
        return $master
    }

    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(IR_PARTITION)} {
            lappend partitions $inst
        }
    }
    if {![llength $partitions]} {
        error "ir_partitions.tcl: no instance of $::env(IR_PARTITION)"
    }
    set loads [dict create]
    foreach inst $partitions {
        set box [$inst getBBox]
        set name [$inst getName]
        set found [dict create VDD {} VSS {}]
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia]} {
                        continue
                    }
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "M5"} {
                        continue
                    }
                    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                        && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        dict lappend found $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach net_name {VDD VSS} {
            if {![llength [dict get $found $net_name]]} {
                error "ir_partitions.tcl: no via joins the top's grid to $name's $net_name straps"
            }
        }
        odb::dbInst_destroy $inst
        foreach net_name {VDD VSS} {
            set vias [dict get $found $net_name]
            set power [expr {$::env(IR_PARTITION_MW) * 1e-3 / [llength $vias]}]
            set index 0
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                set master [load_master $net_name [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
                set load [odb::dbInst_create $block $master ir_load_${name}_${net_name}_[incr index]]
                $load setLocation $x0 $y0
                $load setPlacementStatus FIRM
                [$load findITerm $net_name] connect [$block findNet $net_name]
                [$load findITerm $net_name] setSpecial
                dict lappend loads $net_name [list [$load getName] $power]
            }
            puts [format "%s %s: %d vias to its M5 straps, %.2f uW each" $name $net_name [llength $vias] [expr {$power * 1e6}]]
        }
    }
    write_db $out_dir/ir.odb
    set channel [open $out_dir/loads.tcl w]
    puts $channel [list set loads $loads]
    close $channel
    set threads [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 1}]
    exec env IR_STAGE=solve openroad -no_init -no_splash -threads $threads -exit [info script] >@stdout 2>@stderr
    exit 0
}
source $out_dir/loads.tcl

# Top instances from the power table, SRAMs included
if {$instance_power ne ""} {
    set watts [read_instance_power $instance_power $block $::env(IR_PARTITION)]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $watts $name]} {
            psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        }
    }
    puts "IR_MACRO_MW is not used: the SRAMs draw their rows' power"
} else {
    # The top's SRAMs at the specification's power, on both rails
    set macro_mw [dict create]
    foreach pair $::env(IR_MACRO_MW) {
        if {![regexp {^([A-Za-z0-9_]+)=([0-9.]+)$} $pair -> master mw]} {
            error "ir_partitions.tcl: unparsed IR_MACRO_MW entry $pair"
        }
        dict set macro_mw $master $mw
    }
    set macro_count [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_mw $master]} {
            psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] * 1e-3}]
            dict incr macro_count $master
        }
    }
    dict for {master mw} $macro_mw {
        if {![dict exists $macro_count $master]} {
            error "ir_partitions.tcl: no instance of $master"
        }
        puts [format "%s: %d instances at %s mW each" $master [dict get $macro_count $master] $mw]
    }
}

# ----------------------------------------------------------------------------
# Drop of each supply
# ----------------------------------------------------------------------------

set failed {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0}]
    foreach entry [dict get $loads $net_name] {
        lassign $entry load power
        psm::set_inst_power [$block findInst $load] [sta::cmd_scene] $power
    }
    # The bumps are the sources: the net's own pins become plain wires
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ir_source]
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {round($::env(IR_BUMP_UM) * $dbu / 2)}]
    foreach bump [dict get $bumps $net_name] {
        lassign $bump layer x y
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

    # Worst node from the voltage file
    set channel [open $out_dir/$net_name.voltage.csv]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir_partitions.tcl: unexpected header in $net_name.voltage.csv: $header"
    }
    set worst ""
    set nodes 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "ir_partitions.tcl: unparsed line in $net_name.voltage.csv: $line"
        }
        set voltage [lindex $fields 5]
        set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
        incr nodes
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop {*}[lrange $fields 0 4]]
        }
    }
    close $channel
    if {!$nodes} {
        error "ir_partitions.tcl: no node in $net_name.voltage.csv"
    }
    set percent [expr {100.0 * [lindex $worst 0] / $volts}]
    puts [format "%s: worst drop %.2f mV (%.3f%% of %.2f V, at most %.2f%%) at %s %s (%s, %s um), %d nodes" \
        $net_name [expr {1e3 * [lindex $worst 0]}] $percent $volts $limit \
        [lindex $worst 1] [lindex $worst 3] [lindex $worst 4] [lindex $worst 5] $nodes]
    if {$percent > $limit} {
        lappend failed $net_name
    }
}

if {[llength $failed]} {
    puts "IR PARTITIONS FAIL: [join $failed {, }] over $limit%"
    error "ir_partitions.tcl: drop over the limit on [join $failed {, }]"
}
puts "IR PARTITIONS PASS"
