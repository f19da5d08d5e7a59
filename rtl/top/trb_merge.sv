// ============================================================================
// trb_merge.sv  Channel order, stream input and staging writes
// ============================================================================

module trb_merge
  import trb_pkg::*;
  import trb_top_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst,

  input  logic [2:0]                                         unit_state,
  input  logic [CHANNELS-1:0]                                channel_enable,

  input  logic [CHANNELS-1:0]                                stream_valid,
  input  logic [CHANNELS-1:0][1:0]                           stream_count,
  input  logic [CHANNELS-1:0][STREAM_WORDS*WORD_BITS-1:0]    stream_data,
  input  logic [CHANNELS-1:0]                                stream_done,
  input  logic [CHANNELS-1:0][LENGTH_BITS-1:0]               stream_length,
  input  logic [CHANNELS-1:0][OFFSET_BITS-1:0]               stream_offset,
  output logic [CHANNELS-1:0]                                stream_start,
  output logic [CHANNELS-1:0]                                stream_credit,

  output logic [STAGE_BANKS-1:0]                             bank_write,
  output logic [STAGE_BANKS-1:0][STAGE_ROW_BITS-1:0]         bank_write_row,
  output logic [STAGE_BANKS-1:0][WORD_BITS-1:0]              bank_write_data,

  output logic                                               stream_begin,
  output logic [1:0]                                         active_channel,
  output logic [LENGTH_BITS-1:0]                             active_length,
  output logic [OFFSET_BITS-1:0]                             active_offset,
  output logic [STREAM_WORD_BITS-1:0]                        written_words,
  output logic                                               stream_ended,
  input  logic                                               credit_return,
  input  logic                                               stream_finished,
  input  logic                                               trace_idle,
  input  logic                                               host_out_drained,
  output logic                                               readout_finished
);

  // ==========================================================================
  // Stream boundary registers
  // ==========================================================================

  logic [CHANNELS-1:0]                             valid_boundary;
  logic [CHANNELS-1:0][1:0]                        count_boundary;
  logic [CHANNELS-1:0][STREAM_WORDS*WORD_BITS-1:0] data_boundary;
  logic [CHANNELS-1:0]                             done_boundary;
  logic [CHANNELS-1:0][LENGTH_BITS-1:0]            length_boundary;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0]            offset_boundary;

  always_ff @(posedge clk) begin
    valid_boundary  <= stream_valid;
    count_boundary  <= stream_count;
    data_boundary   <= stream_data;
    done_boundary   <= stream_done;
    length_boundary <= stream_length;
    offset_boundary <= stream_offset;
  end

  // ==========================================================================
  // Channel order
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    START,
    STREAM,
    FINISH
  } merge_state_t;

  merge_state_t                                state;
  logic                                        unit_readout;
  logic [CHANNELS-1:0]                         later_enabled;
  logic [1:0]                                  first_channel;
  logic [1:0]                                  next_channel;
  logic [$clog2(STREAM_BLANK+1)-1:0]           blank_count;

  assign unit_readout = (unit_state == UNIT_READOUT);

  always_comb begin
    later_enabled = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      later_enabled[index] = channel_enable[index] & (2'(index) > active_channel);
    end
  end

  always_comb begin
    first_channel = '0;
    next_channel  = '0;
    for (int index = CHANNELS - 1; index >= 0; index--) begin
      if (channel_enable[index]) begin
        first_channel = 2'(index);
      end
      if (later_enabled[index]) begin
        next_channel = 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | !unit_readout) begin
      state            <= IDLE;
      active_channel   <= '0;
      readout_finished <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          active_channel <= first_channel;
          if (|channel_enable) begin
            state <= START;
          end else begin
            state <= FINISH;
          end
        end
        START: begin
          state <= STREAM;
        end
        STREAM: begin
          if (stream_finished) begin
            active_channel <= next_channel;
            if (|later_enabled) begin
              state <= START;
            end else begin
              state <= FINISH;
            end
          end
        end
        // The readout lasts until the host has taken its last trace word, so
        // a host reset before then restarts it. Read responses behind that
        // word do not hold it.
        default: begin
          readout_finished <= trace_idle & host_out_drained;
        end
      endcase
    end
  end

  assign stream_begin = (state == START);

  // ==========================================================================
  // Partition handshake
  // ==========================================================================

  // A restarted channel can still deliver words of its previous pass until
  // it has seen stream_start, so the inputs are ignored for that round trip.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_start  <= '0;
      stream_credit <= '0;
      blank_count   <= '0;
    end else begin
      stream_start  <= stream_begin ? (CHANNELS'(1) << active_channel) : '0;
      stream_credit <= credit_return ? (CHANNELS'(1) << active_channel) : '0;
      if (stream_begin) begin
        blank_count <= ($clog2(STREAM_BLANK+1))'(STREAM_BLANK);
      end else if (blank_count != '0) begin
        blank_count <= blank_count - 1'b1;
      end
    end
  end

  assign active_length = length_boundary[active_channel];
  assign active_offset = offset_boundary[active_channel];

  // ==========================================================================
  // Staging writes
  // ==========================================================================

  // Word n of the staging ring goes to bank n mod 4, so up to three words of
  // one cycle always land in different banks.
  logic                                 accept;
  logic                                 select_valid;
  logic [1:0]                           select_count;
  logic [STREAM_WORDS*WORD_BITS-1:0]    select_data;
  logic [STAGE_POINTER_BITS-1:0]        write_pointer;
  logic [1:0]                           bank_offset;

  assign accept       = (state == STREAM) & (blank_count == '0);
  assign select_valid = accept & valid_boundary[active_channel];
  assign select_count = count_boundary[active_channel];
  assign select_data  = data_boundary[active_channel];
  assign bank_offset  = write_pointer[1:0];

  for (genvar bank = 0; bank < STAGE_BANKS; bank++) begin : gen_bank_write
    logic [1:0] word_index;
    logic       row_carry;

    assign word_index = 2'(bank) - bank_offset;
    assign row_carry  = (3'(bank_offset) + 3'(word_index)) > 3'd3;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_write[bank] <= 1'b0;
      end else begin
        bank_write[bank] <= select_valid & (word_index < select_count);
      end
    end

    always_ff @(posedge clk) begin
      case (word_index)
        2'd1:    bank_write_data[bank] <= select_data[WORD_BITS +: WORD_BITS];
        2'd2:    bank_write_data[bank] <= select_data[2*WORD_BITS +: WORD_BITS];
        default: bank_write_data[bank] <= select_data[0 +: WORD_BITS];
      endcase
      bank_write_row[bank] <= write_pointer[STAGE_POINTER_BITS-1:2] + STAGE_ROW_BITS'(row_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      written_words <= '0;
      stream_ended  <= 1'b0;
    end else if (stream_begin) begin
      written_words <= '0;
      stream_ended  <= 1'b0;
    end else begin
      if (select_valid) begin
        write_pointer <= write_pointer + STAGE_POINTER_BITS'(select_count);
        written_words <= written_words + STREAM_WORD_BITS'(select_count);
      end
      if (accept & done_boundary[active_channel]) begin
        stream_ended <= 1'b1;
      end
    end
  end

endmodule
