// ============================================================================
// trb_comparators.sv  Masked compares over a selectable frame half
// ============================================================================

module trb_comparators
  import trb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  frame_valid,
  input  logic [FRAME_BITS-1:0]                 frame,
  input  logic [COMPARATORS-1:0][HALF_BITS-1:0] value,
  input  logic [COMPARATORS-1:0][HALF_BITS-1:0] mask,
  input  logic [COMPARATORS-1:0]                half,
  output logic [COMPARATORS-1:0]                match
);

  logic [COMPARATORS-1:0]                equal;
  logic [COMPARATORS-1:0][HALF_BITS-1:0] selected;

  always_comb begin
    for (int c = 0; c < COMPARATORS; c++) begin
      selected[c] = half[c] ? frame[FRAME_BITS-1:HALF_BITS] : frame[HALF_BITS-1:0];
      equal[c]    = ((selected[c] ^ value[c]) & mask[c]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match <= '0;
    end else begin
      match <= equal & {COMPARATORS{frame_valid}};
    end
  end

endmodule
