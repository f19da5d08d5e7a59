# ============================================================================
# trb_channel_shift.sdc  Channel partition constraints, scan shift mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives every clock port with the one scan clock, so both
# domains shift as one.
create_clock -name scan_clk -period 10000 [get_ports {core_clk probe_clk}]

set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical Liberty view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Scan interface (scan_clk)
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

# The scan ports keep the core-side windows, which leave most of the scan
# period to the top.
set_input_delay  {*}$scan_outside -max 566 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 20  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 566 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports (scan_clk)
# ----------------------------------------------------------------------------

# The functional ports stay timed while shifting, against the scan clock,
# with the same windows as in functional mode.
set probe_inputs [get_ports {probe_valid probe_data[*]}]
set_input_delay -clock scan_clk -max 450 $probe_inputs
set_input_delay -clock scan_clk -min 40  $probe_inputs

set core_inputs  [get_ports -filter "direction == input"  {core_rst cfg_* trig_* stream_*}]
set core_outputs [get_ports -filter "direction == output" {core_busy cfg_* trig_* stream_*}]

set_input_delay  {*}$scan_outside -max 566 $core_inputs
set_input_delay  {*}$scan_outside -min 20  $core_inputs
set_output_delay {*}$scan_outside -max 566 $core_outputs
set_output_delay {*}$scan_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# probe_rst_n is asynchronous and enters a two-stage synchronizer, so its
# path is bounded to one probe period and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports probe_rst_n]
set_false_path -hold -from [get_ports probe_rst_n]
