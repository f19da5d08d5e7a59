// ============================================================================
// trb_tb_pkg.sv  Testbench constants, frame patterns and packet fields
// ============================================================================
`timescale 1ns/1ps

package trb_tb_pkg;

  // ==========================================================================
  // Host link
  // ==========================================================================

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  localparam logic [3:0] HEADER_TRACE    = 4'h1;
  localparam logic [3:0] HEADER_RESPONSE = 4'h2;

  localparam int TARGET_TOP = 4;

  localparam int PACKET_WORDS = 128;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // top
  localparam int REG_ID             = 8'h00;
  localparam int REG_CONTROL        = 8'h01;
  localparam int REG_STATUS         = 8'h02;
  localparam int REG_POST_COUNT     = 8'h03;
  localparam int REG_COUNTER_LIMIT  = 8'h08;
  localparam int REG_COUNTER_VALUE  = 8'h0C;
  localparam int REG_STATE_CONTROL  = 8'h10;
  localparam int REG_STATE_MATCH    = 8'h18;

  // channel
  localparam int REG_CH_STATUS      = 8'h00;
  localparam int REG_WINDOW         = 8'h01;
  localparam int REG_HALF_SELECT    = 8'h02;
  localparam int REG_CAPTURE_FRAMES = 8'h03;
  localparam int REG_LOST_FRAMES    = 8'h04;
  localparam int REG_READOUT_CYCLES = 8'h05;
  localparam int REG_READOUT_FRAMES = 8'h06;
  localparam int REG_COMPARE_VALUE  = 8'h40;
  localparam int REG_COMPARE_MASK   = 8'h60;

  // CONTROL commands
  localparam logic [63:0] CONTROL_ARM        = 64'h100;
  localparam logic [63:0] CONTROL_FORCE_FIRE = 64'h200;

  // STATUS flags
  localparam logic [63:0] STATUS_CFG_IGNORED = 64'h100;
  localparam logic [63:0] STATUS_ARM_IGNORED = 64'h200;
  localparam logic [63:0] STATUS_BAD_OPCODE  = 64'h400;

  // unit states
  localparam int UNIT_IDLE    = 0;
  localparam int UNIT_ARMED   = 1;
  localparam int UNIT_FIRED   = 2;
  localparam int UNIT_READOUT = 3;
  localparam int UNIT_DONE    = 4;

  // counter modes
  localparam int MODE_PLAIN   = 0;
  localparam int MODE_EVENTS  = 1;
  localparam int MODE_TIMEOUT = 2;

  // ==========================================================================
  // Ring and window
  // ==========================================================================

  localparam int RING_FRAMES = 1024;

  // Bits 127 and 63 are 0 in every generated frame. A marker sets one of them
  // with a 15-bit identity below it, so a marker comparator matches nothing else.
  localparam logic [63:0] MARKER_MASK = 64'hFFFF_0000_0000_0000;

  // frame patterns
  localparam int PATTERN_MISS  = 0;
  localparam int PATTERN_MIXED = 1;
  localparam int PATTERN_QUIET = 2;
  localparam int PATTERN_FILE  = 3;

  // frame classes for the window check
  localparam int FRAME_MUST  = 0;
  localparam int FRAME_MAYBE = 1;
  localparam int FRAME_NEVER = 2;

  localparam int FRAME_LOG = 65536;

  // compression vectors
  localparam int    VECTOR_FRAMES      = 600;
  localparam int    VECTOR_WORDS_MAX   = 4096;
  localparam string VECTOR_FRAME_FILE  = "tests/cases/compress_frames.memh";
  localparam string VECTOR_WORD_FILE   = "tests/cases/compress_words.memh";

  logic [127:0] vector_frame [VECTOR_FRAMES];

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $fatal(1, "testbench stopped");
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  function automatic int unsigned random_step(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = random_step(state);
    return state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned salt);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + salt * 32'h85EB_CA6B + 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    void'(next_random(state));
    return state;
  endfunction

  // ==========================================================================
  // Frame patterns
  // ==========================================================================

  // Group 0 carries the frame's sequence number, so every frame of a channel
  // is unique within the log.
  function automatic logic [15:0] miss_key(int channel, int group);
    return 16'(group * 16'h9E37 + channel * 16'h3C5B + 16'h0A61);
  endfunction

  function automatic logic [15:0] mixed_value(int channel, int group, int unsigned seq, int unsigned seed);
    int unsigned alphabet [8] = '{1, 2, 5, 9, 8, 12, 3, 30};
    int unsigned run      [8] = '{1, 1, 2, 1, 3, 1, 4, 1};
    int unsigned mix;
    int unsigned symbol;
    mix    = (seq / run[group]) * 32'h9E37_79B1 + seed * 32'h7F4A_7C15 + group * 32'h6A09_E667;
    mix    = mix ^ (mix >> 15);
    mix    = mix * 32'h2C1B_3C6D;
    mix    = mix ^ (mix >> 13);
    symbol = mix % alphabet[group];
    return 16'(symbol * 16'h2F1B + channel * 16'h0101 + group * 16'h1111);
  endfunction

  function automatic logic [127:0] make_frame(int channel, int unsigned seq, int pattern, int unsigned seed);
    logic [127:0] frame;
    logic [15:0]  value;
    frame       = '0;
    frame[15:0] = seq[15:0];
    for (int group = 1; group < 8; group++) begin
      case (pattern)
        PATTERN_MISS:  value = seq[15:0] ^ miss_key(channel, group);
        PATTERN_MIXED: value = mixed_value(channel, group, seq, seed);
        default:       value = miss_key(channel, group) ^ 16'h5A5A;
      endcase
      frame[16*group +: 16] = value;
    end
    frame[63]  = 1'b0;
    frame[127] = 1'b0;
    return frame;
  endfunction

  function automatic logic [63:0] marker_value(logic [14:0] identity);
    return {1'b1, identity, 48'h0};
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [63:0] write_header(int target, int address);
    return {OPCODE_WRITE, 4'h0, 4'(target), 40'h0, 8'(address)};
  endfunction

  function automatic logic [63:0] read_header(int target, int address);
    return {OPCODE_READ, 4'h0, 4'(target), 40'h0, 8'(address)};
  endfunction

  function automatic logic [63:0] state_control(int next, int fail_state, int counter, int mode,
                                                bit combine, bit fire, bit clear);
    logic [63:0] value;
    value        = '0;
    value[2:0]   = 3'(next);
    value[5:3]   = 3'(fail_state);
    value[7:6]   = 2'(counter);
    value[9:8]   = 2'(mode);
    value[10]    = combine;
    value[11]    = fire;
    value[12]    = clear;
    return value;
  endfunction

  // ==========================================================================
  // Trace window
  // ==========================================================================

  // Window of one channel as the intersection of the requested, still held
  // and written offsets. A is the count of frames captured before the
  // trigger frame and P the count written from it up to the freeze.
  function automatic void window_bounds(int pre, int length, int captured_before, int written_after,
                                        output int first_offset, output int frames);
    int requested_first;
    int requested_last;
    int held_first;
    int last_offset;
    if (length > RING_FRAMES)
      length = RING_FRAMES;
    requested_first = -pre;
    requested_last  = length - pre - 1;
    if (written_after <= RING_FRAMES)
      held_first = (captured_before < RING_FRAMES - written_after) ? -captured_before
                                                                   : -(RING_FRAMES - written_after);
    else
      held_first = written_after - RING_FRAMES;
    first_offset = (requested_first > held_first) ? requested_first : held_first;
    last_offset  = (requested_last < written_after - 1) ? requested_last : written_after - 1;
    frames       = (last_offset >= first_offset) ? last_offset - first_offset + 1 : 0;
  endfunction

  function automatic int signed_offset(logic [11:0] field);
    return int'($signed(field));
  endfunction

endpackage
