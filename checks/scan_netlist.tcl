# ============================================================================
# scan_netlist.tcl  Netlist of a placed database for scan simulation
# ============================================================================

set database $::env(SCAN_DATABASE)
set netlist  $::env(SCAN_NETLIST)

if {![file readable $database]} {
    error "cannot read $database"
}
read_db $database

# Taps, fillers and end caps have no simulation model and no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $database, [llength $physical] physical cell types left out"
