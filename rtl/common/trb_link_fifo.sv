// ============================================================================
// trb_link_fifo.sv  Two-clock 64-bit FIFO for the host link
// ============================================================================

module trb_link_fifo
  import trb_pkg::*;
(
  input  logic                         write_clk,
  input  logic                         write_rst,
  input  logic                         write_valid,
  output logic                         write_ready,
  input  logic [WORD_BITS-1:0]         write_data,
  output logic                         write_busy,

  input  logic                         read_clk,
  input  logic                         read_rst,
  output logic                         read_valid,
  input  logic                         read_ready,
  output logic [WORD_BITS-1:0]         read_data,
  output logic                         read_busy,
  output logic                         read_clear,
  input  logic                         read_count_cleared,
  output logic [FIFO_POINTER_BITS-1:0] write_count
);

  logic                         write_enable;
  logic [FIFO_ADDRESS_BITS-1:0] write_address;
  logic [FIFO_POINTER_BITS-1:0] write_gray;
  logic                         write_hold;
  logic                         write_acknowledge;

  logic                         read_enable;
  logic [FIFO_ADDRESS_BITS-1:0] read_address;
  logic [FIFO_POINTER_BITS-1:0] read_gray;
  logic                         read_hold;
  logic                         read_acknowledge;
  logic                         read_load;
  logic [WORD_BITS-1:0]         ram_data;

  // The read count serves the frame FIFO's arm flush alone
  /* verilator lint_off PINCONNECTEMPTY */

  // write side
  trb_fifo_write u_write (
    .clk                 (write_clk),
    .rst                 (write_rst),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_busy          (write_busy),
    .write_count         (write_count),
    .ram_enable          (write_enable),
    .ram_address         (write_address),
    .write_gray          (write_gray),
    .read_gray           (read_gray),
    .hold                (write_hold),
    .acknowledge         (write_acknowledge),
    .partner_hold        (read_hold),
    .partner_acknowledge (read_acknowledge)
  );

  // storage
  trb_fifo_ram u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (ram_data),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_BITS{1'b1}})
  );

  // read side
  trb_fifo_read u_read (
    .clk                 (read_clk),
    .rst                 (read_rst),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_busy           (read_busy),
    .read_count          (),
    .load                (read_load),
    .ram_enable          (read_enable),
    .ram_address         (read_address),
    .read_gray           (read_gray),
    .write_gray          (write_gray),
    .hold                (read_hold),
    .acknowledge         (read_acknowledge),
    .partner_hold        (write_hold),
    .partner_acknowledge (write_acknowledge),
    .pointer_clear       (read_clear),
    .count_cleared       (read_count_cleared)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // output register
  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_data <= ram_data;
    end
  end

endmodule
