// ============================================================================
// trb_tb_probe.sv  Probe frame driver with a log of presented frames
// ============================================================================
`timescale 1ns/1ps

module trb_tb_probe
  import trb_tb_pkg::*;
(
  input  logic         probe_clk,
  input  logic [1:0]   channel,
  input  int unsigned  seed,
  input  int           valid_percent,
  input  int           pattern,
  input  int           marker_first,
  input  int           marker_count,
  input  int           marker_stride,
  input  logic [1:0]   marker_halves,
  input  logic [14:0]  marker_identity,
  input  logic         marker_filled,
  input  logic [47:0]  marker_fill,
  output logic         probe_valid,
  output logic [127:0] probe_data
);

  // ==========================================================================
  // Frame log
  // ==========================================================================

  // A frame is logged when it is launched, and its time is the probe edge
  // that samples it, which is the next rising edge. The log keeps the last
  // FRAME_LOG frames, and group 0 of a generated frame is its number modulo
  // FRAME_LOG, so a decoded frame is found without a search.
  logic [127:0] sent_frame [FRAME_LOG];
  realtime      sent_time  [FRAME_LOG];
  int           sent_count;
  bit           time_pending;

  int unsigned  random_state;
  int           previous_pattern;
  int           file_position;

  initial begin
    sent_count       = 0;
    time_pending     = 1'b0;
    random_state     = 0;
    previous_pattern = -1;
    file_position    = 0;
    probe_valid      = 1'b0;
    probe_data       = '0;
  end

  function automatic bit is_marked(int seq);
    if (marker_first < 0 || seq < marker_first || marker_count <= 0)
      return 1'b0;
    if (marker_stride <= 1)
      return seq < marker_first + marker_count;
    return ((seq - marker_first) % marker_stride == 0) &&
           ((seq - marker_first) / marker_stride < marker_count);
  endfunction

  // ==========================================================================
  // Launch
  // ==========================================================================

  always @(posedge probe_clk) begin
    logic         launch;
    logic [127:0] frame;

    if (time_pending) begin
      sent_time[(sent_count - 1) % FRAME_LOG] = $realtime;
      time_pending              = 1'b0;
    end

    if (random_state == 0)
      random_state = seed_state(seed, 32'(channel) + 7);
    if (pattern == PATTERN_FILE && previous_pattern != PATTERN_FILE)
      file_position = 0;
    previous_pattern = pattern;

    if (pattern == PATTERN_FILE)
      launch = file_position < VECTOR_FRAMES;
    else if (valid_percent >= 100)
      launch = 1'b1;
    else
      launch = (next_random(random_state) % 100) < 32'(valid_percent);

    if (launch) begin
      if (pattern == PATTERN_FILE) begin
        frame         = vector_frame[file_position];
        file_position = file_position + 1;
      end
      else begin
        frame = make_frame(int'(channel), sent_count, pattern, seed);
        if (is_marked(sent_count)) begin
          if (marker_halves[0])
            frame[63:48] = {1'b1, marker_identity};
          if (marker_halves[1])
            frame[127:112] = {1'b1, marker_identity};
          if (marker_halves[0] && marker_filled)
            frame[47:0] = marker_fill;
          if (marker_halves[1] && marker_filled)
            frame[111:64] = marker_fill;
        end
      end
      sent_frame[sent_count % FRAME_LOG] = frame;
      sent_time[sent_count % FRAME_LOG]  = $realtime + 1.0e6;
      sent_count             = sent_count + 1;
      time_pending           = 1'b1;
      probe_valid <= 1'b1;
      probe_data  <= frame;
    end
    else begin
      probe_valid <= 1'b0;
      probe_data  <= {next_random(random_state), next_random(random_state),
                      next_random(random_state), next_random(random_state)};
    end
  end

endmodule
