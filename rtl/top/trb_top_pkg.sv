// ============================================================================
// trb_top_pkg.sv  Constants of the top-level units
// ============================================================================

package trb_top_pkg;

  // ==========================================================================
  // Trigger sequencer
  // ==========================================================================

  localparam int STATES             = 8;
  localparam int STATE_BITS         = 3;
  localparam int STATE_CONTROL_BITS = 13;
  localparam int COUNTERS           = 4;

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  // Cycles between opening a channel gate and driving cfg_valid
  localparam int CONFIG_OPEN_WAIT   = 2;

  // Cycles a channel gate stays open after its access has been issued or answered
  localparam int CONFIG_HOLD        = 6;

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Stream inputs ignored after stream_start, covering the round trip of
  // the boundary registers on both sides
  localparam int STREAM_BLANK       = 3;

  localparam int STAGE_POINTER_BITS = 10;
  localparam int STREAM_WORD_BITS   = 12;
  localparam int OUT_QUEUE_DEPTH    = 4;

endpackage
