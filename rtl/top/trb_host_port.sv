// ============================================================================
// trb_host_port.sv  Host link port registers and link closure
// ============================================================================

module trb_host_port
  import trb_pkg::*;
(
  input  logic                 host_clk,
  input  logic                 host_reset,
  input  logic                 link_open,

  input  logic                 host_in_valid,
  output logic                 host_in_ready,
  output logic                 in_write_valid,
  input  logic                 in_write_ready,

  input  logic                 out_read_valid,
  input  logic [WORD_BITS-1:0] out_read_data,
  output logic                 out_read_ready,
  output logic                 host_out_valid,
  output logic [WORD_BITS-1:0] host_out_data,
  input  logic                 host_out_ready
);

  // ==========================================================================
  // Inbound
  // ==========================================================================

  assign in_write_valid = host_in_valid & link_open;
  assign host_in_ready  = in_write_ready & link_open;

  // ==========================================================================
  // Outbound
  // ==========================================================================

  logic load;

  assign load           = link_open & (!host_out_valid | host_out_ready);
  assign out_read_ready = load;

  always_ff @(posedge host_clk) begin
    if (host_reset | !link_open) begin
      host_out_valid <= 1'b0;
    end else if (load) begin
      host_out_valid <= out_read_valid;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_out_data <= '0;
    end else if (load & out_read_valid) begin
      host_out_data <= out_read_data;
    end
  end

endmodule
