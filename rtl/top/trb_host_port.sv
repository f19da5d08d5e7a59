// ============================================================================
// trb_host_port.sv  Host link register slices and link closure
// ============================================================================

module trb_host_port
  import trb_pkg::*;
(
  input  logic                 host_clk,
  input  logic                 host_reset,
  input  logic                 link_open,

  input  logic                 host_in_valid,
  output logic                 host_in_ready,
  input  logic [WORD_BITS-1:0] host_in_data,
  output logic                 in_write_valid,
  input  logic                 in_write_ready,
  output logic [WORD_BITS-1:0] in_write_data,

  input  logic                 out_read_valid,
  input  logic [WORD_BITS-1:0] out_read_data,
  output logic                 out_read_ready,
  output logic                 host_out_valid,
  output logic [WORD_BITS-1:0] host_out_data,
  input  logic                 host_out_ready,
  output logic                 out_taken
);

  logic flush;

  assign flush = host_reset | !link_open;

  // ==========================================================================
  // Inbound port registers
  // ==========================================================================

  // The inbound pins drive only flop D pins. The word is captured on every
  // edge and qualified one cycle later by the host_in_ready that was shown
  // with it.
  logic                 in_port_valid;
  logic [WORD_BITS-1:0] in_port_data;
  logic                 in_port_ready;
  logic                 in_word;

  always_ff @(posedge host_clk) begin
    in_port_valid <= host_in_valid;
    in_port_data  <= host_in_data;
  end

  always_ff @(posedge host_clk) begin
    in_port_ready <= host_in_ready & !flush;
  end

  assign in_word = in_port_valid & in_port_ready;

  // ==========================================================================
  // Inbound queue
  // ==========================================================================

  // Two words behind the port register, bypassed while empty
  logic [1:0]                queue_count;
  logic                      queue_read_index;
  logic                      queue_write_index;
  logic [1:0][WORD_BITS-1:0] queue_data;
  logic                      queue_empty;
  logic                      queue_push;
  logic                      queue_pop;
  logic                      in_write_taken;

  assign queue_empty    = queue_count == 2'd0;
  assign in_write_valid = (in_word | !queue_empty) & link_open;
  assign in_write_data  = queue_empty ? in_port_data : queue_data[queue_read_index];
  assign in_write_taken = in_write_valid & in_write_ready;

  assign queue_push = in_word & !(queue_empty & in_write_taken);
  assign queue_pop  = !queue_empty & in_write_taken;

  always_ff @(posedge host_clk) begin
    if (flush) begin
      queue_count       <= 2'd0;
      queue_read_index  <= 1'b0;
      queue_write_index <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write_index <= !queue_write_index;
      end
      if (queue_pop) begin
        queue_read_index <= !queue_read_index;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (queue_push) begin
      queue_data[queue_write_index] <= in_port_data;
    end
  end

  // host_in_ready is the FIFO's write ready one cycle late. Every cycle in
  // which the FIFO was ready also took a word from here, so at most the two
  // words taken while the FIFO refused wait in the queue.
  always_ff @(posedge host_clk) begin
    host_in_ready <= !flush & in_write_ready;
  end

  // ==========================================================================
  // Outbound skid buffer
  // ==========================================================================

  // The FIFO sees a ready from flops alone, so the skid register takes the
  // word that the FIFO gives while the output register stalls.
  // host_out_ready only loads the output register and clears the skid.
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic                 out_read_taken;
  logic                 out_next_valid;
  logic [WORD_BITS-1:0] out_next_data;
  logic                 out_load;

  assign out_read_ready = !flush & !skid_valid;
  assign out_read_taken = out_read_valid & out_read_ready;
  assign out_next_valid = skid_valid | out_read_taken;
  assign out_next_data  = skid_valid ? skid_data : out_read_data;
  assign out_load       = host_out_ready | !host_out_valid;
  assign out_taken      = host_out_valid & host_out_ready;

  always_ff @(posedge host_clk) begin
    if (flush) begin
      host_out_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else if (out_load) begin
      host_out_valid <= out_next_valid;
      skid_valid     <= 1'b0;
    end else begin
      skid_valid     <= out_next_valid;
    end
  end

  always_ff @(posedge host_clk) begin
    if (out_load & out_next_valid) begin
      host_out_data <= out_next_data;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!skid_valid) begin
      skid_data <= out_read_data;
    end
  end

endmodule
