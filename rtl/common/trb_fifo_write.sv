// ============================================================================
// trb_fifo_write.sv  Write side of a two-clock FIFO
// ============================================================================

module trb_fifo_write
  import trb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         write_valid,
  output logic                         write_ready,
  output logic                         write_busy,
  output logic [FIFO_POINTER_BITS-1:0] write_count,

  output logic                         ram_enable,
  output logic [FIFO_ADDRESS_BITS-1:0] ram_address,

  output logic [FIFO_POINTER_BITS-1:0] write_gray,
  input  logic [FIFO_POINTER_BITS-1:0] read_gray,
  output logic                         hold,
  output logic                         acknowledge,
  input  logic                         partner_hold,
  input  logic                         partner_acknowledge
);

  logic                         clear;
  logic                         cleared;
  logic                         open;
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] write_pointer_plus;
  logic [FIFO_POINTER_BITS-1:0] read_gray_sync;
  logic [FIFO_POINTER_BITS-1:0] read_pointer;
  logic                         full;
  logic                         push;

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
    .busy                (write_busy)
  );

  // read pointer from the read domain
  for (genvar i = 0; i < FIFO_POINTER_BITS; i++) begin : g_sync
    trb_sync u_sync (
      .clk (clk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_POINTER_BITS; i++) begin
      read_pointer[i] <= ^(read_gray_sync >> i);
    end
  end

  // full when the pointers differ in the wrap bit alone
  assign full = write_pointer[FIFO_POINTER_BITS-1] != read_pointer[FIFO_POINTER_BITS-1]
              & write_pointer[FIFO_ADDRESS_BITS-1:0] == read_pointer[FIFO_ADDRESS_BITS-1:0];

  assign write_ready = open & !full;
  assign push        = write_valid & write_ready;

  assign ram_enable  = push;
  assign ram_address = write_pointer[FIFO_ADDRESS_BITS-1:0];

  // write pointer, binary and Gray, with the next value kept ready
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer      <= '0;
      write_pointer_plus <= FIFO_POINTER_BITS'(1);
      write_gray         <= '0;
    end else if (push) begin
      write_pointer      <= write_pointer_plus;
      write_pointer_plus <= write_pointer_plus + 1'b1;
      write_gray         <= write_pointer_plus ^ (write_pointer_plus >> 1);
    end
  end

  assign write_count = write_pointer;
  assign cleared     = write_pointer == '0 & write_pointer_plus == FIFO_POINTER_BITS'(1)
                     & write_gray == '0;

endmodule
