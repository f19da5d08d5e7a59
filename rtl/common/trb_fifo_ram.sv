// ============================================================================
// trb_fifo_ram.sv  Two-clock 64x64 register file
// ============================================================================

module trb_fifo_ram (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  fakeregfile_64x64 u_ram (
    .rclk      (rclk),
    .wclk      (wclk),
    .rdata_out (rdata_out),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

endmodule
