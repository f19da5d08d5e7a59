// ============================================================================
// trb.sv  Trace buffer top level
// ============================================================================

module trb
  import trb_pkg::*;
  import trb_top_pkg::*;
(
  input  logic                   probe0_clk,
  input  logic                   probe0_rst_n,
  input  logic                   probe0_valid,
  input  logic [FRAME_BITS-1:0]  probe0_data,

  input  logic                   probe1_clk,
  input  logic                   probe1_rst_n,
  input  logic                   probe1_valid,
  input  logic [FRAME_BITS-1:0]  probe1_data,

  input  logic                   probe2_clk,
  input  logic                   probe2_rst_n,
  input  logic                   probe2_valid,
  input  logic [FRAME_BITS-1:0]  probe2_data,

  input  logic                   probe3_clk,
  input  logic                   probe3_rst_n,
  input  logic                   probe3_valid,
  input  logic [FRAME_BITS-1:0]  probe3_data,

  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   host_in_valid,
  output logic                   host_in_ready,
  input  logic [WORD_BITS-1:0]   host_in_data,
  output logic                   host_out_valid,
  input  logic                   host_out_ready,
  output logic [WORD_BITS-1:0]   host_out_data,
  input  logic                   host_clk,
  input  logic                   host_rst_n,

  input  logic                   scan_en,
  // Bits 9:8 feed the top's own chains, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]             scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [CHANNELS-1:0] channel_reset;
  logic                core_reset;
  logic                link_reset;
  logic                core_reset_window;
  logic                host_reset_window;
  logic [CHANNELS-1:0] probe_reset;
  logic                host_reset;
  logic                link_open;

  trb_reset_control u_reset_control (
    .core_clk          (core_clk),
    .host_clk          (host_clk),
    .core_rst_n        (core_rst_n),
    .host_rst_n        (host_rst_n),
    .probe_rst_n       ({probe3_rst_n, probe2_rst_n, probe1_rst_n, probe0_rst_n}),
    .channel_reset     (channel_reset),
    .core_reset        (core_reset),
    .link_reset        (link_reset),
    .core_reset_window (core_reset_window),
    .host_reset_window (host_reset_window),
    .probe_reset       (probe_reset),
    .host_reset        (host_reset),
    .link_open         (link_open)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [CHANNELS-1:0] channel_gate_enable;
  logic                readout_gate_enable;
  logic [CHANNELS-1:0] channel_clk;
  logic                readout_clk;

  logic [2:0]          unit_state;
  logic [CHANNELS-1:0] channel_enable;
  logic                arm_window;
  logic                command_busy;
  logic [CHANNELS-1:0] config_access;
  logic                read_pending;
  logic                packetizer_idle;
  logic                out_write_busy;
  logic [CHANNELS-1:0] core_busy;

  trb_gate_control u_gate_control (
    .clk                 (core_clk),
    .core_reset_window   (core_reset_window),
    .host_reset_window   (host_reset_window),
    .probe_reset         (probe_reset),
    .core_busy           (core_busy),
    .unit_state          (unit_state),
    .channel_enable      (channel_enable),
    .arm_window          (arm_window),
    .config_access       (config_access),
    .read_pending        (read_pending),
    .readout_busy        (!packetizer_idle),
    .fifo_busy           (out_write_busy),
    .channel_gate_enable (channel_gate_enable),
    .readout_gate_enable (readout_gate_enable)
  );

  trb_clock_gate u_gate_channel0 (
    .clk         (core_clk),
    .enable      (channel_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[0])
  );

  trb_clock_gate u_gate_channel1 (
    .clk         (core_clk),
    .enable      (channel_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[1])
  );

  trb_clock_gate u_gate_channel2 (
    .clk         (core_clk),
    .enable      (channel_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[2])
  );

  trb_clock_gate u_gate_channel3 (
    .clk         (core_clk),
    .enable      (channel_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[3])
  );

  trb_clock_gate u_gate_readout (
    .clk         (core_clk),
    .enable      (readout_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // ==========================================================================
  // Host link
  // ==========================================================================

  logic                         in_write_valid;
  logic                         in_write_ready;
  logic [WORD_BITS-1:0]         in_write_data;
  logic                         in_read_valid;
  logic                         in_read_ready;
  logic [WORD_BITS-1:0]         in_read_data;
  logic                         out_write_valid;
  logic                         out_write_ready;
  logic [WORD_BITS-1:0]         out_write_data;
  logic                         out_read_valid;
  logic                         out_read_ready;
  logic [WORD_BITS-1:0]         out_read_data;
  logic                         out_taken;
  logic                         out_read_clear;
  logic [FIFO_POINTER_BITS-1:0] out_write_count;
  logic                         out_drained;
  logic                         out_trace;
  logic                         out_count_cleared;
  logic                         trace_idle;

  trb_host_port u_host_port (
    .host_clk       (host_clk),
    .host_reset     (host_reset),
    .link_open      (link_open),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .in_write_valid (in_write_valid),
    .in_write_ready (in_write_ready),
    .in_write_data  (in_write_data),
    .out_read_valid (out_read_valid),
    .out_read_data  (out_read_data),
    .out_read_ready (out_read_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .out_taken      (out_taken)
  );

  // Hold-off on the host side shows as write_ready low, and on the core side
  // as read_valid low, so only the readout side's busy is used.
  /* verilator lint_off PINCONNECTEMPTY */
  trb_link_fifo u_host_in_fifo (
    .write_clk     (host_clk),
    .write_rst     (host_reset),
    .write_valid   (in_write_valid),
    .write_ready   (in_write_ready),
    .write_data    (in_write_data),
    .write_busy    (),
    .read_clk      (core_clk),
    .read_rst      (core_reset),
    .read_valid    (in_read_valid),
    .read_ready    (in_read_ready),
    .read_data     (in_read_data),
    .read_busy     (),
    .read_clear         (),
    .read_count_cleared (1'b1),
    .write_count        ()
  );

  trb_link_fifo u_host_out_fifo (
    .write_clk     (readout_clk),
    .write_rst     (core_reset),
    .write_valid   (out_write_valid),
    .write_ready   (out_write_ready),
    .write_data    (out_write_data),
    .write_busy    (out_write_busy),
    .read_clk      (host_clk),
    .read_rst      (host_reset),
    .read_valid    (out_read_valid),
    .read_ready    (out_read_ready),
    .read_data     (out_read_data),
    .read_busy     (),
    .read_clear         (out_read_clear),
    .read_count_cleared (out_count_cleared),
    .write_count        (out_write_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A readout ends once the host has taken its last trace word. The mark is
  // forgotten outside the readout, so each readout marks its own words.
  trb_fifo_drain u_host_out_drain (
    .read_clk      (host_clk),
    .read_clear    (out_read_clear),
    .read_taken    (out_taken),
    .read_cleared  (out_count_cleared),
    .write_clk     (readout_clk),
    .write_busy    (out_write_busy),
    .write_count   (out_write_count),
    .write_mark    (out_trace),
    .write_forget  (unit_state != UNIT_READOUT),
    .write_drained (out_drained)
  );

  // ==========================================================================
  // Decoder and registers
  // ==========================================================================

  logic                                      register_write;
  logic [CFG_ADDRESS_BITS-1:0]               register_address;
  logic [WORD_BITS-1:0]                      register_wdata;
  logic [WORD_BITS-1:0]                      register_rdata;
  logic                                      config_open;
  logic                                      bad_opcode;
  logic                                      config_ignored;
  logic [CHANNELS-1:0]                       cfg_valid;
  logic                                      cfg_write;
  logic [CFG_ADDRESS_BITS-1:0]               cfg_addr;
  logic [WORD_BITS-1:0]                      cfg_wdata;
  logic [CHANNELS-1:0]                       cfg_rvalid;
  logic [CHANNELS-1:0][WORD_BITS-1:0]        cfg_rdata;
  logic                                      response_valid;
  logic [3:0]                                response_target;
  logic [CFG_ADDRESS_BITS-1:0]               response_address;
  logic [WORD_BITS-1:0]                      response_data;
  logic                                      response_take;

  trb_decoder u_decoder (
    .clk                 (core_clk),
    .readout_clk         (readout_clk),
    .rst                 (core_reset),
    .link_rst            (link_reset),
    .in_valid            (in_read_valid),
    .in_data             (in_read_data),
    .in_ready            (in_read_ready),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_wdata      (register_wdata),
    .register_rdata      (register_rdata),
    .config_open         (config_open),
    .bad_opcode          (bad_opcode),
    .config_ignored      (config_ignored),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .config_access       (config_access),
    .response_valid      (response_valid),
    .response_target     (response_target),
    .response_address    (response_address),
    .response_data       (response_data),
    .response_take       (response_take),
    .readout_clock_on    (readout_gate_enable),
    .channel_gate_enable (channel_gate_enable),
    .command_busy        (command_busy),
    .read_pending        (read_pending)
  );

  logic [STATE_BITS-1:0]                     sequencer_state;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0]     counter_value;
  logic                                      arm_command;
  logic                                      force_fire_command;
  logic [POST_COUNT_BITS-1:0]                post_count;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0]     counter_limit;
  logic [STATES-1:0][STATE_CONTROL_BITS-1:0] state_control;
  logic [STATES-1:0][MATCHES-1:0]            state_match;

  trb_registers u_registers (
    .clk                (core_clk),
    .rst                (core_reset),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_wdata     (register_wdata),
    .register_rdata     (register_rdata),
    .bad_opcode         (bad_opcode),
    .config_ignored     (config_ignored),
    .config_open        (config_open),
    .unit_state         (unit_state),
    .sequencer_state    (sequencer_state),
    .counter_value      (counter_value),
    .arm_command        (arm_command),
    .force_fire_command (force_fire_command),
    .channel_enable     (channel_enable),
    .post_count         (post_count),
    .counter_limit      (counter_limit),
    .state_control      (state_control),
    .state_match        (state_match)
  );

  // ==========================================================================
  // Trigger
  // ==========================================================================

  logic                      readout_finished;
  logic [MATCHES-1:0]        trig_match;
  logic                      trig_arm;
  logic                      trig_fire;
  logic                      trig_freeze;
  logic [CHANNELS-1:0]       trig_capture;

  trb_trigger u_trigger (
    .clk                (core_clk),
    .rst                (core_reset),
    .arm_command        (arm_command),
    .force_fire_command (force_fire_command),
    .readout_finished   (readout_finished),
    .channel_enable     (channel_enable),
    .post_count         (post_count),
    .counter_limit      (counter_limit),
    .state_control      (state_control),
    .state_match        (state_match),
    .trig_match         (trig_match),
    .unit_state         (unit_state),
    .sequencer_state    (sequencer_state),
    .counter_value      (counter_value),
    .arm_window         (arm_window),
    .command_busy       (command_busy),
    .trig_arm           (trig_arm),
    .trig_fire          (trig_fire),
    .trig_freeze        (trig_freeze),
    .trig_capture       (trig_capture)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic [CHANNELS-1:0]                             stream_start;
  logic [CHANNELS-1:0]                             stream_credit;
  logic [CHANNELS-1:0]                             stream_valid;
  logic [CHANNELS-1:0][1:0]                        stream_count;
  logic [CHANNELS-1:0][STREAM_WORDS*WORD_BITS-1:0] stream_data;
  logic [CHANNELS-1:0]                             stream_done;
  logic [CHANNELS-1:0][LENGTH_BITS-1:0]            stream_length;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0]            stream_offset;

  logic [STAGE_BANKS-1:0]                          bank_write;
  logic [STAGE_BANKS-1:0][STAGE_ROW_BITS-1:0]      bank_write_row;
  logic [STAGE_BANKS-1:0][WORD_BITS-1:0]           bank_write_data;
  logic                                            stream_begin;
  logic [1:0]                                      active_channel;
  logic [LENGTH_BITS-1:0]                          active_length;
  logic [OFFSET_BITS-1:0]                          active_offset;
  logic [STREAM_WORD_BITS-1:0]                     written_words;
  logic                                            stream_ended;
  logic                                            credit_return;
  logic                                            stream_finished;
  logic                                            read_enable;
  logic [1:0]                                      read_bank;
  logic [STAGE_ROW_BITS-1:0]                       read_row;
  logic [WORD_BITS-1:0]                            read_data;

  trb_merge u_merge (
    .clk              (readout_clk),
    .rst              (link_reset),
    .unit_state       (unit_state),
    .channel_enable   (channel_enable),
    .stream_valid     (stream_valid),
    .stream_count     (stream_count),
    .stream_data      (stream_data),
    .stream_done      (stream_done),
    .stream_length    (stream_length),
    .stream_offset    (stream_offset),
    .stream_start     (stream_start),
    .stream_credit    (stream_credit),
    .bank_write       (bank_write),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .stream_begin     (stream_begin),
    .active_channel   (active_channel),
    .active_length    (active_length),
    .active_offset    (active_offset),
    .written_words    (written_words),
    .stream_ended     (stream_ended),
    .credit_return    (credit_return),
    .stream_finished  (stream_finished),
    .trace_idle       (trace_idle),
    .host_out_drained (out_drained),
    .readout_finished (readout_finished)
  );

  trb_packetizer u_packetizer (
    .clk              (readout_clk),
    .rst              (link_reset),
    .stream_begin     (stream_begin),
    .active_channel   (active_channel),
    .active_length    (active_length),
    .active_offset    (active_offset),
    .written_words    (written_words),
    .stream_ended     (stream_ended),
    .stream_finished  (stream_finished),
    .idle             (packetizer_idle),
    .trace_idle       (trace_idle),
    .credit_return    (credit_return),
    .bank_write       (bank_write),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_data        (read_data),
    .response_valid   (response_valid),
    .response_target  (response_target),
    .response_address (response_address),
    .response_data    (response_data),
    .response_take    (response_take),
    .out_valid        (out_write_valid),
    .out_data         (out_write_data),
    .out_trace        (out_trace),
    .out_ready        (out_write_ready)
  );

  trb_staging u_staging (
    .clk             (readout_clk),
    .bank_write      (bank_write),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Channel partitions
  // ==========================================================================

  trb_channel u_channel0 (
    .probe_clk     (probe0_clk),
    .probe_rst_n   (probe0_rst_n),
    .probe_valid   (probe0_valid),
    .probe_data    (probe0_data),
    .core_clk      (channel_clk[0]),
    .core_rst      (channel_reset[0]),
    .core_busy     (core_busy[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .trig_capture  (trig_capture[0]),
    .trig_arm      (trig_arm),
    .trig_match    (trig_match[0*COMPARATORS +: COMPARATORS]),
    .trig_fire     (trig_fire),
    .trig_freeze   (trig_freeze),
    .stream_start  (stream_start[0]),
    .stream_credit (stream_credit[0]),
    .stream_valid  (stream_valid[0]),
    .stream_count  (stream_count[0]),
    .stream_data   (stream_data[0]),
    .stream_done   (stream_done[0]),
    .stream_length (stream_length[0]),
    .stream_offset (stream_offset[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  trb_channel u_channel1 (
    .probe_clk     (probe1_clk),
    .probe_rst_n   (probe1_rst_n),
    .probe_valid   (probe1_valid),
    .probe_data    (probe1_data),
    .core_clk      (channel_clk[1]),
    .core_rst      (channel_reset[1]),
    .core_busy     (core_busy[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .trig_capture  (trig_capture[1]),
    .trig_arm      (trig_arm),
    .trig_match    (trig_match[1*COMPARATORS +: COMPARATORS]),
    .trig_fire     (trig_fire),
    .trig_freeze   (trig_freeze),
    .stream_start  (stream_start[1]),
    .stream_credit (stream_credit[1]),
    .stream_valid  (stream_valid[1]),
    .stream_count  (stream_count[1]),
    .stream_data   (stream_data[1]),
    .stream_done   (stream_done[1]),
    .stream_length (stream_length[1]),
    .stream_offset (stream_offset[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  trb_channel u_channel2 (
    .probe_clk     (probe2_clk),
    .probe_rst_n   (probe2_rst_n),
    .probe_valid   (probe2_valid),
    .probe_data    (probe2_data),
    .core_clk      (channel_clk[2]),
    .core_rst      (channel_reset[2]),
    .core_busy     (core_busy[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .trig_capture  (trig_capture[2]),
    .trig_arm      (trig_arm),
    .trig_match    (trig_match[2*COMPARATORS +: COMPARATORS]),
    .trig_fire     (trig_fire),
    .trig_freeze   (trig_freeze),
    .stream_start  (stream_start[2]),
    .stream_credit (stream_credit[2]),
    .stream_valid  (stream_valid[2]),
    .stream_count  (stream_count[2]),
    .stream_data   (stream_data[2]),
    .stream_done   (stream_done[2]),
    .stream_length (stream_length[2]),
    .stream_offset (stream_offset[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  trb_channel u_channel3 (
    .probe_clk     (probe3_clk),
    .probe_rst_n   (probe3_rst_n),
    .probe_valid   (probe3_valid),
    .probe_data    (probe3_data),
    .core_clk      (channel_clk[3]),
    .core_rst      (channel_reset[3]),
    .core_busy     (core_busy[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .trig_capture  (trig_capture[3]),
    .trig_arm      (trig_arm),
    .trig_match    (trig_match[3*COMPARATORS +: COMPARATORS]),
    .trig_fire     (trig_fire),
    .trig_freeze   (trig_freeze),
    .stream_start  (stream_start[3]),
    .stream_credit (stream_credit[3]),
    .stream_valid  (stream_valid[3]),
    .stream_count  (stream_count[3]),
    .stream_data   (stream_data[3]),
    .stream_done   (stream_done[3]),
    .stream_length (stream_length[3]),
    .stream_offset (stream_offset[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out[9:8] = '0;

endmodule
