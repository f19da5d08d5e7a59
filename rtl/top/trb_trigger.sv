// ============================================================================
// trb_trigger.sv  Unit state, trigger sequencer and freeze
// ============================================================================

module trb_trigger
  import trb_pkg::*;
  import trb_top_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  input  logic                                      arm_command,
  input  logic                                      force_fire_command,
  input  logic                                      readout_finished,

  input  logic [CHANNELS-1:0]                       channel_enable,
  input  logic [POST_COUNT_BITS-1:0]                post_count,
  input  logic [COUNTERS-1:0][COUNTER_BITS-1:0]     counter_limit,
  input  logic [STATES-1:0][STATE_CONTROL_BITS-1:0] state_control,
  input  logic [STATES-1:0][MATCHES-1:0]            state_match,

  input  logic [MATCHES-1:0]                        trig_match,

  output logic [2:0]                                unit_state,
  output logic [STATE_BITS-1:0]                     sequencer_state,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0]     counter_value,
  output logic                                      arm_window,
  output logic                                      command_busy,

  output logic                                      trig_arm,
  output logic                                      trig_fire,
  output logic                                      trig_freeze,
  output logic [CHANNELS-1:0]                       trig_capture
);

  // ==========================================================================
  // Match boundary register
  // ==========================================================================

  logic [MATCHES-1:0] match_boundary;

  always_ff @(posedge clk) begin
    match_boundary <= trig_match;
  end

  // ==========================================================================
  // Arm sequence
  // ==========================================================================

  // The arm reaches the partitions two cycles after the command, once the
  // gate of every partition is open. The sequencer starts with it.
  logic [1:0] arm_delay;
  logic       arm_start;
  logic       arm_pending;
  logic       run;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_delay <= '0;
    end else begin
      arm_delay <= {arm_delay[0], arm_command};
    end
  end

  assign arm_start   = arm_delay[1];
  assign arm_pending = arm_delay[0] | arm_delay[1];
  assign run         = (unit_state == UNIT_ARMED) & !arm_pending;

  // ==========================================================================
  // Counter limits
  // ==========================================================================

  logic [COUNTERS-1:0] counter_reach;
  logic [COUNTERS-1:0] limit_one;
  logic [COUNTERS-1:0] limit_two;
  logic [COUNTERS-1:0] limit_small;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_limit
    assign limit_one[counter]   = (counter_limit[counter] == COUNTER_BITS'(1));
    assign limit_two[counter]   = (counter_limit[counter] == COUNTER_BITS'(2));
    assign limit_small[counter] = (counter_limit[counter][COUNTER_BITS-1:1] == '0);
  end

  // ==========================================================================
  // Outcome of every state
  // ==========================================================================

  // Each state's outcome is computed in parallel and the current state picks
  // one at the end, so the decision path holds only the match reduction and
  // a one-hot select. A disabled channel captures nothing, so its matches
  // count as 0.
  logic [STATES-1:0] state_advance;
  logic [STATES-1:0] state_fail;
  logic [STATES-1:0] state_increment;

  for (genvar state = 0; state < STATES; state++) begin : gen_state
    logic [STATE_CONTROL_BITS-1:0] setting;
    logic [1:0]                    counter_select;
    logic [1:0]                    mode;
    logic [CHANNELS-1:0]           channel_any;
    logic [CHANNELS-1:0]           channel_all;
    logic                          condition;
    logic                          reach;

    assign setting        = state_control[state];
    assign counter_select = setting[STATE_COUNTER_LSB +: 2];
    assign mode           = setting[STATE_MODE_LSB +: 2];
    assign reach          = counter_reach[counter_select];

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
      logic [COMPARATORS-1:0] match;
      logic [COMPARATORS-1:0] select;

      assign match                = match_boundary[channel*COMPARATORS +: COMPARATORS];
      assign select               = state_match[state][channel*COMPARATORS +: COMPARATORS];
      assign channel_any[channel] = channel_enable[channel] & |(match & select);
      assign channel_all[channel] = channel_enable[channel] ? &(match | ~select) : (select == '0);
    end

    assign condition = setting[STATE_COMBINE_BIT] ? &channel_all : |channel_any;

    always_comb begin
      state_advance[state]   = condition;
      state_fail[state]      = 1'b0;
      state_increment[state] = 1'b0;
      case (mode)
        MODE_EVENTS: begin
          state_advance[state]   = condition & (reach | limit_small[counter_select]);
          state_increment[state] = condition;
        end
        MODE_TIMEOUT: begin
          state_fail[state]      = !condition & reach;
          state_increment[state] = !condition;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Current state
  // ==========================================================================

  logic [STATES-1:0]             state_onehot;
  logic [STATE_CONTROL_BITS-1:0] control;
  logic [STATE_BITS-1:0]         next_field;
  logic [STATE_BITS-1:0]         fail_field;
  logic [1:0]                    counter_select;
  logic [STATE_CONTROL_BITS-1:0] next_control;
  logic [STATE_CONTROL_BITS-1:0] fail_control;
  logic                          advance;
  logic                          fail;
  logic                          increment;
  logic                          fire_next;
  logic                          force_pending;

  assign control        = state_control[sequencer_state];
  assign next_field     = control[STATE_NEXT_LSB +: STATE_BITS];
  assign fail_field     = control[STATE_FAIL_LSB +: STATE_BITS];
  assign counter_select = control[STATE_COUNTER_LSB +: 2];
  assign next_control   = state_control[next_field];
  assign fail_control   = state_control[fail_field];

  assign advance   = |(state_onehot & state_advance);
  assign fail      = |(state_onehot & state_fail);
  assign increment = |(state_onehot & state_increment);
  assign fire_next = run & ((advance & control[STATE_FIRE_BIT]) | force_pending);

  always_ff @(posedge clk) begin
    if (rst | arm_start) begin
      sequencer_state <= '0;
      state_onehot    <= STATES'(1);
    end else if (run & advance) begin
      sequencer_state <= next_field;
      state_onehot    <= STATES'(1) << next_field;
    end else if (run & fail) begin
      sequencer_state <= fail_field;
      state_onehot    <= STATES'(1) << fail_field;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // counter_reach[n] is 1 when the next count makes counter n equal to its
  // limit, so the decision never waits for a 32-bit increment. The counter
  // itself applies each decision one cycle later, which keeps its 32 flops
  // off the decision path. A read of COUNTER_VALUE can therefore trail the
  // sequencer by one cycle.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
    logic [COUNTER_BITS-1:0] value;
    logic [COUNTER_BITS-1:0] limit;
    logic                    clear;
    logic                    count;
    logic                    pending_clear;
    logic                    pending_count;
    logic                    reach_plus_two;
    logic                    reach_plus_three;
    logic                    reach_after_count;

    assign value = counter_value[counter];
    assign limit = counter_limit[counter];

    // An entry with CLEAR wins over an increment in the same cycle
    assign clear = (advance & next_control[STATE_CLEAR_BIT] & (next_control[STATE_COUNTER_LSB +: 2] == 2'(counter)))
                 | (fail & fail_control[STATE_CLEAR_BIT] & (fail_control[STATE_COUNTER_LSB +: 2] == 2'(counter)));
    assign count = increment & (counter_select == 2'(counter));

    // Whether the count after next reaches the limit, seen from the value
    // before and after the pending decision, with the counter stopping at
    // all ones
    assign reach_plus_two   = (&value[COUNTER_BITS-1:1]) ? (&limit) : (value + COUNTER_BITS'(2) == limit);
    assign reach_plus_three = ((&value[COUNTER_BITS-1:2]) & (|value[1:0])) ? (&limit) : (value + COUNTER_BITS'(3) == limit);

    always_comb begin
      if (pending_clear) begin
        reach_after_count = limit_two[counter];
      end else if (pending_count) begin
        reach_after_count = reach_plus_three;
      end else begin
        reach_after_count = reach_plus_two;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        counter_value[counter] <= '0;
        counter_reach[counter] <= 1'b0;
        pending_clear          <= 1'b0;
        pending_count          <= 1'b0;
      end else if (arm_start) begin
        counter_value[counter] <= '0;
        counter_reach[counter] <= limit_one[counter];
        pending_clear          <= 1'b0;
        pending_count          <= 1'b0;
      end else begin
        if (pending_clear) begin
          counter_value[counter] <= '0;
        end else if (pending_count & !(&value)) begin
          counter_value[counter] <= value + 1'b1;
        end
        pending_clear <= run & clear;
        pending_count <= run & count & !clear;
        if (run & clear) begin
          counter_reach[counter] <= limit_one[counter];
        end else if (run & count) begin
          counter_reach[counter] <= reach_after_count;
        end
      end
    end
  end

  // ==========================================================================
  // Fire and force fire
  // ==========================================================================

  logic fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      force_pending <= 1'b0;
    end else if (arm_command) begin
      force_pending <= force_fire_command;
    end else if (fire_next | (unit_state != UNIT_ARMED)) begin
      force_pending <= 1'b0;
    end else if (force_fire_command) begin
      force_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire <= 1'b0;
    end else begin
      fire <= fire_next;
    end
  end

  // ==========================================================================
  // Post-trigger count and freeze
  // ==========================================================================

  logic                       post_active;
  logic [POST_COUNT_BITS-1:0] post_remaining;
  logic                       freeze_start;

  assign freeze_start = (fire & (post_count == '0))
                      | (post_active & (post_remaining == POST_COUNT_BITS'(1)));

  always_ff @(posedge clk) begin
    if (rst | arm_start) begin
      post_active    <= 1'b0;
      post_remaining <= '0;
    end else if (fire) begin
      post_active    <= (post_count != '0);
      post_remaining <= post_count;
    end else if (post_active) begin
      post_active    <= (post_remaining != POST_COUNT_BITS'(1));
      post_remaining <= post_remaining - 1'b1;
    end
  end

  // ==========================================================================
  // Unit state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_state <= UNIT_IDLE;
    end else if (arm_command) begin
      unit_state <= UNIT_ARMED;
    end else begin
      case (unit_state)
        UNIT_ARMED: begin
          if (fire_next) begin
            unit_state <= UNIT_FIRED;
          end
        end
        UNIT_FIRED: begin
          if (freeze_start) begin
            unit_state <= UNIT_READOUT;
          end
        end
        UNIT_READOUT: begin
          if (readout_finished) begin
            unit_state <= UNIT_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Partition controls
  // ==========================================================================

  // These registers drive the partitions directly, at edge 3 of the trigger
  // loop, and every partition registers them at edge 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      trig_arm     <= 1'b0;
      trig_fire    <= 1'b0;
      trig_freeze  <= 1'b0;
      trig_capture <= '0;
    end else begin
      trig_arm     <= arm_start;
      trig_fire    <= fire;
      trig_freeze  <= !arm_start & (trig_freeze | freeze_start);
      trig_capture <= channel_enable & {CHANNELS{arm_start | (|trig_capture & !freeze_start)}};
    end
  end

  assign arm_window = arm_pending | trig_arm;

  // A command from CONTROL has taken every effect once this falls
  assign command_busy = arm_command | force_fire_command | arm_window | force_pending;

endmodule
