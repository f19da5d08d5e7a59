// ============================================================================
// trb_registers.sv  Top register file and commands
// ============================================================================

module trb_registers
  import trb_pkg::*;
  import trb_top_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  input  logic                                     register_write,
  input  logic [CFG_ADDRESS_BITS-1:0]              register_address,
  input  logic [WORD_BITS-1:0]                     register_wdata,
  output logic [WORD_BITS-1:0]                     register_rdata,

  input  logic                                     bad_opcode,
  input  logic                                     config_ignored,
  output logic                                     config_open,

  input  logic [2:0]                               unit_state,
  input  logic [STATE_BITS-1:0]                    sequencer_state,
  input  logic [COUNTERS-1:0][COUNTER_BITS-1:0]    counter_value,

  output logic                                     arm_command,
  output logic                                     force_fire_command,

  output logic [CHANNELS-1:0]                      channel_enable,
  output logic [POST_COUNT_BITS-1:0]               post_count,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0]    counter_limit,
  output logic [STATES-1:0][STATE_CONTROL_BITS-1:0] state_control,
  output logic [STATES-1:0][MATCHES-1:0]           state_match
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic write_control;
  logic write_status;
  logic write_post_count;
  logic write_counter_limit;
  logic write_state_control;
  logic write_state_match;
  logic write_config;

  assign write_control       = register_write & (register_address == REG_CONTROL);
  assign write_status        = register_write & (register_address == REG_STATUS);
  assign write_post_count    = register_write & (register_address == REG_POST_COUNT);
  assign write_counter_limit = register_write & (register_address[7:2] == REG_COUNTER_LIMIT[7:2]);
  assign write_state_control = register_write & (register_address[7:3] == REG_STATE_CONTROL[7:3]);
  assign write_state_match   = register_write & (register_address[7:3] == REG_STATE_MATCH[7:3]);
  assign write_config        = write_post_count | write_counter_limit | write_state_control | write_state_match;

  assign config_open = (unit_state == UNIT_IDLE) | (unit_state == UNIT_DONE);

  // ==========================================================================
  // Commands
  // ==========================================================================

  assign arm_command        = write_control & register_wdata[CONTROL_ARM_BIT] & config_open;
  assign force_fire_command = write_control & register_wdata[CONTROL_FORCE_FIRE_BIT];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_enable <= '0;
      post_count     <= '0;
      counter_limit  <= '0;
      state_control  <= '0;
      state_match    <= '0;
    end else if (config_open) begin
      if (write_control) begin
        channel_enable <= register_wdata[CHANNELS-1:0];
      end
      if (write_post_count) begin
        post_count <= register_wdata[POST_COUNT_BITS-1:0];
      end
      if (write_counter_limit) begin
        counter_limit[register_address[1:0]] <= register_wdata[COUNTER_BITS-1:0];
      end
      if (write_state_control) begin
        state_control[register_address[2:0]] <= register_wdata[STATE_CONTROL_BITS-1:0];
      end
      if (write_state_match) begin
        state_match[register_address[2:0]] <= register_wdata[MATCHES-1:0];
      end
    end
  end

  // ==========================================================================
  // Status flags
  // ==========================================================================

  logic config_ignored_flag;
  logic arm_ignored_flag;
  logic bad_opcode_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ignored_flag <= 1'b0;
      arm_ignored_flag    <= 1'b0;
      bad_opcode_flag     <= 1'b0;
    end else begin
      if (config_ignored | (write_config & !config_open)) begin
        config_ignored_flag <= 1'b1;
      end else if (write_status & register_wdata[STATUS_CFG_IGNORED_BIT]) begin
        config_ignored_flag <= 1'b0;
      end
      if (write_control & register_wdata[CONTROL_ARM_BIT] & !config_open) begin
        arm_ignored_flag <= 1'b1;
      end else if (write_status & register_wdata[STATUS_ARM_IGNORED_BIT]) begin
        arm_ignored_flag <= 1'b0;
      end
      if (bad_opcode) begin
        bad_opcode_flag <= 1'b1;
      end else if (write_status & register_wdata[STATUS_BAD_OPCODE_BIT]) begin
        bad_opcode_flag <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [WORD_BITS-1:0] status_word;

  always_comb begin
    status_word                          = '0;
    status_word[2:0]                     = unit_state;
    status_word[6:4]                     = sequencer_state;
    status_word[STATUS_CFG_IGNORED_BIT]  = config_ignored_flag;
    status_word[STATUS_ARM_IGNORED_BIT]  = arm_ignored_flag;
    status_word[STATUS_BAD_OPCODE_BIT]   = bad_opcode_flag;
  end

  always_comb begin
    register_rdata = '0;
    case (register_address[7:2])
      6'h00: begin
        case (register_address[1:0])
          2'd0:    register_rdata = {ID_CODE, ID_VERSION, 8'(COMPARATORS), 32'd0};
          2'd1:    register_rdata = WORD_BITS'(channel_enable);
          2'd2:    register_rdata = status_word;
          default: register_rdata = WORD_BITS'(post_count);
        endcase
      end
      6'h02:   register_rdata = WORD_BITS'(counter_limit[register_address[1:0]]);
      6'h03:   register_rdata = WORD_BITS'(counter_value[register_address[1:0]]);
      6'h04,
      6'h05:   register_rdata = WORD_BITS'(state_control[register_address[2:0]]);
      6'h06,
      6'h07:   register_rdata = WORD_BITS'(state_match[register_address[2:0]]);
      default: register_rdata = '0;
    endcase
  end

endmodule
