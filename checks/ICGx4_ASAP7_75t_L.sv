// ============================================================================
// ICGx4_ASAP7_75t_L.sv  Four-state model of the kit clock gate
// ============================================================================

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while CLK is low. An unknown CLK holds the latch, and an
  // unknown enable gives an unknown gated clock, as the kit cell does.
  always_latch begin
    if (CLK == 1'b0)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
