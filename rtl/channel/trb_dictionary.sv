// ============================================================================
// trb_dictionary.sv  Eight-entry dictionary of one 16-bit group
// ============================================================================

module trb_dictionary
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  clear,
  input  logic                  valid,
  input  logic [GROUP_BITS-1:0] value,
  output logic                  hit,
  output logic [GROUP_BITS:0]   code
);

  logic [DICTIONARY_ENTRIES-1:0][GROUP_BITS-1:0] entry;
  logic [DICTIONARY_ENTRIES-1:0]                 filled;
  logic [INDEX_BITS-1:0]                         pointer;
  logic [DICTIONARY_ENTRIES-1:0]                 found;
  logic                                          found_any;
  logic [INDEX_BITS-1:0]                         index;

  // lookup, at most one entry holds a value
  always_comb begin
    index = '0;
    for (int e = 0; e < DICTIONARY_ENTRIES; e++) begin
      found[e] = filled[e] & entry[e] == value;
      index    = index | (found[e] ? INDEX_BITS'(e) : '0);
    end
    found_any = found != '0;
  end

  // round-robin replacement on a miss
  always_ff @(posedge clk) begin
    if (clear) begin
      filled  <= '0;
      pointer <= '0;
    end else if (valid & !found_any) begin
      filled[pointer] <= 1'b1;
      pointer         <= pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DICTIONARY_ENTRIES; e++) begin
      if (valid & !found_any & pointer == INDEX_BITS'(e)) begin
        entry[e] <= value;
      end
    end
  end

  // code, least significant bit first in the stream
  always_ff @(posedge clk) begin
    hit  <= found_any;
    code <= found_any ? {{(GROUP_BITS - INDEX_BITS){1'b0}}, index, 1'b1} : {value, 1'b0};
  end

endmodule
