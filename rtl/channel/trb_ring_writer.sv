// ============================================================================
// trb_ring_writer.sv  Ring banks, frame writes and trigger pointer
// ============================================================================

module trb_ring_writer
  import trb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     arm,
  input  logic                                     fire,

  input  logic                                     frame_valid,
  input  logic [FRAME_BITS-1:0]                    frame,

  input  logic                                     read_enable,
  input  logic [RING_ADDRESS_BITS-1:0]             read_address,
  output logic [RING_BANKS-1:0][FRAME_BITS-1:0]    read_data,

  output logic [COUNTER_BITS-1:0]                  frame_count,
  output logic [OFFSET_BITS-1:0]                   trigger_count,
  output logic                                     trigger_wrapped,
  output logic                                     trigger_valid
);

  localparam int TRIGGER_DELAY = 5;

  logic [RING_BANKS-1:0]                   ram_enable;
  logic                                    ram_write;
  logic [RING_ROW_BITS-1:0]                ram_row;
  logic [FRAME_BITS-1:0]                   ram_data;
  logic                                    wrapped;
  logic [TRIGGER_DELAY-1:0][OFFSET_BITS:0] pointer_delay;

  // ==========================================================================
  // Bank port registers
  // ==========================================================================

  // Writes take the port whenever a frame arrives. Reads only follow the
  // freeze, so the two never meet in normal operation.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end else if (frame_valid) begin
      for (int b = 0; b < RING_BANKS; b++) begin
        ram_enable[b] <= frame_count[1:0] == 2'(b);
      end
      ram_write <= 1'b1;
    end else begin
      for (int b = 0; b < RING_BANKS; b++) begin
        ram_enable[b] <= read_enable & read_address[1:0] == 2'(b);
      end
      ram_write <= 1'b0;
    end
  end

  // The data register loads in every cycle. It is written only with
  // ram_write, and an enable would put frame_valid on 128 loads (the worst
  // placed path of the partition).
  always_ff @(posedge clk) begin
    ram_data <= frame;
    if (frame_valid) begin
      ram_row <= frame_count[RING_ADDRESS_BITS-1:2];
    end else if (read_enable) begin
      ram_row <= read_address[RING_ADDRESS_BITS-1:2];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < RING_BANKS; b++) begin : g_bank
    trb_ring_ram u_bank (
      .rd_out  (read_data[b]),
      .addr_in (ram_row),
      .we_in   (ram_write),
      .wd_in   (ram_data),
      .clk     (clk),
      .ce_in   (ram_enable[b])
    );
  end

  // ==========================================================================
  // Frame count and trigger pointer
  // ==========================================================================

  // wrapped: 1,024 frames or more since the arm, kept past the count's wrap
  always_ff @(posedge clk) begin
    if (rst | arm) begin
      frame_count <= '0;
      wrapped     <= 1'b0;
    end else if (frame_valid) begin
      frame_count <= frame_count + 1'b1;
      wrapped     <= wrapped | frame_count[RING_ADDRESS_BITS-1:0] == '1;
    end
  end

  // The fire register loads four edges after the match register, which took
  // the compare stage one edge before, so the count is kept five cycles deep.
  // The arm clears the line too, for a fire forced right after it.
  always_ff @(posedge clk) begin
    if (rst | arm) begin
      pointer_delay <= '0;
    end else begin
      pointer_delay[0] <= {wrapped, frame_count[OFFSET_BITS-1:0]};
      for (int i = 1; i < TRIGGER_DELAY; i++) begin
        pointer_delay[i] <= pointer_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | arm) begin
      trigger_valid   <= 1'b0;
      trigger_wrapped <= 1'b0;
      trigger_count   <= '0;
    end else if (fire & !trigger_valid) begin
      trigger_valid   <= 1'b1;
      trigger_wrapped <= pointer_delay[TRIGGER_DELAY-1][OFFSET_BITS];
      trigger_count   <= pointer_delay[TRIGGER_DELAY-1][OFFSET_BITS-1:0];
    end
  end

endmodule
