# ============================================================================
# trb_channel.sdc  Channel partition constraints, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 943  [get_ports core_clk]
create_clock -name probe_clk -period 1000 [get_ports probe_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks probe_clk]
set_clock_uncertainty -hold  8  [get_clocks probe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the scan enable is held low by the tester and the top
set_case_analysis 0 [get_ports scan_en]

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
# Probe interface (probe_clk)
# ----------------------------------------------------------------------------

# Source-synchronous bus: the window is given against the forwarded clock
# at its pin, so these delays take no reference pin.
set probe_inputs [get_ports {probe_valid probe_data[*]}]
set_input_delay -clock probe_clk -max 450 $probe_inputs
set_input_delay -clock probe_clk -min 40  $probe_inputs

# ----------------------------------------------------------------------------
# Core interface (core_clk)
# ----------------------------------------------------------------------------

# Every core-side port meets a register at the boundary. The top's wire
# from its own boundary register takes 60% of the period.
set core_inputs  [get_ports -filter "direction == input"  {core_rst cfg_* trig_* stream_*}]
set core_outputs [get_ports -filter "direction == output" {core_busy cfg_* trig_* stream_*}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 566 $core_inputs
set_input_delay  {*}$core_outside -min 20  $core_inputs
set_output_delay {*}$core_outside -max 566 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 0 runs through core_clk flops and chain 1 through probe_clk flops.
# Both keep the core-side windows in functional mode.
set probe_outside [at_mean_arrival probe_clk]

set_input_delay  {*}$core_outside  -max 566 [get_ports {scan_in[0]}]
set_input_delay  {*}$core_outside  -min 20  [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside  -max 566 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside  -min 0   [get_ports {scan_out[0]}]
set_input_delay  {*}$probe_outside -max 566 [get_ports {scan_in[1]}]
set_input_delay  {*}$probe_outside -min 20  [get_ports {scan_in[1]}]
set_output_delay {*}$probe_outside -max 566 [get_ports {scan_out[1]}]
set_output_delay {*}$probe_outside -min 0   [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# probe_rst_n is asynchronous and enters a two-stage synchronizer, so its
# path is bounded to one probe period and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports probe_rst_n]
set_false_path -hold -from [get_ports probe_rst_n]

# core_clk and probe_clk are asynchronous. Every path between them ends on a
# two-stage synchronizer (Gray pointers, capture enable, arm and reset
# handshakes, lost-frame count) or on a register that loads a value which a
# synchronized handshake holds still (the flush pointer). Each is bounded
# below both periods, which keeps the skew between Gray bits under one cycle,
# and has no hold check.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk]  -to [get_clocks probe_clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks probe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]  -to [get_clocks probe_clk]
set_false_path -hold -from [get_clocks probe_clk] -to [get_clocks core_clk]
