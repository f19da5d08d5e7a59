// ============================================================================
// trb_readout_counters.sv  Readout cycle and frame counters
// ============================================================================

module trb_readout_counters
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic                    ready,
  input  logic                    consumed,
  output logic [COUNTER_BITS-1:0] readout_cycles,
  output logic [COUNTER_BITS-1:0] readout_frames
);

  // ready: a window frame and staging room are both present
  always_ff @(posedge clk) begin
    if (rst | start) begin
      readout_cycles <= '0;
      readout_frames <= '0;
    end else begin
      readout_cycles <= readout_cycles + COUNTER_BITS'(ready);
      readout_frames <= readout_frames + COUNTER_BITS'(consumed);
    end
  end

endmodule
