# ============================================================================
# check_flow.tcl  Constraint, placement and supply checks of a stage
# ============================================================================

source $::env(FLOW_SETTINGS)
source $::env(PROJECT_DIR)/flow/scripts/flow_util.tcl

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
set failures {}

read_db $build_dir/$stage.odb
read_corner_libraries
set_layer_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {[catch {read_mode_sdc $mode} message]} {
    lappend failures $message
}

lassign [timing_setup_findings] unbounded bounded others
lappend failures {*}$others
if {[llength $unbounded]} {
    lappend failures "[llength $unbounded] unconstrained endpoints in $mode mode: [lrange $unbounded 0 19]"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout checks do not depend on the mode and run with the first one.
if {$mode eq [lindex [dict keys $sdc_modes] 0]} {

    # Macros fixed, inside the core, on grid and apart
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    foreach macro $macros index [lsearch -all $macros *] {
        set name [$macro getName]
        set box  [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "$name is not fixed ([$macro getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "$name is off the manufacturing grid"
        }
        foreach other [lrange $macros [expr {$index + 1}] end] {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend failures "$name overlaps [$other getName]"
            }
        }
    }

    # Legal placement
    if {$stage ne "floorplan"} {
        if {[catch {check_placement -verbose} message]} {
            lappend failures "check_placement: $message"
        }
    }

    # Every supply pin is on its own supply net, and each net reaches every
    # instance through its shapes.
    set loose_supplies {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose_supplies]} {
        lappend failures "[llength $loose_supplies] supply pins are not on their supply net: [lrange $loose_supplies 0 9]"
    }

    set grid_options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
            lappend failures "$net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "check_flow: [llength $failures] failures on $stage in $mode mode"
}
puts "check_flow: $stage passes in $mode mode"
