// ============================================================================
// trb_gate_control.sv  Enables of the five regional clock gates
// ============================================================================

module trb_gate_control
  import trb_pkg::*;
(
  input  logic                clk,

  input  logic                core_reset_window,
  input  logic                host_reset_window,
  input  logic [CHANNELS-1:0] probe_reset,
  input  logic [CHANNELS-1:0] core_busy,

  input  logic [2:0]          unit_state,
  input  logic [CHANNELS-1:0] channel_enable,
  input  logic                arm_window,
  input  logic [CHANNELS-1:0] config_access,

  input  logic                read_pending,
  input  logic                readout_busy,
  input  logic                fifo_busy,

  output logic [CHANNELS-1:0] channel_gate_enable,
  output logic                readout_gate_enable
);

  // ==========================================================================
  // Partition handshake status
  // ==========================================================================

  logic [CHANNELS-1:0] core_busy_boundary;

  always_ff @(posedge clk) begin
    core_busy_boundary <= core_busy;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic                unit_active;
  logic                unit_readout;
  logic [CHANNELS-1:0] channel_request;
  logic                readout_request;

  assign unit_active  = (unit_state == UNIT_ARMED)
                      | (unit_state == UNIT_FIRED)
                      | (unit_state == UNIT_READOUT);
  assign unit_readout = (unit_state == UNIT_READOUT);

  assign channel_request = {CHANNELS{core_reset_window | arm_window}}
                         | (channel_enable & {CHANNELS{unit_active}})
                         | config_access
                         | probe_reset
                         | core_busy_boundary;

  assign readout_request = core_reset_window
                         | host_reset_window
                         | unit_readout
                         | read_pending
                         | readout_busy
                         | fifo_busy;

  // ==========================================================================
  // Enable registers
  // ==========================================================================

  // Each gate stays open two cycles after its last request, so that output
  // pulses behind it return to 0 before its clock stops.
  logic [CHANNELS-1:0] channel_request_delay1;
  logic [CHANNELS-1:0] channel_request_delay2;
  logic                readout_request_delay1;
  logic                readout_request_delay2;

  always_ff @(posedge clk) begin
    channel_request_delay1 <= channel_request;
    channel_request_delay2 <= channel_request_delay1;
    channel_gate_enable    <= channel_request | channel_request_delay1 | channel_request_delay2;
    readout_request_delay1 <= readout_request;
    readout_request_delay2 <= readout_request_delay1;
    readout_gate_enable    <= readout_request | readout_request_delay1 | readout_request_delay2;
  end

endmodule
