# ============================================================================
# trb.sdc  Trace unit top constraints, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 943  [get_ports core_clk]
create_clock -name probe0_clk -period 1000 [get_ports probe0_clk]
create_clock -name probe1_clk -period 1000 [get_ports probe1_clk]
create_clock -name probe2_clk -period 1000 [get_ports probe2_clk]
create_clock -name probe3_clk -period 1000 [get_ports probe3_clk]
create_clock -name host_clk   -period 1666 [get_ports host_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks probe*_clk]
set_clock_uncertainty -hold  8  [get_clocks probe*_clk]
set_clock_uncertainty -setup 50 [get_clocks host_clk]
set_clock_uncertainty -hold  8  [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the scan enable is held low, so every regional gate
# follows its own enable
set_case_analysis 0 [get_ports scan_en]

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
# Probe buses (probe0_clk to probe3_clk)
# ----------------------------------------------------------------------------

# Source-synchronous buses: the window is given against the forwarded clock
# at its pin, so these delays take no reference pin.
foreach k {0 1 2 3} {
    set probe_inputs [get_ports [list probe${k}_valid probe${k}_data[*]]]
    set_input_delay -clock probe${k}_clk -max 450 $probe_inputs
    set_input_delay -clock probe${k}_clk -min 40  $probe_inputs
}

# ----------------------------------------------------------------------------
# Host link (host_clk)
# ----------------------------------------------------------------------------

# No minimum is given for the link, so hold is timed from 0
set host_inputs  [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set host_outside [at_mean_arrival host_clk]

set_input_delay  {*}$host_outside -max 880 $host_inputs
set_input_delay  {*}$host_outside -min 0   $host_inputs
set_output_delay {*}$host_outside -max 880 $host_outputs
set_output_delay {*}$host_outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 2k runs through channel k's core flops, chain 2k+1 through its probe
# flops, chain 8 through the top's core flops and chain 9 through its host
# flops. Each port is timed against its chain's clock with 300 ps outside,
# which leaves the partition's own window and the top's wire from the middle
# of the south edge to the partition inside the period.
set core_outside  [at_mean_arrival core_clk]
set core_scan_in  [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]

set_input_delay  {*}$core_outside -max 300 $core_scan_in
set_input_delay  {*}$core_outside -min 20  $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

foreach k {0 1 2 3} {
    set chain [expr {2 * $k + 1}]
    set_input_delay  -clock probe${k}_clk -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay  -clock probe${k}_clk -min 20  [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock probe${k}_clk -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock probe${k}_clk -min 0   [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$host_outside -max 300 [get_ports {scan_in[9]}]
set_input_delay  {*}$host_outside -min 20  [get_ports {scan_in[9]}]
set_output_delay {*}$host_outside -max 300 [get_ports {scan_out[9]}]
set_output_delay {*}$host_outside -min 0   [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The resets are asynchronous and each enters a two-stage synchronizer (the
# probe resets also inside the partitions), so the wire to the first stage
# is bounded to one core period and has no hold check.
set async_inputs [get_ports {core_rst_n host_rst_n probe0_rst_n probe1_rst_n probe2_rst_n probe3_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $async_inputs
set_false_path -hold -from $async_inputs

# core_clk and host_clk are asynchronous. Every path between them ends on a
# synchronizer (host FIFO Gray pointers, reset requests and acknowledges,
# host reset into the core domain), so it is bounded below both periods to
# keep the skew between Gray bits under one cycle, and its hold check is
# removed. The probe clocks meet the core clock only inside the partitions,
# whose own constraints bound those crossings.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
