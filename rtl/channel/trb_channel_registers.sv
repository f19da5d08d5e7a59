// ============================================================================
// trb_channel_registers.sv  Channel configuration and status registers
// ============================================================================

module trb_channel_registers
  import trb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  cfg_valid,
  input  logic                                  cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]           cfg_addr,
  input  logic [WORD_BITS-1:0]                  cfg_wdata,
  output logic                                  cfg_rvalid,
  output logic [WORD_BITS-1:0]                  cfg_rdata,

  output logic [PRE_BITS-1:0]                   pre,
  output logic [LENGTH_BITS-1:0]                length,
  output logic [COMPARATORS-1:0]                half,
  output logic [COMPARATORS-1:0][HALF_BITS-1:0] value,
  output logic [COMPARATORS-1:0][HALF_BITS-1:0] mask,

  input  logic [LENGTH_BITS-1:0]                window_length,
  input  logic [OFFSET_BITS-1:0]                window_offset,
  input  logic [RING_ADDRESS_BITS-1:0]          trigger_address,
  input  logic [COUNTER_BITS-1:0]               frame_count,
  input  logic [LOST_BITS-1:0]                  lost_frames,
  input  logic [COUNTER_BITS-1:0]               readout_cycles,
  input  logic [COUNTER_BITS-1:0]               readout_frames
);

  localparam int SLOT_BITS = 5;

  logic                          access_valid;
  logic                          access_write;
  logic [CFG_ADDRESS_BITS-1:0]   access_address;
  logic [WORD_BITS-1:0]          access_data;

  logic                          read_valid;
  logic [CFG_ADDRESS_BITS-1:0]   read_address;
  logic                          select_valid;
  logic                          select_status;
  logic                          select_value;
  logic                          select_mask;
  logic [WORD_BITS-1:0]          status_word;
  logic [WORD_BITS-1:0]          value_word;
  logic [WORD_BITS-1:0]          mask_word;
  logic [WORD_BITS-1:0]          status_held;
  logic [WORD_BITS-1:0]          value_held;
  logic [WORD_BITS-1:0]          mask_held;
  logic                          result_valid;
  logic [WORD_BITS-1:0]          result;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
    access_write   <= cfg_write;
    access_address <= cfg_addr;
    access_data    <= cfg_wdata;
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pre    <= '0;
      length <= '0;
      half   <= '0;
    end else if (access_valid & access_write) begin
      if (access_address == REG_WINDOW) begin
        pre    <= access_data[WINDOW_PRE_LSB +: PRE_BITS];
        length <= access_data[WINDOW_LENGTH_LSB +: LENGTH_BITS];
      end
      if (access_address == REG_HALF_SELECT) begin
        half <= access_data[COMPARATORS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COMPARATORS; c++) begin
      if (rst) begin
        value[c] <= '0;
        mask[c]  <= '0;
      end else if (access_valid & access_write) begin
        if (access_address == REG_COMPARE_VALUE + CFG_ADDRESS_BITS'(c)) begin
          value[c] <= access_data;
        end
        if (access_address == REG_COMPARE_MASK + CFG_ADDRESS_BITS'(c)) begin
          mask[c] <= access_data;
        end
      end
    end
  end

  // ==========================================================================
  // Reads, answered four cycles after the input register
  // ==========================================================================

  // address
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid & !access_write;
    end
    read_address <= access_address;
  end

  // word within each group
  always_comb begin
    status_word = '0;
    case (read_address[2:0])
      REG_CH_STATUS[2:0]: begin
        status_word[STATUS_LENGTH_LSB  +: LENGTH_BITS]       = window_length;
        status_word[STATUS_OFFSET_LSB  +: OFFSET_BITS]       = window_offset;
        status_word[STATUS_TRIGGER_LSB +: RING_ADDRESS_BITS] = trigger_address;
        status_word[STATUS_POINTER_LSB +: RING_ADDRESS_BITS] = frame_count[RING_ADDRESS_BITS-1:0];
      end
      REG_WINDOW[2:0]: begin
        status_word[WINDOW_PRE_LSB    +: PRE_BITS]    = pre;
        status_word[WINDOW_LENGTH_LSB +: LENGTH_BITS] = length;
      end
      REG_HALF_SELECT[2:0]:    status_word = WORD_BITS'(half);
      REG_CAPTURE_FRAMES[2:0]: status_word = WORD_BITS'(frame_count);
      REG_LOST_FRAMES[2:0]:    status_word = WORD_BITS'(lost_frames);
      REG_READOUT_CYCLES[2:0]: status_word = WORD_BITS'(readout_cycles);
      REG_READOUT_FRAMES[2:0]: status_word = WORD_BITS'(readout_frames);
      default:                 status_word = '0;
    endcase

    value_word = '0;
    mask_word  = '0;
    for (int c = 0; c < COMPARATORS; c++) begin
      if (read_address[SLOT_BITS-1:0] == SLOT_BITS'(c)) begin
        value_word = value[c];
        mask_word  = mask[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_status <= read_address[CFG_ADDRESS_BITS-1:3] == '0;
    select_value  <= read_address[CFG_ADDRESS_BITS-1:SLOT_BITS] == REG_COMPARE_VALUE[CFG_ADDRESS_BITS-1:SLOT_BITS];
    select_mask   <= read_address[CFG_ADDRESS_BITS-1:SLOT_BITS] == REG_COMPARE_MASK[CFG_ADDRESS_BITS-1:SLOT_BITS];
    status_held   <= status_word;
    value_held    <= value_word;
    mask_held     <= mask_word;
  end

  // group select
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= select_valid;
    end
    result <= ({WORD_BITS{select_status}} & status_held)
            | ({WORD_BITS{select_value}}  & value_held)
            | ({WORD_BITS{select_mask}}   & mask_held);
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= result_valid;
      cfg_rdata  <= result;
    end
  end

endmodule
