# ============================================================================
# trb_shift.sdc  Trace unit top constraints, scan shift mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives every clock port with the one scan clock, so all domains
# shift as one.
create_clock -name scan_clk -period 10000 \
    [get_ports {core_clk probe0_clk probe1_clk probe2_clk probe3_clk host_clk}]

set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, and every regional gate
# is held open through its test enable
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical Liberty view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Scan interface (scan_clk)
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 20   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports (scan_clk)
# ----------------------------------------------------------------------------

# The functional ports stay timed while shifting, against the scan clock at
# its mean arrival, with the same windows as in functional mode. Against the
# ideal edge, the probe windows lay 454 ps before the mean arrival of the
# routed top (sign-off's sdc check on run T4b).
set probe_inputs [get_ports {probe*_valid probe*_data[*]}]
set_input_delay {*}$scan_outside -max 450 $probe_inputs
set_input_delay {*}$scan_outside -min 40  $probe_inputs

set host_inputs  [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]

set_input_delay  {*}$scan_outside -max 880 $host_inputs
set_input_delay  {*}$scan_outside -min 0   $host_inputs
set_output_delay {*}$scan_outside -max 880 $host_outputs
set_output_delay {*}$scan_outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets are asynchronous and each enters a two-stage synchronizer, so
# the wire to the first stage is bounded to one core period and has no hold
# check.
set async_inputs [get_ports {core_rst_n host_rst_n probe0_rst_n probe1_rst_n probe2_rst_n probe3_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $async_inputs
set_false_path -hold -from $async_inputs
