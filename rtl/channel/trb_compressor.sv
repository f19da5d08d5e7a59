// ============================================================================
// trb_compressor.sv  Dictionary coding and stream packing
// ============================================================================

module trb_compressor
  import trb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,

  input  logic                              frame_valid,
  input  logic                              frame_last,
  input  logic [FRAME_BITS-1:0]             frame,

  output logic [1:0]                        refund,

  output logic                              stream_valid,
  output logic [1:0]                        stream_count,
  output logic [STREAM_WORDS*WORD_BITS-1:0] stream_data,
  output logic                              stream_done
);

  localparam int HIT_BITS    = 1 + INDEX_BITS;
  localparam int MISS_BITS   = 1 + GROUP_BITS;
  localparam int PAIR_BITS   = 2 * MISS_BITS;
  localparam int QUAD_BITS   = 4 * MISS_BITS;
  localparam int CODE_BITS   = 8 * MISS_BITS;
  localparam int WINDOW_BITS = CODE_BITS + WORD_BITS;
  localparam int STEP        = MISS_BITS - HIT_BITS;

  logic                                    coded_valid;
  logic                                    coded_last;
  logic [GROUPS-1:0]                       coded_hit;
  logic [GROUPS-1:0][GROUP_BITS:0]         coded;

  logic [3:0][PAIR_BITS-1:0]               pair;
  logic [1:0][QUAD_BITS-1:0]               quad;
  logic [3:0][1:0]                         pair_misses;
  logic [2:0]                              low_misses;
  logic [3:0]                              misses;

  logic                                    quad_valid;
  logic                                    quad_last;
  logic [1:0][QUAD_BITS-1:0]               quad_code;
  logic [2:0]                              quad_low_misses;
  logic [7:0]                              quad_length;

  logic [5:0]                              position;
  logic [7:0]                              position_sum;
  logic [CODE_BITS-1:0]                    frame_code;

  logic                                    code_valid;
  logic                                    code_last;
  logic                                    code_tail;
  logic [CODE_BITS-1:0]                    code_bits;
  logic [5:0]                              code_shift;
  logic [1:0]                              code_words;

  logic                                    shifted_valid;
  logic                                    shifted_last;
  logic                                    shifted_tail;
  logic [WINDOW_BITS-1:0]                  shifted;
  logic [1:0]                              shifted_words;

  logic [WINDOW_BITS-1:0]                  window;
  logic [WORD_BITS-1:0]                    carry;
  logic                                    flush;
  logic                                    flush_word;
  logic                                    done_next;

  // ==========================================================================
  // Dictionaries
  // ==========================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    trb_dictionary u_dictionary (
      .clk   (clk),
      .clear (start),
      .valid (frame_valid),
      .value (frame[g*GROUP_BITS +: GROUP_BITS]),
      .hit   (coded_hit[g]),
      .code  (coded[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      coded_valid <= 1'b0;
      coded_last  <= 1'b0;
    end else begin
      coded_valid <= frame_valid;
      coded_last  <= frame_last;
    end
  end

  // ==========================================================================
  // Pairs and quads of group codes
  // ==========================================================================

  // A hit takes 4 bits and a miss 17, so a run of codes with m misses is
  // 4 * n + 13 * m bits long.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair[k]        = PAIR_BITS'(coded[2*k]) | (PAIR_BITS'(coded[2*k+1]) << (coded_hit[2*k] ? HIT_BITS : MISS_BITS));
      pair_misses[k] = 2'(!coded_hit[2*k]) + 2'(!coded_hit[2*k+1]);
    end
    for (int j = 0; j < 2; j++) begin
      quad[j] = QUAD_BITS'(pair[2*j]);
      case ({coded_hit[4*j+1], coded_hit[4*j]})
        2'b11:   quad[j] = quad[j] | (QUAD_BITS'(pair[2*j+1]) << (2 * HIT_BITS));
        2'b00:   quad[j] = quad[j] | (QUAD_BITS'(pair[2*j+1]) << (2 * MISS_BITS));
        default: quad[j] = quad[j] | (QUAD_BITS'(pair[2*j+1]) << (HIT_BITS + MISS_BITS));
      endcase
    end
    low_misses = 3'(pair_misses[0]) + 3'(pair_misses[1]);
    misses     = 4'(low_misses) + 4'(pair_misses[2]) + 4'(pair_misses[3]);
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      quad_valid <= 1'b0;
      quad_last  <= 1'b0;
    end else begin
      quad_valid <= coded_valid;
      quad_last  <= coded_last;
    end
    quad_code       <= quad;
    quad_low_misses <= low_misses;
    quad_length     <= 8'(GROUPS * HIT_BITS) + 8'(STEP) * 8'(misses);
  end

  // ==========================================================================
  // Frame code and stream position
  // ==========================================================================

  always_comb begin
    frame_code = CODE_BITS'(quad_code[0]);
    case (quad_low_misses)
      3'd0:    frame_code = frame_code | (CODE_BITS'(quad_code[1]) << (4 * HIT_BITS));
      3'd1:    frame_code = frame_code | (CODE_BITS'(quad_code[1]) << (3 * HIT_BITS + MISS_BITS));
      3'd2:    frame_code = frame_code | (CODE_BITS'(quad_code[1]) << (2 * HIT_BITS + 2 * MISS_BITS));
      3'd3:    frame_code = frame_code | (CODE_BITS'(quad_code[1]) << (HIT_BITS + 3 * MISS_BITS));
      default: frame_code = frame_code | (CODE_BITS'(quad_code[1]) << (4 * MISS_BITS));
    endcase
  end

  assign position_sum = 8'(position) + quad_length;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      position   <= '0;
      code_valid <= 1'b0;
      code_last  <= 1'b0;
      code_tail  <= 1'b0;
      refund     <= '0;
    end else begin
      if (quad_valid) begin
        position <= position_sum[5:0];
      end
      code_valid <= quad_valid;
      code_last  <= quad_last;
      code_tail  <= (quad_valid ? position_sum[5:0] : position) != '0;
      refund     <= quad_valid ? 2'(STREAM_WORDS) - position_sum[7:6] : '0;
    end
    code_bits  <= frame_code;
    code_shift <= position;
    code_words <= position_sum[7:6];
  end

  // ==========================================================================
  // Alignment to the stream position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst | start) begin
      shifted_valid <= 1'b0;
      shifted_last  <= 1'b0;
      shifted_tail  <= 1'b0;
    end else begin
      shifted_valid <= code_valid;
      shifted_last  <= code_last;
      shifted_tail  <= code_tail;
    end
    shifted       <= WINDOW_BITS'(code_bits) << code_shift;
    shifted_words <= code_words;
  end

  // ==========================================================================
  // Words out
  // ==========================================================================

  // carry holds the bits of the word that is not yet full. After the last
  // frame it goes out padded with zeros, and stream_done follows.
  assign window = shifted | WINDOW_BITS'(carry);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      carry        <= '0;
      stream_valid <= 1'b0;
      stream_count <= '0;
      stream_done  <= 1'b0;
      flush        <= 1'b0;
      flush_word   <= 1'b0;
      done_next    <= 1'b0;
    end else begin
      flush      <= shifted_last;
      flush_word <= shifted_last & shifted_tail;
      done_next  <= flush & flush_word;
      if (flush & flush_word) begin
        stream_valid <= 1'b1;
        stream_count <= 2'd1;
      end else begin
        stream_valid <= shifted_valid & shifted_words != '0;
        stream_count <= shifted_valid ? shifted_words : '0;
      end
      stream_done <= flush & !flush_word | done_next;
      if (shifted_valid) begin
        carry <= WORD_BITS'(window >> (WORD_BITS * shifted_words));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush & flush_word) begin
      stream_data <= {{(STREAM_WORDS - 1) * WORD_BITS{1'b0}}, carry};
    end else begin
      stream_data <= window[STREAM_WORDS*WORD_BITS-1:0];
    end
  end

endmodule
