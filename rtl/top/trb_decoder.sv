// ============================================================================
// trb_decoder.sv  Inbound packet decoder and configuration bus
// ============================================================================

module trb_decoder
  import trb_pkg::*;
  import trb_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                readout_clk,
  input  logic                                rst,
  input  logic                                link_rst,

  input  logic                                in_valid,
  input  logic [WORD_BITS-1:0]                in_data,
  output logic                                in_ready,

  output logic                                register_write,
  output logic [CFG_ADDRESS_BITS-1:0]         register_address,
  output logic [WORD_BITS-1:0]                register_wdata,
  input  logic [WORD_BITS-1:0]                register_rdata,
  input  logic                                config_open,
  output logic                                bad_opcode,
  output logic                                config_ignored,

  output logic [CHANNELS-1:0]                 cfg_valid,
  output logic                                cfg_write,
  output logic [CFG_ADDRESS_BITS-1:0]         cfg_addr,
  output logic [WORD_BITS-1:0]                cfg_wdata,
  input  logic [CHANNELS-1:0]                 cfg_rvalid,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]  cfg_rdata,
  output logic [CHANNELS-1:0]                 config_access,

  output logic                                response_valid,
  output logic [3:0]                          response_target,
  output logic [CFG_ADDRESS_BITS-1:0]         response_address,
  output logic [WORD_BITS-1:0]                response_data,
  input  logic                                response_take,
  input  logic                                readout_clock_on,
  input  logic [CHANNELS-1:0]                 channel_gate_enable,
  input  logic                                command_busy,
  output logic                                read_pending
);

  // ==========================================================================
  // Read return boundary registers
  // ==========================================================================

  // These sit behind the readout gate, which every channel read holds open
  logic [CHANNELS-1:0]                rvalid_boundary;
  logic [CHANNELS-1:0][WORD_BITS-1:0] rdata_boundary;

  always_ff @(posedge readout_clk) begin
    rvalid_boundary <= cfg_rvalid;
    rdata_boundary  <= cfg_rdata;
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    EXECUTE,
    OPEN,
    ISSUE,
    WAIT_READ,
    SETTLE
  } decoder_state_t;

  decoder_state_t          state;
  logic [3:0]              target;
  logic                    is_write;
  logic [1:0]              open_count;
  logic [1:0]              channel;
  logic                    target_channel;
  logic                    target_top;
  logic                    channel_config_address;
  logic                    slot_free;
  logic                    response_done;

  assign channel        = target[1:0];
  assign target_channel = (target < TARGET_TOP);
  assign target_top     = (target == TARGET_TOP);

  // Writes the partition would ignore in any state do not raise CFG_IGNORED
  assign channel_config_address = (cfg_addr == REG_WINDOW)
                                | (cfg_addr == REG_HALF_SELECT)
                                | ((cfg_addr[7:4] == REG_COMPARE_VALUE[7:4]) & ({1'b0, cfg_addr[3:0]} < 5'(COMPARATORS)))
                                | ((cfg_addr[7:4] == REG_COMPARE_MASK[7:4]) & ({1'b0, cfg_addr[3:0]} < 5'(COMPARATORS)));

  // A channel is accessed at once when its gate has already been open for
  // two cycles, otherwise the decoder opens it and waits.
  logic [CHANNELS-1:0] gate_enable_previous;
  logic [CHANNELS-1:0] gate_settled;

  always_ff @(posedge clk) begin
    gate_enable_previous <= channel_gate_enable;
  end

  assign gate_settled = channel_gate_enable & gate_enable_previous;

  assign response_done = response_take & readout_clock_on;
  assign slot_free     = !response_valid;

  assign in_ready = !link_rst & ((state == HEADER) | (state == DATA));

  // ==========================================================================
  // Decoder
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (link_rst) begin
      state          <= HEADER;
      target         <= '0;
      is_write       <= 1'b0;
      open_count     <= '0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      cfg_valid      <= '0;
      register_write <= 1'b0;
      bad_opcode     <= 1'b0;
      config_ignored <= 1'b0;
    end else begin
      cfg_valid      <= '0;
      register_write <= 1'b0;
      bad_opcode     <= 1'b0;
      config_ignored <= 1'b0;
      case (state)
        HEADER: begin
          if (in_valid) begin
            target   <= in_data[TARGET_MSB:TARGET_LSB];
            cfg_addr <= in_data[ADDRESS_MSB:ADDRESS_LSB];
            is_write <= (in_data[OPCODE_MSB:OPCODE_LSB] == OPCODE_WRITE);
            if (in_data[OPCODE_MSB:OPCODE_LSB] == OPCODE_WRITE) begin
              state <= DATA;
            end else if (in_data[OPCODE_MSB:OPCODE_LSB] == OPCODE_READ) begin
              state <= EXECUTE;
            end else begin
              bad_opcode <= 1'b1;
            end
          end
        end
        DATA: begin
          if (in_valid) begin
            cfg_wdata <= in_data;
            if (target_top & (cfg_addr == REG_CONTROL)) begin
              register_write <= 1'b1;
              state          <= SETTLE;
            end else if (target_top) begin
              register_write <= 1'b1;
              state          <= HEADER;
            end else if (target_channel & config_open & gate_settled[channel]) begin
              cfg_valid[channel] <= 1'b1;
              state              <= HEADER;
            end else if (target_channel & config_open) begin
              open_count <= '0;
              state      <= OPEN;
            end else begin
              config_ignored <= target_channel & channel_config_address;
              state          <= HEADER;
            end
          end
        end
        EXECUTE: begin
          if (slot_free) begin
            if (target_channel & gate_settled[channel]) begin
              cfg_valid[channel] <= 1'b1;
              state              <= WAIT_READ;
            end else if (target_channel) begin
              open_count <= '0;
              state      <= OPEN;
            end else begin
              state <= HEADER;
            end
          end
        end
        OPEN: begin
          open_count <= open_count + 1'b1;
          if (open_count == 2'(CONFIG_OPEN_WAIT - 1)) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          cfg_valid[channel] <= 1'b1;
          if (is_write) begin
            state <= HEADER;
          end else begin
            state <= WAIT_READ;
          end
        end
        WAIT_READ: begin
          if (rvalid_boundary[channel]) begin
            state <= HEADER;
          end
        end
        // The sequencer applies ARM and FORCE_FIRE a few cycles after the
        // write, so the next packet waits until they have taken effect.
        SETTLE: begin
          if (!command_busy) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  assign cfg_write        = is_write;
  assign register_address = cfg_addr;
  assign register_wdata   = cfg_wdata;

  // ==========================================================================
  // Response slot
  // ==========================================================================

  // Holds one read response until the packetizer sends it, so a read is
  // answered before the next packet is decoded.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      response_valid   <= 1'b0;
      response_target  <= '0;
      response_address <= '0;
      response_data    <= '0;
    end else if ((state == EXECUTE) & slot_free & !target_channel) begin
      response_valid   <= 1'b1;
      response_target  <= target;
      response_address <= cfg_addr;
      response_data    <= target_top ? register_rdata : '0;
    end else if ((state == WAIT_READ) & rvalid_boundary[channel]) begin
      response_valid   <= 1'b1;
      response_target  <= target;
      response_address <= cfg_addr;
      response_data    <= rdata_boundary[channel];
    end else if (response_done) begin
      response_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Gate requests
  // ==========================================================================

  // A channel gate is requested while an access to it runs, and held a few
  // cycles after it, also across a host reset, because the partition still
  // completes an access that was issued.
  localparam int HOLD_BITS = $clog2(CONFIG_HOLD + 1);

  logic                                channel_busy;
  logic [CHANNELS-1:0][HOLD_BITS-1:0] hold_count;

  assign channel_busy = target_channel & (state != HEADER);

  for (genvar index = 0; index < CHANNELS; index++) begin : gen_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_count[index] <= '0;
      end else if (channel_busy & (channel == 2'(index))) begin
        hold_count[index] <= HOLD_BITS'(CONFIG_HOLD);
      end else if (hold_count[index] != '0) begin
        hold_count[index] <= hold_count[index] - 1'b1;
      end
    end

    assign config_access[index] = (channel_busy & (channel == 2'(index))) | (hold_count[index] != '0);
  end

  assign read_pending = response_valid | (channel_busy & !is_write);

endmodule
