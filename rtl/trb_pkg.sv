// ============================================================================
// trb_pkg.sv  Sizes, codes and field positions
// ============================================================================

// Most constants serve only one of the two levels.
/* verilator lint_off UNUSEDPARAM */
package trb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int COMPARATORS        = 8;
  localparam int CHANNELS           = 4;
  localparam int MATCHES            = CHANNELS * COMPARATORS;

  localparam int WORD_BITS          = 64;
  localparam int FRAME_BITS         = 128;
  localparam int HALF_BITS          = 64;

  localparam int RING_DEPTH         = 1024;
  localparam int RING_BANKS         = 4;
  localparam int RING_ROWS          = 256;
  localparam int RING_ADDRESS_BITS  = 10;
  localparam int RING_ROW_BITS      = 8;

  localparam int FIFO_DEPTH         = 64;
  localparam int FIFO_ADDRESS_BITS  = 6;
  localparam int FIFO_POINTER_BITS  = 7;

  localparam int STAGE_BANKS        = 4;
  localparam int STAGE_ROWS         = 256;
  localparam int STAGE_ROW_BITS     = 8;

  localparam int PACKET_WORDS       = 128;
  localparam int STREAM_WORDS       = 3;
  localparam int STREAM_CREDITS     = 1024;

  localparam int GROUPS             = 8;
  localparam int GROUP_BITS         = 16;
  localparam int DICTIONARY_ENTRIES = 8;
  localparam int INDEX_BITS         = 3;

  localparam int LENGTH_BITS        = 11;
  localparam int OFFSET_BITS        = 12;
  localparam int PRE_BITS           = 10;
  localparam int POST_COUNT_BITS    = 10;
  localparam int COUNTER_BITS       = 32;
  localparam int LOST_BITS          = 16;

  localparam int CFG_ADDRESS_BITS   = 8;
  localparam int CFG_READ_LATENCY   = 4;

  // ==========================================================================
  // Inbound packet header
  // ==========================================================================

  localparam int          OPCODE_MSB    = 63;
  localparam int          OPCODE_LSB    = 56;
  localparam int          TARGET_MSB    = 51;
  localparam int          TARGET_LSB    = 48;
  localparam int          ADDRESS_MSB   = 7;
  localparam int          ADDRESS_LSB   = 0;

  localparam logic [7:0]  OPCODE_WRITE  = 8'h01;
  localparam logic [7:0]  OPCODE_READ   = 8'h02;

  localparam logic [3:0]  TARGET_TOP    = 4'd4;

  // ==========================================================================
  // Outbound packet header
  // ==========================================================================

  localparam int          KIND_MSB      = 63;
  localparam int          KIND_LSB      = 60;
  localparam int          CHANNEL_MSB   = 57;
  localparam int          CHANNEL_LSB   = 56;
  localparam int          FIRST_BIT     = 55;
  localparam int          LAST_BIT      = 54;
  localparam int          RESPONSE_TARGET_MSB = 51;
  localparam int          RESPONSE_TARGET_LSB = 48;
  localparam int          WORDS_MSB     = 47;
  localparam int          WORDS_LSB     = 40;
  localparam int          LENGTH_MSB    = 34;
  localparam int          LENGTH_LSB    = 24;
  localparam int          OFFSET_MSB    = 23;
  localparam int          OFFSET_LSB    = 12;
  localparam int          NUMBER_MSB    = 11;
  localparam int          NUMBER_LSB    = 0;

  localparam logic [3:0]  KIND_TRACE    = 4'h1;
  localparam logic [3:0]  KIND_RESPONSE = 4'h2;

  // ==========================================================================
  // Unit states
  // ==========================================================================

  localparam logic [2:0]  UNIT_IDLE     = 3'd0;
  localparam logic [2:0]  UNIT_ARMED    = 3'd1;
  localparam logic [2:0]  UNIT_FIRED    = 3'd2;
  localparam logic [2:0]  UNIT_READOUT  = 3'd3;
  localparam logic [2:0]  UNIT_DONE     = 3'd4;

  // ==========================================================================
  // Top registers
  // ==========================================================================

  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_CONTROL       = 8'h01;
  localparam logic [7:0]  REG_STATUS        = 8'h02;
  localparam logic [7:0]  REG_POST_COUNT    = 8'h03;
  localparam logic [7:0]  REG_COUNTER_LIMIT = 8'h08;
  localparam logic [7:0]  REG_COUNTER_VALUE = 8'h0C;
  localparam logic [7:0]  REG_STATE_CONTROL = 8'h10;
  localparam logic [7:0]  REG_STATE_MATCH   = 8'h18;

  localparam logic [15:0] ID_CODE           = 16'h5452;
  localparam logic [7:0]  ID_VERSION        = 8'd1;

  localparam int          CONTROL_ARM_BIT        = 8;
  localparam int          CONTROL_FORCE_FIRE_BIT = 9;
  localparam int          STATUS_CFG_IGNORED_BIT = 8;
  localparam int          STATUS_ARM_IGNORED_BIT = 9;
  localparam int          STATUS_BAD_OPCODE_BIT  = 10;

  localparam int          STATE_NEXT_LSB    = 0;
  localparam int          STATE_FAIL_LSB    = 3;
  localparam int          STATE_COUNTER_LSB = 6;
  localparam int          STATE_MODE_LSB    = 8;
  localparam int          STATE_COMBINE_BIT = 10;
  localparam int          STATE_FIRE_BIT    = 11;
  localparam int          STATE_CLEAR_BIT   = 12;

  localparam logic [1:0]  MODE_PLAIN        = 2'd0;
  localparam logic [1:0]  MODE_EVENTS       = 2'd1;
  localparam logic [1:0]  MODE_TIMEOUT      = 2'd2;

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  localparam logic [7:0]  REG_CH_STATUS      = 8'h00;
  localparam logic [7:0]  REG_WINDOW         = 8'h01;
  localparam logic [7:0]  REG_HALF_SELECT    = 8'h02;
  localparam logic [7:0]  REG_CAPTURE_FRAMES = 8'h03;
  localparam logic [7:0]  REG_LOST_FRAMES    = 8'h04;
  localparam logic [7:0]  REG_READOUT_CYCLES = 8'h05;
  localparam logic [7:0]  REG_READOUT_FRAMES = 8'h06;
  localparam logic [7:0]  REG_COMPARE_VALUE  = 8'h40;
  localparam logic [7:0]  REG_COMPARE_MASK   = 8'h60;

  localparam int          STATUS_LENGTH_LSB  = 0;
  localparam int          STATUS_OFFSET_LSB  = 16;
  localparam int          STATUS_TRIGGER_LSB = 32;
  localparam int          STATUS_POINTER_LSB = 48;

  localparam int          WINDOW_PRE_LSB     = 0;
  localparam int          WINDOW_LENGTH_LSB  = 16;

endpackage
/* verilator lint_on UNUSEDPARAM */
