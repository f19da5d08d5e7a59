// ============================================================================
// trb_fifo_drain.sv  Words taken behind a two-clock FIFO, seen by its writer
// ============================================================================

module trb_fifo_drain
  import trb_pkg::*;
(
  input  logic                         read_clk,
  input  logic                         read_clear,
  input  logic                         read_taken,

  input  logic                         write_clk,
  input  logic                         write_busy,
  input  logic [FIFO_POINTER_BITS-1:0] write_count,
  output logic                         write_drained
);

  logic [FIFO_POINTER_BITS-1:0] taken_count;
  logic [FIFO_POINTER_BITS-1:0] taken_count_plus;
  logic [FIFO_POINTER_BITS-1:0] taken_gray;
  logic [FIFO_POINTER_BITS-1:0] taken_gray_sync;
  logic [FIFO_POINTER_BITS-1:0] taken_pointer;

  // taken words, Gray coded
  // The count is cleared with the FIFO's read pointer, so the write side
  // compares it only outside a reset exchange, as it does that pointer.
  assign taken_count_plus = taken_count + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      taken_count <= '0;
      taken_gray  <= '0;
    end else if (read_taken) begin
      taken_count <= taken_count_plus;
      taken_gray  <= taken_count_plus ^ (taken_count_plus >> 1);
    end
  end

  // count in the write domain
  for (genvar i = 0; i < FIFO_POINTER_BITS; i++) begin : g_sync
    trb_sync u_sync (
      .clk (write_clk),
      .d   (taken_gray[i]),
      .q   (taken_gray_sync[i])
    );
  end

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < FIFO_POINTER_BITS; i++) begin
      taken_pointer[i] <= ^(taken_gray_sync >> i);
    end
  end

  // At most 67 words are outstanding: the FIFO, its output register and
  // the two port registers, so the 7-bit counts never alias.
  assign write_drained = !write_busy & write_count == taken_pointer;

endmodule
