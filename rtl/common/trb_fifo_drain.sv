// ============================================================================
// trb_fifo_drain.sv  Marked words taken behind a two-clock FIFO, seen by its
//                    writer
// ============================================================================

module trb_fifo_drain
  import trb_pkg::*;
(
  input  logic                         read_clk,
  input  logic                         read_clear,
  input  logic                         read_taken,
  output logic                         read_cleared,

  input  logic                         write_clk,
  input  logic                         write_busy,
  input  logic [FIFO_POINTER_BITS-1:0] write_count,
  input  logic                         write_mark,
  input  logic                         write_forget,
  output logic                         write_drained
);

  logic [FIFO_POINTER_BITS-1:0] taken_count;
  logic [FIFO_POINTER_BITS-1:0] taken_count_plus;
  logic [FIFO_POINTER_BITS-1:0] taken_gray;
  logic [FIFO_POINTER_BITS-1:0] taken_gray_sync;
  logic [FIFO_POINTER_BITS-1:0] taken_pointer;
  logic                         mark_load;
  logic                         marked;
  logic [FIFO_POINTER_BITS-1:0] mark;
  logic [FIFO_POINTER_BITS-1:0] mark_distance;

  // taken words, Gray coded
  // The count is cleared with the FIFO's read pointer, so the write side
  // compares it only outside a reset exchange, as it does that pointer. The
  // read side's reset exchange also checks it, through read_cleared.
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

  assign read_cleared = taken_count == '0 & taken_gray == '0;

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

  // Mark: the write count just after the last marked word, taken in the cycle
  // after that word's write. Words written after it do not delay the drain.
  always_ff @(posedge write_clk) begin
    if (write_busy | write_forget) begin
      mark_load <= 1'b0;
      marked    <= 1'b0;
    end else begin
      mark_load <= write_mark;
      if (mark_load) begin
        marked <= 1'b1;
      end
    end
    if (mark_load) begin
      mark <= write_count;
    end
  end

  // At most 67 words are outstanding: the FIFO, its output register and the
  // two port registers. Before the host takes the marked word, the taken
  // count is therefore 1 to 67 behind the mark, and the distance below reads
  // 61 to 127. The writer looks every cycle, so once the count reaches the
  // mark it is seen while the distance is still under 32.
  assign mark_distance = taken_pointer - mark;

  assign write_drained = !write_busy & !write_mark & !mark_load
                       & (!marked | mark_distance < FIFO_POINTER_BITS'(32));

endmodule
