// ============================================================================
// trb_channel.sv  Channel partition: capture, ring and compressor
// ============================================================================

module trb_channel
  import trb_pkg::*;
(
  input  logic                              probe_clk,
  input  logic                              probe_rst_n,
  input  logic                              probe_valid,
  input  logic [FRAME_BITS-1:0]             probe_data,

  input  logic                              core_clk,
  input  logic                              core_rst,
  output logic                              core_busy,

  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]       cfg_addr,
  input  logic [WORD_BITS-1:0]              cfg_wdata,
  output logic                              cfg_rvalid,
  output logic [WORD_BITS-1:0]              cfg_rdata,

  input  logic                              trig_capture,
  input  logic                              trig_arm,
  output logic [COMPARATORS-1:0]            trig_match,
  input  logic                              trig_fire,
  input  logic                              trig_freeze,

  input  logic                              stream_start,
  input  logic                              stream_credit,
  output logic                              stream_valid,
  output logic [1:0]                        stream_count,
  output logic [STREAM_WORDS*WORD_BITS-1:0] stream_data,
  output logic                              stream_done,
  output logic [LENGTH_BITS-1:0]            stream_length,
  output logic [OFFSET_BITS-1:0]            stream_offset,

  // The chains are stitched after synthesis and the partition holds no
  // clock gate, so scan_en and scan_in have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              scan_en,
  input  logic [1:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                        scan_out
);

  logic                                  rst;
  logic                                  capture;
  logic                                  arm;
  logic                                  fire;
  logic                                  freeze;
  logic                                  start;
  logic                                  credit;

  logic                                  probe_rst;
  logic                                  write_valid;
  logic [FRAME_BITS-1:0]                 write_data;
  logic                                  write_ready;
  logic                                  write_flush;
  logic                                  write_mark;
  logic [LOST_BITS-1:0]                  lost_frames;

  logic                                  fifo_valid;
  logic [FRAME_BITS-1:0]                 fifo_frame;
  logic                                  fifo_flushed;
  logic                                  frame_valid;

  logic [PRE_BITS-1:0]                   pre;
  logic [LENGTH_BITS-1:0]                length;
  logic [COMPARATORS-1:0]                half;
  logic [COMPARATORS-1:0][HALF_BITS-1:0] value;
  logic [COMPARATORS-1:0][HALF_BITS-1:0] mask;

  logic                                  read_enable;
  logic [RING_ADDRESS_BITS-1:0]          read_address;
  logic [RING_BANKS-1:0][FRAME_BITS-1:0] read_data;
  logic [COUNTER_BITS-1:0]               frame_count;
  logic [OFFSET_BITS-1:0]                trigger_count;
  logic                                  trigger_wrapped;
  logic                                  trigger_valid;

  logic                                  issue;
  logic [1:0]                            refund;
  logic                                  window_valid;
  logic                                  window_last;
  logic [FRAME_BITS-1:0]                 window_frame;
  logic [COUNTER_BITS-1:0]               readout_cycles;
  logic [COUNTER_BITS-1:0]               readout_frames;

  // ==========================================================================
  // Core boundary registers
  // ==========================================================================

  // The capture enable is held off for the two cycles after the arm reaches
  // the port, so it changes at least one cycle after the arm toggle inside
  // the frame FIFO and the probe domain never sees a new capture before the
  // arm.
  always_ff @(posedge core_clk) begin
    rst <= core_rst;
    if (rst) begin
      capture <= 1'b0;
      arm     <= 1'b0;
      fire    <= 1'b0;
      freeze  <= 1'b0;
      start   <= 1'b0;
      credit  <= 1'b0;
    end else begin
      capture <= trig_capture & !trig_arm & !arm;
      arm     <= trig_arm;
      fire    <= trig_fire;
      freeze  <= trig_freeze;
      start   <= stream_start;
      credit  <= stream_credit;
    end
  end

  // ==========================================================================
  // Probe capture
  // ==========================================================================

  trb_probe_capture u_capture (
    .probe_clk   (probe_clk),
    .probe_rst_n (probe_rst_n),
    .probe_valid (probe_valid),
    .probe_data  (probe_data),
    .probe_rst   (probe_rst),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_ready (write_ready),
    .write_flush (write_flush),
    .write_mark  (write_mark),
    .core_clk    (core_clk),
    .core_rst    (rst),
    .capture     (capture),
    .arm         (arm),
    .flushed     (fifo_flushed),
    .lost_frames (lost_frames)
  );

  // ==========================================================================
  // Frame FIFO
  // ==========================================================================

  // The probe clock is never gated, so the write side's busy flag has no
  // use here.
  /* verilator lint_off PINCONNECTEMPTY */
  trb_frame_fifo u_fifo (
    .write_clk    (probe_clk),
    .write_rst    (probe_rst),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_data   (write_data),
    .write_busy   (),
    .write_flush  (write_flush),
    .write_mark   (write_mark),
    .read_clk     (core_clk),
    .read_rst     (rst),
    .arm          (arm),
    .read_valid   (fifo_valid),
    .read_data    (fifo_frame),
    .read_busy    (core_busy),
    .read_flushed (fifo_flushed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // captured frames stop at the freeze
  assign frame_valid = fifo_valid & capture & !freeze;

  // ==========================================================================
  // Comparators
  // ==========================================================================

  trb_comparators u_comparators (
    .clk         (core_clk),
    .rst         (rst),
    .frame_valid (frame_valid),
    .frame       (fifo_frame),
    .value       (value),
    .mask        (mask),
    .half        (half),
    .match       (trig_match)
  );

  // ==========================================================================
  // Ring writer
  // ==========================================================================

  trb_ring_writer u_ring (
    .clk             (core_clk),
    .rst             (rst),
    .arm             (arm),
    .fire            (fire),
    .frame_valid     (frame_valid),
    .frame           (fifo_frame),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .frame_count     (frame_count),
    .trigger_count   (trigger_count),
    .trigger_wrapped (trigger_wrapped),
    .trigger_valid   (trigger_valid)
  );

  // ==========================================================================
  // Window reader
  // ==========================================================================

  trb_window_reader u_reader (
    .clk             (core_clk),
    .rst             (rst),
    .arm             (arm),
    .freeze          (freeze),
    .pre             (pre),
    .length          (length),
    .frame_count     (frame_count[OFFSET_BITS-1:0]),
    .trigger_count   (trigger_count),
    .trigger_wrapped (trigger_wrapped),
    .trigger_valid   (trigger_valid),
    .window_length   (stream_length),
    .window_offset   (stream_offset),
    .start           (start),
    .credit          (credit),
    .refund          (refund),
    .issue           (issue),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .frame_valid     (window_valid),
    .frame_last      (window_last),
    .frame           (window_frame)
  );

  // ==========================================================================
  // Compressor
  // ==========================================================================

  trb_compressor u_compressor (
    .clk          (core_clk),
    .rst          (rst),
    .start        (start),
    .frame_valid  (window_valid),
    .frame_last   (window_last),
    .frame        (window_frame),
    .refund       (refund),
    .stream_valid (stream_valid),
    .stream_count (stream_count),
    .stream_data  (stream_data),
    .stream_done  (stream_done)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  trb_channel_registers u_registers (
    .clk             (core_clk),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .pre             (pre),
    .length          (length),
    .half            (half),
    .value           (value),
    .mask            (mask),
    .window_length   (stream_length),
    .window_offset   (stream_offset),
    .trigger_address (trigger_count[RING_ADDRESS_BITS-1:0]),
    .frame_count     (frame_count),
    .lost_frames     (lost_frames),
    .readout_cycles  (readout_cycles),
    .readout_frames  (readout_frames)
  );

  // Every readout cycle with a frame and room consumes that frame, so both
  // counters take the same event.
  trb_readout_counters u_counters (
    .clk            (core_clk),
    .rst            (rst),
    .start          (start),
    .ready          (issue),
    .consumed       (issue),
    .readout_cycles (readout_cycles),
    .readout_frames (readout_frames)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
