# ============================================================================
# flat_design.tcl  Top and partitions read flat at one corner
# ============================================================================

# One corner per session, because with several corners loaded the gated
# clock latencies mix the corners.

set project_dir  [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir      $::env(TIMING_OUT)
set partitions   {u_channel0 u_channel1 u_channel2 u_channel3}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set file $::env($variable)
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        error "$variable: cannot read $file"
    }
    return $file
}

set top_netlist     [input_file TOP_NETLIST]
set top_spef        [input_file TOP_SPEF]
set channel_netlist [input_file CHANNEL_NETLIST]
set channel_spef    [input_file CHANNEL_SPEF]

set corner $::env(FLAT_CORNER)
if {![dict exists {slow SS typ TT fast FF} $corner]} {
    error "FLAT_CORNER is $corner, not slow, typ or fast"
}
set corner_tag [dict get {slow SS typ TT fast FF} $corner]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's timing groups on output ports are dropped with a warning each.
# Crossings between the asynchronous clocks are bounded by set_max_delay,
# so no common period between them is expected either.
suppress_msg 1212 1010
set kit_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner_tag}_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
        if {$file ne $kit_lib} {
            read_liberty $file
        }
    }
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, because the gate's conditional falling arc then disables its
# default arcs. The run-time copy of the sequential view drops that
# condition, so the shift clock reaches every flop behind the gates. It
# stands in for the kit's LVT sequential view, which holds the gates.
set handle [open $kit_lib]
set text [read $handle]
close $handle
set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
if {![regsub -all $pattern $text {\1} text]} {
    error "$kit_lib: no conditional clock gate arc to open"
}

# Sessions run side by side, so each writes its own copy and renames it.
file mkdir $out_dir/liberty
set gate_lib $out_dir/liberty/[file tail $kit_lib]
set handle [open $gate_lib.[pid] w]
puts -nonewline $handle $text
close $handle
file rename -force $gate_lib.[pid] $gate_lib
read_liberty $gate_lib

foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$name.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $top_netlist
read_verilog $channel_netlist
link_design trb

# A cell without Liberty becomes a black box, and a partition read from its
# timing view instead of its netlist hides every path inside it.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[$cell liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] cells have no Liberty, such as [join [lrange $black_boxes 0 4] {, }]"
}
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "trb_channel" || ![get_property $cell is_hierarchical]} {
        error "$partition is not a trb_channel read from its netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that cross a partition edge are joined from both files at the pin,
# so the files are always read together.
# Count, minimum, mean and maximum of a list of figures
proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc read_parasitics {} {
    global top_spef channel_spef partitions
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $channel_spef
    }
}
read_parasitics

# Every driver with a load must be annotated. Unloaded outputs (tie cells,
# unused inverter outputs) have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend missing $name
        continue
    }
    set loads 0
    set pins [[$pin net] connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load]} {
            incr loads
        }
    }
    $pins finish
    if {$loads} {
        lappend missing $name
    }
}
puts "parasitics: $unannotated unannotated drivers without loads, $partial partially annotated"
if {[llength $missing] || $partial} {
    error "[llength $missing] loaded drivers lack parasitics and $partial are partially annotated, such as [join [lrange $missing 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top constraints of the mode, then what the flat view needs from the
# partition constraints (trb_channel.sdc), which are not read here. A
# constraint that names nothing fails the check. The parasitics are read
# again afterwards, since a load set after them is timed wrongly until then.
proc read_mode_sdc {mode} {
    global project_dir
    set file [dict get {func constraints/trb.sdc shift constraints/trb_shift.sdc} $mode]
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {read_sdc $project_dir/$file} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "$file: $message"
    }
    set missing [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $missing]} {
        error "$file names [llength $missing] objects that do not exist"
    }

    # The ring banks stand only in the partitions, so the top constraints do
    # not name them. They have a typical view only and take twice the
    # derate, as in the partition constraints.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

    # The probe clocks meet core_clk only inside the partitions, so the top
    # constraints leave these crossings to the partition's own, which bound
    # each one below both periods without clock latency, so that the Gray
    # pointer bits arrive within one cycle of each other, and remove its
    # hold check, because every such path ends on a two-stage synchronizer
    # or on a register that a synchronized handshake holds still. The same
    # bounds are taken from that file and applied between core_clk and each
    # probe clock. In shift mode one clock drives every domain, as in the
    # partition's shift constraints.
    if {$mode eq "func"} {
        set handle [open $project_dir/constraints/trb_channel.sdc]
        set partition_sdc [read $handle]
        close $handle
        foreach {from to} {core_clk probe_clk probe_clk core_clk} {
            set bound_pattern [format {set_max_delay -ignore_clock_latency (\d+) -from \[get_clocks %s\] +-to \[get_clocks %s\]} $from $to]
            set hold_pattern  [format {set_false_path -hold -from \[get_clocks %s\] +-to \[get_clocks %s\]} $from $to]
            if {![regexp $bound_pattern $partition_sdc -> bound] || ![regexp $hold_pattern $partition_sdc]} {
                error "trb_channel.sdc has no bound without hold check from $from to $to"
            }
            dict set bounds $from $bound
        }
        puts "probe crossings: [dict get $bounds core_clk] ps from core_clk, [dict get $bounds probe_clk] ps to core_clk, no hold check"

        set core [get_clocks core_clk]
        foreach k {0 1 2 3} {
            set probe [get_clocks probe${k}_clk]
            set_max_delay -ignore_clock_latency [dict get $bounds core_clk] -from $core -to $probe
            set_max_delay -ignore_clock_latency [dict get $bounds probe_clk] -from $probe -to $core
            set_false_path -hold -from $core -to $probe
            set_false_path -hold -from $probe -to $core
        }
    }

    read_parasitics
}

# Every register clock pin must see both edges of a clock. A pin that sees
# one edge only, as behind a clock gate that passes no rising edge, has its
# paths left untimed without a warning.
proc require_clocked_registers {} {
    worst_slack -max
    set pins [all_registers -clock_pins]
    set unclocked {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set edges 0
        foreach edge {rise fall} {
            if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} {
                incr edges
            }
        }
        if {$edges < 2 || ![llength [get_property $pin clocks]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    puts "clock pins: [llength $pins] of registers, [llength $unclocked] without both clock edges"
    if {![llength $pins]} {
        error "no register clock pin found"
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] register clock pins miss a clock edge, such as [join [lrange $unclocked 0 4] {, }]"
    }
}
