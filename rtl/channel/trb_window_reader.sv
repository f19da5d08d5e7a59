// ============================================================================
// trb_window_reader.sv  Trace window arithmetic and ring read path
// ============================================================================

module trb_window_reader
  import trb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  arm,
  input  logic                                  freeze,

  input  logic [PRE_BITS-1:0]                   pre,
  input  logic [LENGTH_BITS-1:0]                length,
  input  logic [OFFSET_BITS-1:0]                frame_count,
  input  logic [OFFSET_BITS-1:0]                trigger_count,
  input  logic                                  trigger_wrapped,
  input  logic                                  trigger_valid,

  output logic [LENGTH_BITS-1:0]                window_length,
  output logic [OFFSET_BITS-1:0]                window_offset,

  input  logic                                  start,
  input  logic                                  credit,
  input  logic [1:0]                            refund,
  output logic                                  issue,

  output logic                                  read_enable,
  output logic [RING_ADDRESS_BITS-1:0]          read_address,
  input  logic [RING_BANKS-1:0][FRAME_BITS-1:0] read_data,

  output logic                                  frame_valid,
  output logic                                  frame_last,
  output logic [FRAME_BITS-1:0]                 frame
);

  localparam int                         SUM_BITS     = OFFSET_BITS + 1;
  localparam int                         CREDIT_BITS  = LENGTH_BITS;
  localparam logic [CREDIT_BITS-1:0]     CREDIT_START = CREDIT_BITS'(STREAM_CREDITS - 1);
  localparam logic signed [SUM_BITS-1:0] DEPTH        = SUM_BITS'(RING_DEPTH);

  logic signed [SUM_BITS-1:0]          trailing;
  logic signed [SUM_BITS-1:0]          capture_low;
  logic signed [SUM_BITS-1:0]          requested;
  logic signed [SUM_BITS-1:0]          requested_low;
  logic signed [SUM_BITS-1:0]          ring_low;
  logic signed [SUM_BITS-1:0]          requested_end;
  logic signed [SUM_BITS-1:0]          held_low;
  logic signed [SUM_BITS-1:0]          window_end;
  logic signed [SUM_BITS-1:0]          window_start;
  logic signed [SUM_BITS-1:0]          window_span;
  logic [4:0]                          window_stage;
  logic                                window_ready;
  logic [RING_ADDRESS_BITS-1:0]        start_address;

  logic                                pending;
  logic                                begin_read;
  logic                                active;
  logic                                more;
  logic                                room;
  logic [LENGTH_BITS-1:0]              remaining;
  logic [CREDIT_BITS-1:0]              credits;
  logic [2:0]                          returned;
  logic [CREDIT_BITS-1:0]              credits_kept;
  logic [CREDIT_BITS-1:0]              credits_taken;
  logic [RING_ADDRESS_BITS-1:0]        next_address;
  logic                                token_valid;
  logic                                token_last;
  logic [1:0]                          token_bank;
  logic                                data_valid;
  logic                                data_last;
  logic [1:0]                          data_bank;

  // ==========================================================================
  // Window arithmetic
  // ==========================================================================

  // Offsets count from the trigger frame and window ends are exclusive. The
  // first stage loads while the ring is frozen and the trigger pointer is
  // latched, and holds still from then on, so later stages read it freely.
  // window_stage marks the stages filled from those inputs.
  // Both counts wrap at 4,096, so their distance is taken at their own
  // width. It stays under 2,048 frames and is therefore never negative.
  always_ff @(posedge clk) begin
    if (freeze & trigger_valid) begin
      trailing      <= SUM_BITS'(OFFSET_BITS'(frame_count - trigger_count));
      capture_low   <= trigger_wrapped ? -DEPTH : -SUM_BITS'(trigger_count[RING_ADDRESS_BITS-1:0]);
      requested     <= length > LENGTH_BITS'(RING_DEPTH) ? DEPTH : SUM_BITS'(length);
      requested_low <= -SUM_BITS'(pre);
    end
  end

  always_ff @(posedge clk) begin
    ring_low      <= trailing - DEPTH;
    requested_end <= requested + requested_low;
  end

  always_ff @(posedge clk) begin
    held_low   <= ring_low > capture_low ? ring_low : capture_low;
    window_end <= requested_end < trailing ? requested_end : trailing;
  end

  always_ff @(posedge clk) begin
    window_start <= requested_low > held_low ? requested_low : held_low;
  end

  assign window_span = window_end - window_start;

  always_ff @(posedge clk) begin
    if (rst | arm) begin
      window_stage  <= '0;
      window_length <= '0;
      window_offset <= '0;
    end else begin
      window_stage <= {window_stage[3:0], freeze & trigger_valid};
      if (window_stage[3]) begin
        window_length <= window_span > 0 ? LENGTH_BITS'(window_span) : '0;
        window_offset <= OFFSET_BITS'(window_start);
      end
    end
    start_address <= trigger_count[RING_ADDRESS_BITS-1:0] + RING_ADDRESS_BITS'(window_start);
  end

  assign window_ready = window_stage[4];

  // ==========================================================================
  // Read control
  // ==========================================================================

  // A stream_start that arrives before the arithmetic has settled waits for it.
  assign begin_read = (start | pending) & window_ready;

  // Every frame read reserves the three words that it can produce at most,
  // and the compressor refunds what it did not use. One word is reserved
  // for the padded last word of the window.
  assign issue        = active & more & room;
  assign read_enable  = issue;
  assign next_address = read_address + 1'b1;

  always_ff @(posedge clk) begin
    if (rst | arm) begin
      pending <= 1'b0;
      active  <= 1'b0;
    end else begin
      pending <= (start | pending) & !window_ready;
      active  <= begin_read | (active & !start);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_read) begin
      read_address <= start_address;
      remaining    <= window_length;
      more         <= window_length != '0;
    end else if (issue) begin
      read_address <= next_address;
      remaining    <= remaining - 1'b1;
      more         <= remaining != LENGTH_BITS'(1);
    end
  end

  // Both sums are formed ahead of the issue decision, which only selects.
  // room is judged on the count before this cycle's returns, which only
  // makes it later by a cycle.
  assign returned      = 3'(refund) + 3'(credit);
  assign credits_kept  = credits + CREDIT_BITS'(returned);
  assign credits_taken = credits + (CREDIT_BITS'(returned) - CREDIT_BITS'(STREAM_WORDS));

  always_ff @(posedge clk) begin
    if (rst | start) begin
      credits <= CREDIT_START;
      room    <= 1'b1;
    end else begin
      credits <= issue ? credits_taken : credits_kept;
      room    <= issue ? credits >= CREDIT_BITS'(2 * STREAM_WORDS) : credits >= CREDIT_BITS'(STREAM_WORDS);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A window of length 0 sends a last token without a frame.
  // A start drops the frames of the window before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      token_last  <= 1'b0;
    end else begin
      token_valid <= issue & !start;
      token_last  <= issue & !start ? remaining == LENGTH_BITS'(1) : begin_read & window_length == '0;
    end
    if (rst | start) begin
      data_valid  <= 1'b0;
      data_last   <= 1'b0;
      frame_valid <= 1'b0;
      frame_last  <= 1'b0;
    end else begin
      data_valid  <= token_valid;
      data_last   <= token_last;
      frame_valid <= data_valid;
      frame_last  <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    token_bank <= read_address[1:0];
    data_bank  <= token_bank;
    if (data_valid) begin
      frame <= read_data[data_bank];
    end
  end

endmodule
