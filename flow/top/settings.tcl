# ============================================================================
# settings.tcl  Trace unit top settings for the Tcl stages
# ============================================================================

set design       trb
set build_dir    $::env(BUILD_DIR)
set reports_dir  $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist      $build_dir/synth.v
set views_dir    $::env(CHANNEL_VIEWS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $views_dir/trb_channel.lef]

# LVT is the first threshold and SLVT is left to repair, within the 32%
# share of the specification.
set vt_flavours {LVT SLVT}
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeram_256x64.lib \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, because the gate's conditional falling arc then disables its
# other arcs. In shift mode every flop behind the regional gates would go
# untimed, and its hold unrepaired. A run-time copy of the LVT sequential
# view without that condition stands in for the kit's.
proc gate_liberty {file} {
    global build_dir
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        error "$file: no conditional clock gate arc"
    }
    file mkdir $build_dir/liberty
    set copy $build_dir/liberty/[file tail $file]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

set corner_libs [dict create]
foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach vt $vt_flavours {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
            if {[string match *_SEQ_LVT_* $file]} {
                set file [gate_liberty $file]
            }
            lappend files $file
        }
    }
    dict set corner_libs $corner [concat $files $macro_libs $views_dir/trb_channel_$corner.lib]
}
set report_corner slow

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_modes [dict create \
    func  $::env(PROJECT_DIR)/constraints/trb.sdc \
    shift $::env(PROJECT_DIR)/constraints/trb_shift.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set channel_master   trb_channel
set stage_master     fakeram_256x64
set fifo_master      fakeregfile_64x64
set gate_master      ICG*

# Die: partitions in a row on the south edge, the band above them. The band
# grows past band_min_height only if the top's cells would fill it beyond
# band_utilization.
set plain_channel    10.0
set channel_row_gap  40.0
set edge_margin      15.0
set south_margin     4.32
set core_margin      1.08
set band_min_height  50.0
set band_utilization 0.30
set macro_halo       2.0

# Staging banks and host FIFOs at the centre of the band. The gap between
# the banks of one side holds the pins of the outer bank. The strip under
# the banks carries every wire between the centre and the partitions' north
# pins, since over the banks only M6 runs east to west.
set stage_gap        14.0
set centre_gap       36.0
set band_gap         12.96

# South-edge pins
set pin_layer        M5
set pin_depth        0.30
set middle_pitch     0.192
set middle_order {
    core_clk core_rst_n
    host_in_valid host_in_ready host_in_data
    host_out_valid host_out_ready host_out_data
    host_clk host_rst_n
    scan_en scan_in scan_out
}

# Signals route on M2 to M7 (M1 holds the cell pins). M8 and M9 carry only
# the supply. The global router keeps clock nets that drive flops on the
# signal layers and routes every other clock net in the clock range, so the
# trunk runs up the middle channel on M7 and across the band on M6. With
# M4-M7 (run T5) the router took M5 for the trunk.
set signal_layers    M2-M7
set clock_layers     M6-M7
set top_layer        M7

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# A row must cross a VDD and a VSS strap on M5 (pitch 5.4 um), or its rails
# are left unconnected. Narrower rows, as between the staging banks, go.
set row_min_width    5.8

# Supply straps: layer, width, spacing within the pair, pitch, offset. Each
# bump stands on a crossing of an M9 strap with an M8 strap of its own net.
# M8 runs on half the bump pitch, which halves the length of M7 that carries
# the partitions' current to a feed. The M8 straps between bump rows are fed
# through M9. M8 and M9 are at the deck's greatest width (2 um), and the
# first M8 strap lies just inside the partitions' south edge. The partitions
# are joined from M6 to their M5 pins.
set bump_pitch       40.0

# Bump rows beyond the regular array, each on an M8 strap of its net (VSS's
# at 241.08 um is one of grid_eco.tcl's straps). The host FIFOs'
# register files stand at the band's north edge (215 to 243 um), beyond the
# array's last rows (VDD 216.08, VSS 226.08 um). The own drop check, with
# the sign-off command's instance power and the register files' and SRAMs'
# configured power, read 2.65% on VDD there with the grid ECO alone and
# 2.38% with these rows (run T6m's grid on T6j's final). Each row stands 20
# and 15 um from its net's last, within the specification's bump pitch of
# 40 um or less.
set bump_extra_rows  {VDD 236.08 VSS 241.08}
set straps {
    M5 0.120  0.072  5.400 0.300
    M6 0.288  0.096  5.400 0.513
    M7 0.544  4.856 10.800 2.000
    M8 2.000  8.000 20.000 5.000
    M9 2.000 18.000 40.000 10.000
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain index, clock port: chain 8 through the top's core_clk flops, chain 9
# through its host_clk flops. Chains 0 to 7 pass through the partitions.
set scan_chains  {8 core_clk 9 host_clk}
set scan_enable  scan_en
set scan_input   scan_in
set scan_output  scan_out

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.55
set setup_margin  10
set slew_margin   20

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The core clock runs from its pin up the middle channel to the centre tap,
# then as an H-tree to one tap beside each partition gate. Repeaters stand at
# most trunk_pitch apart. The top's own core flops hang on the centre tap
# behind two delay chains (ungated flops, readout gate), whose length the
# clock tree stage sets so that the top's flops are clocked with the
# partitions' flops. The partition tree's latency is measured on the routed
# partition from its pin (flow/scripts/partition_latency.tcl). Before that,
# early branches of each leaf tree get delay buffers until every branch's
# latest flop lies within subtree_tolerance ps of the tree's latest.
set trunk_buffer           BUFx16f_ASAP7_75t_L
set trunk_pitch            120.0
set trunk_ndr              clock_trunk
set trunk_wide_layers      {M6 M7 M8 M9}
set trunk_width_factor     3
# The LEF's spacing table asks 0.072 um beside a wire wider than 0.033 um
# on M6 and M7, more than the rule's double spacing, so the rule states it.
# The detailed router still places neighbours 0.048 to 0.064 um from the
# wide wire without a marker (runs ST6g, ST6i, T6k).
set trunk_wide_spacing     0.072
set delay_buffer           BUFx4_ASAP7_75t_L
set partition_netlist      $::env(CHANNEL_BUILD)/final.v
set partition_spef         $::env(CHANNEL_BUILD)/final.spef
set balance_tolerance      8.0
set subtree_tolerance      12.0
set delay_step             25.0

# Leaf trees in LVT buffers, estimated as M5, where they are mostly routed
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer       M5
set macro_clock_buffer     BUFx8_ASAP7_75t_L
set clock_cluster_size     16
set clock_cluster_diameter 30
set clock_buffer_distance  40
set leaf_span              40.0
# A routed leaf whose slowest clock pin reads more than this at the slow
# corner is split again by the last ECO round (run ST6g: 18 pins over the
# 60 ps limit at the typical corner, on four leaves of 60 to 80 um)
set leaf_slew_limit        60.0
set hold_margin            10
# The ECO's clock stage is off: its balance did not survive the ECO's
# routing (run T6e, 175.7 ps among the top's flops)
set eco_clock_first        0
set eco_shift_first        1
# A second ECO round (eco2) repairs on the first round's extraction, a
# third (eco3) splits the leaves that routing left over the slew limit, and
# a fourth (eco4) repairs hold on the third's extraction, and a fifth
# (eco5) routes the trunk afresh with its neighbours
set eco_last_stage         eco5
set shift_hold_margin      10
set shift_core_latency     0
set report_clocks          {core_clk probe0_clk probe1_clk probe2_clk probe3_clk host_clk}
set report_flop_clocks     {core_clk host_clk}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Lower than the first runs' 0.50 to 0.15. On the T6 top, whose host link
# slices add logic at the mouth of the middle channel, those left 2,709
# congested cells after the first round, in the band's bottom 40 um from
# x = 160 to 280 um, where the partitions' buses meet the centre. Global
# routing then took 34 extra rounds and 37 minutes, and its detours put
# core flops at up to 1,098 ps of clock latency. These leave 552.
set routing_adjustments    {M2 0.30 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
set antenna_iterations     3

# Markers that the router has not cleared by then are left to the ECO stage
set route_iterations       24

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Fill in both thresholds, since each implant region takes fill of its own
set fill_masters           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules              $platform_dir/rcx_patterns.rules
set layout_tech            $platform_dir/KLayout/asap7.lyt
set cell_gds               [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $::env(CHANNEL_BUILD)/final.gds]
set view_corners           {slow SS fast FF typ TT}
set partition_masters      [list $channel_master]
