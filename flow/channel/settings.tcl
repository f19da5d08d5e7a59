# ============================================================================
# settings.tcl  Channel partition settings for the Tcl stages
# ============================================================================

set design       trb_channel
set build_dir    $::env(BUILD_DIR)
set reports_dir  $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist      $build_dir/synth.v

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeregfile_64x64.lef]

# LVT is the first threshold. SLVT is loaded only so that repair can swap
# critical cells, and its share is reported against the 32% limit.
set vt_flavours {LVT SLVT}
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
set corner_libs [dict create]
foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach vt $vt_flavours {
        lappend files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]]
    }
    dict set corner_libs $corner [concat $files $macro_libs]
}
set report_corner slow

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_modes [dict create \
    func  $::env(PROJECT_DIR)/constraints/trb_channel.sdc \
    shift $::env(PROJECT_DIR)/constraints/trb_channel_shift.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 1.75 times as high as wide, lengths in um
set core_utilization 0.53
set core_aspect      1.75
set site             asap7sc7p5t

# Macros: keep-out all round, gap between the FIFO register files, and the
# strip of rows left above the ring banks
set ring_master      fakeram_256x128
set fifo_master      fakeregfile_64x64
set macro_halo       2.0
set fifo_gap         16.0
set north_strip      4.32

# Routing, signals and supply on M1 to M5 (M1 for cell pins and rails)
set signal_layers    M2-M5
set clock_layers     M4-M5
set top_layer        M5

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain index, clock port: chain 0 through core_clk flops, chain 1 through
# probe_clk flops. The probe chain's pins are on the south edge by its flops.
set scan_chains    {0 core_clk 1 probe_clk}
set scan_pin_edges {0 N 1 S}
set scan_enable    scan_en
set scan_input     scan_in
set scan_output    scan_out

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60
set setup_margin  10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf trees of core_clk and probe_clk in LVT buffers. The clock wires are
# estimated as M5, where the tree is routed. The hold margin in ps covers the
# hold lost from the estimated to the extracted parasitics, and the few ps by
# which flat timing of the die reads hold inside the partition worse than the
# partition alone. Shift paths, one from every scan flop, get a smaller one.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer       M5
set macro_clock_buffer     BUFx8_ASAP7_75t_L
set hold_margin            14
set shift_hold_margin      10
set shift_core_latency     200
set report_clocks          {core_clk probe_clk}
set report_flop_clocks     {core_clk probe_clk}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps free for the
# detailed router
set routing_adjustments    {M2 0.50 M3 0.35 M4 0.25 M5 0.25}
set antenna_iterations     3
set route_iterations       64

# ----------------------------------------------------------------------------
# Finishing and views
# ----------------------------------------------------------------------------

# Fill without decaps, whose M1 shapes can break spacing to routed wires.
# Both thresholds, since each implant region takes fill of its own.
set fill_masters           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules              $platform_dir/rcx_patterns.rules
set layout_tech            $platform_dir/KLayout/asap7.lyt
set cell_gds               [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set view_corners           {slow SS fast FF typ TT}
set partition_masters      {}
