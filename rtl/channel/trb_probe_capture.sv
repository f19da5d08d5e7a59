// ============================================================================
// trb_probe_capture.sv  Probe input registers and lost-frame count
// ============================================================================

module trb_probe_capture
  import trb_pkg::*;
(
  input  logic                  probe_clk,
  input  logic                  probe_rst_n,
  input  logic                  probe_valid,
  input  logic [FRAME_BITS-1:0] probe_data,

  output logic                  probe_rst,
  output logic                  write_valid,
  output logic [FRAME_BITS-1:0] write_data,
  input  logic                  write_ready,
  input  logic                  write_flush,
  output logic                  write_mark,

  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  capture,
  input  logic                  arm,
  input  logic                  flushed,
  output logic [LOST_BITS-1:0]  lost_frames
);

  logic                  probe_rst_n_sync;
  logic                  capture_sync;
  logic                  capture_delayed;
  logic                  sample_valid;
  logic [FRAME_BITS-1:0] sample_data;
  logic                  frame_valid;
  logic [1:0]            flush_delay;
  logic                  lost;
  logic [LOST_BITS-1:0]  lost_count;
  logic [LOST_BITS-1:0]  lost_count_next;
  logic [LOST_BITS-1:0]  lost_gray;
  logic [LOST_BITS-1:0]  lost_gray_sync;
  logic [LOST_BITS-1:0]  lost_gray_sample;
  logic [LOST_BITS-1:0]  lost_binary;
  logic                  lost_enable;

  // ==========================================================================
  // Probe domain
  // ==========================================================================

  // reset synchronizer
  trb_sync u_sync_reset (
    .clk (probe_clk),
    .d   (probe_rst_n),
    .q   (probe_rst_n_sync)
  );

  assign probe_rst = !probe_rst_n_sync;

  // capture enable from the core domain
  trb_sync u_sync_capture (
    .clk (probe_clk),
    .d   (capture),
    .q   (capture_sync)
  );

  // The frame path is one register deeper than the reset synchronizer, so a
  // frame presented in the first cycle after the release of probe_rst_n
  // reaches the FIFO in the first cycle in which its write side is open.
  // probe_valid enters a register straight from its pin. The capture enable
  // is delayed with it, so it still qualifies the frame of the cycle in
  // which the frame was sampled.
  always_ff @(posedge probe_clk) begin
    sample_valid    <= probe_valid;
    sample_data     <= probe_data;
    capture_delayed <= capture_sync;
    frame_valid     <= sample_valid & capture_delayed;
    write_data      <= sample_data;
  end

  assign write_valid = frame_valid & !probe_rst;

  always_ff @(posedge probe_clk) begin
    lost <= write_valid & !write_ready;
  end

  // arm: the frames sampled before it leave the two stages first
  always_ff @(posedge probe_clk) begin
    flush_delay <= {flush_delay[0], write_flush};
  end

  assign write_mark = flush_delay[1];

  // lost frames, saturating, cleared by the arm and the probe reset
  always_comb begin
    if (probe_rst | write_mark) begin
      lost_count_next = '0;
    end else if (lost & lost_count != '1) begin
      lost_count_next = lost_count + 1'b1;
    end else begin
      lost_count_next = lost_count;
    end
  end

  always_ff @(posedge probe_clk) begin
    lost_count <= lost_count_next;
    lost_gray  <= lost_count_next ^ (lost_count_next >> 1);
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  for (genvar i = 0; i < LOST_BITS; i++) begin : g_sync
    trb_sync u_sync (
      .clk (core_clk),
      .d   (lost_gray[i]),
      .q   (lost_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < LOST_BITS; i++) begin
      lost_binary[i] = ^(lost_gray_sample >> i);
    end
  end

  // The count is shown from the arm's acknowledge on, when the clear has
  // crossed. A value is taken only when two samples agree, which hides the
  // one sample that a clear can tear.
  always_ff @(posedge core_clk) begin
    lost_gray_sample <= lost_gray_sync;
    if (core_rst | arm) begin
      lost_enable <= 1'b0;
    end else if (flushed) begin
      lost_enable <= 1'b1;
    end
    if (core_rst | arm | flushed) begin
      lost_frames <= '0;
    end else if (lost_enable & lost_gray_sync == lost_gray_sample) begin
      lost_frames <= lost_binary;
    end
  end

endmodule
