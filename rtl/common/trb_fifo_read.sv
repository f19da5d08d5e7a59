// ============================================================================
// trb_fifo_read.sv  Read side of a two-clock FIFO
// ============================================================================

module trb_fifo_read
  import trb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  output logic                         read_valid,
  input  logic                         read_ready,
  output logic                         read_busy,
  output logic [FIFO_POINTER_BITS-1:0] read_count,
  output logic                         load,

  output logic                         ram_enable,
  output logic [FIFO_ADDRESS_BITS-1:0] ram_address,

  output logic [FIFO_POINTER_BITS-1:0] read_gray,
  input  logic [FIFO_POINTER_BITS-1:0] write_gray,
  output logic                         hold,
  output logic                         acknowledge,
  input  logic                         partner_hold,
  input  logic                         partner_acknowledge,
  output logic                         pointer_clear,
  input  logic                         count_cleared
);

  logic                         clear;
  logic                         cleared;
  logic                         open;
  logic [FIFO_POINTER_BITS-1:0] write_gray_sync;
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] read_pointer;
  logic [FIFO_POINTER_BITS-1:0] read_pointer_plus;
  logic                         ram_valid;
  logic                         out_valid;
  logic                         pop;

  // reset handshake
  trb_fifo_handshake u_handshake (
    .clk                 (clk),
    .rst                 (rst),
    .partner_hold        (partner_hold),
    .partner_acknowledge (partner_acknowledge),
    .cleared             (cleared),
    .hold                (hold),
    .acknowledge         (acknowledge),
    .clear               (clear),
    .open                (open),
    .busy                (read_busy)
  );

  assign pointer_clear = clear;

  // write pointer from the write domain
  for (genvar i = 0; i < FIFO_POINTER_BITS; i++) begin : g_sync
    trb_sync u_sync (
      .clk (clk),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_POINTER_BITS; i++) begin
      write_pointer[i] <= ^(write_gray_sync >> i);
    end
  end

  // First-word-fall-through. The SRAM output is the second stage: a word that
  // cannot move on is read again from the same address, so the stage never
  // depends on the SRAM holding its output. read_pointer counts the words
  // moved into the output register, which frees their entries.
  assign read_valid = out_valid & open;
  assign pop        = read_valid & read_ready;
  assign load       = ram_valid & open & (!out_valid | pop);

  assign ram_enable  = open & (load ? read_pointer_plus != write_pointer : read_pointer != write_pointer);
  assign ram_address = load ? read_pointer_plus[FIFO_ADDRESS_BITS-1:0] : read_pointer[FIFO_ADDRESS_BITS-1:0];

  // read pointer, binary and Gray, with the next value kept ready
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer      <= '0;
      read_pointer_plus <= FIFO_POINTER_BITS'(1);
      read_gray         <= '0;
    end else if (load) begin
      read_pointer      <= read_pointer_plus;
      read_pointer_plus <= read_pointer_plus + 1'b1;
      read_gray         <= read_pointer_plus ^ (read_pointer_plus >> 1);
    end
  end

  always_ff @(posedge clk) begin
    ram_valid <= ram_enable;
    if (!open) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & !pop) | load;
    end
  end

  // Counts kept outside, and cleared with the pointer, are part of the check
  assign cleared = read_pointer == '0 & read_pointer_plus == FIFO_POINTER_BITS'(1)
                 & read_gray == '0 & read_count == '0 & count_cleared;

  // words taken by the consumer
  always_ff @(posedge clk) begin
    if (clear) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + FIFO_POINTER_BITS'(pop);
    end
  end

endmodule
