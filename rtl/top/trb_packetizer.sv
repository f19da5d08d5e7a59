// ============================================================================
// trb_packetizer.sv  Outbound packets, staging reads and read responses
// ============================================================================

module trb_packetizer
  import trb_pkg::*;
  import trb_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                stream_begin,
  input  logic [1:0]                          active_channel,
  input  logic [LENGTH_BITS-1:0]              active_length,
  input  logic [OFFSET_BITS-1:0]              active_offset,
  input  logic [STREAM_WORD_BITS-1:0]         written_words,
  input  logic                                stream_ended,
  output logic                                stream_finished,
  output logic                                idle,
  output logic                                trace_idle,
  output logic                                credit_return,

  input  logic [STAGE_BANKS-1:0]              bank_write,
  output logic                                read_enable,
  output logic [1:0]                          read_bank,
  output logic [STAGE_ROW_BITS-1:0]           read_row,
  input  logic [WORD_BITS-1:0]                read_data,

  input  logic                                response_valid,
  input  logic [3:0]                          response_target,
  input  logic [CFG_ADDRESS_BITS-1:0]         response_address,
  input  logic [WORD_BITS-1:0]                response_data,
  output logic                                response_take,

  output logic                                out_valid,
  output logic [WORD_BITS-1:0]                out_data,
  output logic                                out_trace,
  input  logic                                out_ready
);

  localparam int SIZE_BITS   = $clog2(PACKET_WORDS + 1);
  localparam int NUMBER_BITS = STREAM_WORD_BITS - $clog2(PACKET_WORDS) + 1;
  localparam int QUEUE_BITS  = $clog2(OUT_QUEUE_DEPTH);

  // ==========================================================================
  // Next packet
  // ==========================================================================

  // A full packet waits for one more word or the end of the stream, so that
  // its header can tell whether it is the last one.
  logic [STREAM_WORD_BITS-1:0] claimed_words;
  logic [STREAM_WORD_BITS-1:0] available_words;
  logic                        available_full;
  logic                        last_sent;
  logic                        packet_ready;
  logic [SIZE_BITS-1:0]        packet_size;
  logic                        packet_last;

  assign available_words = written_words - claimed_words;
  assign available_full  = (available_words > STREAM_WORD_BITS'(PACKET_WORDS));

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_ready <= 1'b0;
      packet_size  <= '0;
      packet_last  <= 1'b0;
    end else begin
      packet_ready <= !last_sent & (stream_ended | available_full);
      packet_size  <= available_full ? SIZE_BITS'(PACKET_WORDS) : SIZE_BITS'(available_words);
      packet_last  <= !available_full;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  typedef enum logic [1:0] {
    BETWEEN,
    RESPONSE,
    PACKET
  } phase_t;

  phase_t                         phase;
  logic [SIZE_BITS-1:0]           remaining;
  logic [NUMBER_BITS-1:0]         packet_number;
  logic [STAGE_POINTER_BITS-1:0]  read_pointer;
  logic [QUEUE_BITS:0]            queue_count;
  logic                           stage_valid;
  logic                           room;
  logic                           send_response_header;
  logic                           send_response_data;
  logic                           send_trace_header;
  logic                           send_read;
  logic [WORD_BITS-1:0]           trace_header;
  logic [WORD_BITS-1:0]           response_header;

  assign room = ((QUEUE_BITS+1)'(stage_valid) + queue_count) < (QUEUE_BITS+1)'(OUT_QUEUE_DEPTH);

  // A read response goes ahead of a ready trace packet between packets, and
  // a staging write wins its bank, so the read waits a cycle.
  assign send_response_header = (phase == BETWEEN) & response_valid & room;
  assign send_trace_header    = (phase == BETWEEN) & !response_valid & packet_ready & !last_sent & room;
  assign send_response_data   = (phase == RESPONSE) & room;
  assign send_read            = (phase == PACKET) & room & !bank_write[read_pointer[1:0]];

  assign response_take = send_response_data;
  assign credit_return = send_read;
  assign read_enable   = send_read;
  assign read_bank     = read_pointer[1:0];
  assign read_row      = read_pointer[STAGE_POINTER_BITS-1:2];

  always_comb begin
    trace_header                            = '0;
    trace_header[KIND_MSB:KIND_LSB]         = KIND_TRACE;
    trace_header[CHANNEL_MSB:CHANNEL_LSB]   = active_channel;
    trace_header[FIRST_BIT]                 = (packet_number == '0);
    trace_header[LAST_BIT]                  = packet_last;
    trace_header[WORDS_MSB:WORDS_LSB]       = 8'(packet_size);
    trace_header[LENGTH_MSB:LENGTH_LSB]     = active_length;
    trace_header[OFFSET_MSB:OFFSET_LSB]     = active_offset;
    trace_header[NUMBER_MSB:NUMBER_LSB]     = 12'(packet_number);
  end

  always_comb begin
    response_header                                         = '0;
    response_header[KIND_MSB:KIND_LSB]                      = KIND_RESPONSE;
    response_header[RESPONSE_TARGET_MSB:RESPONSE_TARGET_LSB] = response_target;
    response_header[ADDRESS_MSB:ADDRESS_LSB]                = response_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= BETWEEN;
      remaining     <= '0;
      read_pointer  <= '0;
      claimed_words <= '0;
      packet_number <= '0;
      last_sent     <= 1'b0;
    end else begin
      if (stream_begin) begin
        claimed_words <= '0;
        packet_number <= '0;
        last_sent     <= 1'b0;
      end else if (send_trace_header) begin
        claimed_words <= claimed_words + STREAM_WORD_BITS'(packet_size);
        packet_number <= packet_number + 1'b1;
        last_sent     <= packet_last;
      end
      case (phase)
        BETWEEN: begin
          if (send_response_header) begin
            phase <= RESPONSE;
          end else if (send_trace_header & (packet_size != '0)) begin
            phase     <= PACKET;
            remaining <= packet_size;
          end
        end
        RESPONSE: begin
          if (send_response_data) begin
            phase <= BETWEEN;
          end
        end
        PACKET: begin
          if (send_read) begin
            read_pointer <= read_pointer + 1'b1;
            remaining    <= remaining - 1'b1;
            if (remaining == SIZE_BITS'(1)) begin
              phase <= BETWEEN;
            end
          end
        end
        default: begin
          phase <= BETWEEN;
        end
      endcase
    end
  end

  assign stream_finished = last_sent & (phase == BETWEEN);

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Headers travel beside the staging read, so words reach the queue in
  // the order they were issued.
  logic                 stage_from_ram;
  logic                 stage_trace;
  logic [WORD_BITS-1:0] stage_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send_response_header | send_response_data | send_trace_header | send_read;
    end
    stage_from_ram <= send_read;
    stage_trace    <= send_trace_header | send_read;
    if (send_response_header) begin
      stage_word <= response_header;
    end else if (send_response_data) begin
      stage_word <= response_data;
    end else begin
      stage_word <= trace_header;
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [OUT_QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue;
  logic [OUT_QUEUE_DEPTH-1:0]                queue_trace;
  logic [QUEUE_BITS:0]                       trace_count;
  logic [QUEUE_BITS-1:0]                     queue_head;
  logic [QUEUE_BITS-1:0]                     queue_tail;
  logic                                      dequeue;

  assign out_valid = (queue_count != '0);
  assign out_data  = queue[queue_head];
  assign dequeue   = out_valid & out_ready;
  assign out_trace = dequeue & queue_trace[queue_head];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue[queue_tail]       <= stage_from_ram ? read_data : stage_word;
      queue_trace[queue_tail] <= stage_trace;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (stage_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(stage_valid) - (QUEUE_BITS+1)'(dequeue);
    end
  end

  // trace words in the queue, so that read responses behind the last trace
  // word do not hold the readout
  always_ff @(posedge clk) begin
    if (rst) begin
      trace_count <= '0;
    end else begin
      trace_count <= trace_count + (QUEUE_BITS+1)'(stage_valid & stage_trace) - (QUEUE_BITS+1)'(out_trace);
    end
  end

  assign idle       = (phase == BETWEEN) & !stage_valid & (queue_count == '0);
  assign trace_idle = (phase != PACKET) & !(stage_valid & stage_trace) & (trace_count == '0);

endmodule
