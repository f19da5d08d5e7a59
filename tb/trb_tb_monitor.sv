// ============================================================================
// trb_tb_monitor.sv  Host-out packet parser and checker
// ============================================================================
`timescale 1ns/1ps

module trb_tb_monitor
  import trb_tb_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        hold_check,
  input  logic        host_out_valid,
  input  logic        host_out_ready,
  input  logic [63:0] host_out_data
);

  localparam int SLOT_WORDS = 4096;
  localparam int HISTORY    = 1024;

  // ==========================================================================
  // Completed windows and responses
  // ==========================================================================

  logic [63:0] slot_word    [4][SLOT_WORDS];
  int          slot_words   [4];
  int          slot_length  [4];
  int          slot_offset  [4];
  int          slot_packets [4];
  realtime     slot_time    [4];

  int          window_count;
  int          window_channel [HISTORY];

  int          response_count;
  int          response_target        [HISTORY];
  int          response_address       [HISTORY];
  logic [63:0] response_data          [HISTORY];
  realtime     response_time          [HISTORY];
  realtime     response_header_time   [HISTORY];
  int          response_stalls        [HISTORY];
  int          response_trace_headers [HISTORY];

  int          trace_headers;
  int          words_seen;
  int          stall_cycles;

  // ==========================================================================
  // Parser state
  // ==========================================================================

  bit          in_response;
  bit          in_trace;
  bit          window_open;
  int          response_index;
  int          current_channel;
  int          current_length;
  int          current_offset;
  int          next_packet;
  int          words_left;
  bit          last_packet;

  bit          previous_stalled;
  logic [63:0] previous_data;

  initial begin
    window_count     = 0;
    response_count   = 0;
    trace_headers    = 0;
    words_seen       = 0;
    stall_cycles     = 0;
    in_response      = 1'b0;
    in_trace         = 1'b0;
    window_open      = 1'b0;
    previous_stalled = 1'b0;
    for (int k = 0; k < 4; k++)
      slot_words[k] = 0;
  end

  task automatic parse_header(logic [63:0] word);
    int channel;
    int count;
    case (word[63:60])
      HEADER_RESPONSE: begin
        if (word[57:54] != 0 || word[47:40] != 0 || word[34:12] != 0)
          fail($sformatf("read response header %h has nonzero fields", word));
        response_index                         = response_count % HISTORY;
        response_target[response_index]        = int'(word[51:48]);
        response_address[response_index]       = int'(word[7:0]);
        response_header_time[response_index]   = $realtime;
        response_stalls[response_index]        = stall_cycles;
        response_trace_headers[response_index] = trace_headers;
        in_response                            = 1'b1;
      end
      HEADER_TRACE: begin
        channel = int'(word[57:56]);
        count   = int'(word[47:40]);
        trace_headers = trace_headers + 1;
        if (word[51:48] != 0)
          fail($sformatf("trace header %h has a nonzero target field", word));
        if (count > PACKET_WORDS)
          fail($sformatf("trace header %h announces %0d data words", word, count));
        if (word[55]) begin
          if (window_open)
            fail($sformatf("channel %0d window starts while the window of channel %0d is open",
                           channel, current_channel));
          if (word[11:0] != 0)
            fail($sformatf("first trace packet of channel %0d has packet number %0d", channel, word[11:0]));
          window_open          = 1'b1;
          current_channel      = channel;
          current_length       = int'(word[34:24]);
          current_offset       = signed_offset(word[23:12]);
          next_packet          = 0;
          slot_words[channel]  = 0;
          slot_length[channel] = current_length;
          slot_offset[channel] = current_offset;
        end
        else if (!window_open)
          fail($sformatf("trace header %h continues no open window", word));
        if (channel != current_channel)
          fail($sformatf("trace header of channel %0d inside the window of channel %0d", channel, current_channel));
        if (int'(word[11:0]) != next_packet)
          fail($sformatf("channel %0d packet number %0d, expected %0d", channel, word[11:0], next_packet));
        if (int'(word[34:24]) != current_length || signed_offset(word[23:12]) != current_offset)
          fail($sformatf("channel %0d packet %0d reports length %0d offset %0d, first packet %0d and %0d",
                         channel, next_packet, word[34:24], signed_offset(word[23:12]),
                         current_length, current_offset));
        if (!word[54] && count != PACKET_WORDS)
          fail($sformatf("channel %0d packet %0d is not the last and holds %0d words", channel, next_packet, count));
        if (word[54] && count == 0 && !(current_length == 0 && word[55]))
          fail($sformatf("channel %0d last packet %0d is empty", channel, next_packet));
        if (current_length == 0 && !(word[55] && word[54] && count == 0))
          fail($sformatf("channel %0d window of length 0 sent as header %h", channel, word));
        next_packet = next_packet + 1;
        words_left  = count;
        last_packet = word[54];
        if (count > 0)
          in_trace = 1'b1;
        else if (last_packet)
          close_window();
      end
      default:
        fail($sformatf("outbound word %h is not a packet header", word));
    endcase
  endtask

  task automatic close_window();
    slot_packets[current_channel]          = next_packet;
    slot_time[current_channel]             = $realtime;
    window_channel[window_count % HISTORY] = current_channel;
    window_count                           = window_count + 1;
    window_open                            = 1'b0;
  endtask

  // ==========================================================================
  // Word acceptance
  // ==========================================================================

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      in_response      = 1'b0;
      in_trace         = 1'b0;
      window_open      = 1'b0;
      previous_stalled = 1'b0;
    end
    else begin
      if (hold_check && previous_stalled) begin
        if (host_out_valid !== 1'b1)
          fail("host_out_valid fell before the word was taken");
        if (host_out_data !== previous_data)
          fail($sformatf("host_out_data changed from %h to %h while stalled", previous_data, host_out_data));
      end

      if (host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
        words_seen = words_seen + 1;
        if (in_response) begin
          response_data[response_index] = host_out_data;
          response_time[response_index] = $realtime;
          response_count                = response_count + 1;
          in_response                   = 1'b0;
        end
        else if (in_trace) begin
          if (slot_words[current_channel] >= SLOT_WORDS)
            fail($sformatf("channel %0d window exceeds %0d words", current_channel, SLOT_WORDS));
          slot_word[current_channel][slot_words[current_channel]] = host_out_data;
          slot_words[current_channel] = slot_words[current_channel] + 1;
          words_left = words_left - 1;
          if (words_left == 0) begin
            in_trace = 1'b0;
            if (last_packet)
              close_window();
          end
        end
        else
          parse_header(host_out_data);
      end

      previous_stalled = (host_out_valid === 1'b1) && (host_out_ready !== 1'b1);
      previous_data    = host_out_data;
      if (previous_stalled)
        stall_cycles = stall_cycles + 1;
    end
  end

endmodule
