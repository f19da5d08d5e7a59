// ============================================================================
// reset_four_state.sv  Unknown outputs after reset from an all-X start
// ============================================================================
`timescale 1ns/1fs

module reset_four_state;
  import trb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD_NS  = 0.943;
  localparam real PROBE_PERIOD_NS = 1.000;
  localparam real HOST_PERIOD_NS  = 1.666;

  // Minimum reset lengths, 32 cycles of the slowest clock involved: the host
  // clock for the core and host resets, the probe clock for a probe reset
  localparam real CORE_RESET_NS   = 32 * HOST_PERIOD_NS;
  localparam real HOST_RESET_NS   = 32 * HOST_PERIOD_NS;
  localparam real PROBE_RESET_NS  = 32 * PROBE_PERIOD_NS;

  localparam int  CHECK_CYCLES    = 400;

  logic       core_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic [3:0] probe_clk = 4'h0;

  // Offset phases, so that no reset edge falls on a clock edge
  initial begin
    #0.101;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.311;
    forever #(HOST_PERIOD_NS / 2) host_clk = ~host_clk;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_probe_clock
    initial begin
      #(0.137 + 0.229 * channel);
      forever #(PROBE_PERIOD_NS / 2) probe_clk[channel] = ~probe_clk[channel];
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Data inputs stay unknown while their valid is 0.
  logic                 core_rst_n;
  logic                 host_rst_n;
  logic [3:0]           probe_rst_n;
  logic                 host_in_valid = 1'b0;
  logic [WORD_BITS-1:0] host_in_data  = {WORD_BITS{1'bx}};
  logic                 host_in_ready;
  logic                 host_out_valid;
  logic [WORD_BITS-1:0] host_out_data;
  logic [9:0]           scan_out;

  trb dut (
    .probe0_clk     (probe_clk[0]),
    .probe0_rst_n   (probe_rst_n[0]),
    .probe0_valid   (1'b0),
    .probe0_data    ({FRAME_BITS{1'bx}}),
    .probe1_clk     (probe_clk[1]),
    .probe1_rst_n   (probe_rst_n[1]),
    .probe1_valid   (1'b0),
    .probe1_data    ({FRAME_BITS{1'bx}}),
    .probe2_clk     (probe_clk[2]),
    .probe2_rst_n   (probe_rst_n[2]),
    .probe2_valid   (1'b0),
    .probe2_data    ({FRAME_BITS{1'bx}}),
    .probe3_clk     (probe_clk[3]),
    .probe3_rst_n   (probe_rst_n[3]),
    .probe3_valid   (1'b0),
    .probe3_data    ({FRAME_BITS{1'bx}}),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b1),
    .host_out_data  (host_out_data),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .scan_en        (1'b0),
    .scan_in        (10'bx),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // Two reads, of ID and of channel 0's CH_STATUS, once the link is open, so
  // that the data outputs are seen under their valid
  localparam logic [WORD_BITS-1:0] READ_ID             = 64'h0204_0000_0000_0000;
  localparam logic [WORD_BITS-1:0] READ_CHANNEL_STATUS = 64'h0200_0000_0000_0000;
  localparam int                   SEND_CYCLES         = 64;

  task automatic send(input logic [WORD_BITS-1:0] word);
    int waited;
    host_in_data  = word;
    host_in_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
    end while (host_in_ready !== 1'b1 && waited < SEND_CYCLES);
    @(negedge host_clk);
    host_in_valid = 1'b0;
    host_in_data  = {WORD_BITS{1'bx}};
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // power_on   all asserted, core and probes released at the core minimum,
  //            host released one host minimum later
  // together   all asserted at once, each released at its own minimum
  // staggered  core and probes at their minimum, then the host reset at its
  //            minimum from the core release, so the host side is unknown
  //            while the core reset runs
  string sequence_name;
  real   core_at,  core_length;
  real   host_at,  host_length;
  real   probe_at, probe_length;
  real   released_at;
  logic  checking = 1'b0;

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name))
      sequence_name = "power_on";

    core_at      = 0.0;
    core_length  = CORE_RESET_NS;
    host_at      = 0.0;
    host_length  = HOST_RESET_NS;
    probe_at     = 0.0;
    probe_length = PROBE_RESET_NS;
    if (sequence_name == "power_on") begin
      probe_length = CORE_RESET_NS;
      host_length  = CORE_RESET_NS + HOST_RESET_NS;
    end else if (sequence_name == "staggered") begin
      host_at = CORE_RESET_NS;
    end else if (sequence_name != "together") begin
      $display("FOUR-STATE FAIL: no reset sequence '%s'", sequence_name);
      $finish;
    end

    released_at = core_at + core_length;
    if (host_at + host_length > released_at)
      released_at = host_at + host_length;
    if (probe_at + probe_length > released_at)
      released_at = probe_at + probe_length;
    $display("sequence %s: core %0.3f to %0.3f ns, host %0.3f to %0.3f ns, probes %0.3f to %0.3f ns",
             sequence_name, core_at, core_at + core_length, host_at, host_at + host_length,
             probe_at, probe_at + probe_length);

    core_rst_n  = (core_at  == 0.0) ? 1'b0 : 1'b1;
    host_rst_n  = (host_at  == 0.0) ? 1'b0 : 1'b1;
    probe_rst_n = (probe_at == 0.0) ? 4'h0 : 4'hF;
    fork
      begin
        #(core_at);
        core_rst_n = 1'b0;
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        #(host_at);
        host_rst_n = 1'b0;
        #(host_length);
        host_rst_n = 1'b1;
      end
      begin
        #(probe_at);
        probe_rst_n = 4'h0;
        #(probe_length);
        probe_rst_n = 4'hF;
      end
    join

    checking = 1'b1;
    fork
      repeat (CHECK_CYCLES)
        @(posedge host_clk);
      begin
        repeat (8)
          @(negedge host_clk);
        if (host_in_ready === 1'b1) begin
          send(READ_ID);
          send(READ_CHANNEL_STATUS);
        end
      end
    join
    checking = 1'b0;
    report();
  end

  // ==========================================================================
  // Unknown start
  // ==========================================================================

  // The check shows nothing unless the outputs start unknown, so the first
  // core cycle must see some of them unknown.
  logic unknown_at_start;

  initial begin
    @(negedge core_clk);
    unknown_at_start = $isunknown({host_in_ready, host_out_valid,
                                   dut.u_channel0.trig_match, dut.u_channel0.core_busy,
                                   dut.u_channel1.trig_match, dut.u_channel1.core_busy,
                                   dut.u_channel2.trig_match, dut.u_channel2.core_busy,
                                   dut.u_channel3.trig_match, dut.u_channel3.core_busy});
  end

  // ==========================================================================
  // Top ports
  // ==========================================================================

  int errors  = 0;
  int samples = 0;
  int valid   = 0;

  task automatic flag(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= 5)
        $display("%0.3f ns trb: %s is unknown", $realtime, name);
    end
  endtask

  always @(negedge host_clk) begin
    if (checking) begin
      samples++;
      flag("host_in_ready",  $isunknown(host_in_ready));
      flag("host_out_valid", $isunknown(host_out_valid));
      flag("scan_out",       $isunknown(scan_out));
      if (host_out_valid === 1'b1) begin
        valid++;
        flag("host_out_data", $isunknown(host_out_data));
      end
    end
  end

  // Regional gate enables, so that no partition runs on an unknown clock
  always @(negedge core_clk) begin
    if (checking) begin
      flag("channel_gate_enable", $isunknown(dut.channel_gate_enable));
      flag("readout_gate_enable", $isunknown(dut.readout_gate_enable));
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  reset_four_state_channel u_channel0_check (
    .clk           (core_clk),
    .checking      (checking),
    .trig_match    (dut.u_channel0.trig_match),
    .stream_valid  (dut.u_channel0.stream_valid),
    .stream_count  (dut.u_channel0.stream_count),
    .stream_data   (dut.u_channel0.stream_data),
    .stream_done   (dut.u_channel0.stream_done),
    .stream_length (dut.u_channel0.stream_length),
    .stream_offset (dut.u_channel0.stream_offset),
    .cfg_rvalid    (dut.u_channel0.cfg_rvalid),
    .cfg_rdata     (dut.u_channel0.cfg_rdata),
    .core_busy     (dut.u_channel0.core_busy),
    .scan_out      (dut.u_channel0.scan_out),
    .cfg_valid     (dut.u_channel0.cfg_valid),
    .cfg_write     (dut.u_channel0.cfg_write),
    .trig_capture  (dut.u_channel0.trig_capture),
    .trig_arm      (dut.u_channel0.trig_arm),
    .trig_fire     (dut.u_channel0.trig_fire),
    .trig_freeze   (dut.u_channel0.trig_freeze),
    .stream_start  (dut.u_channel0.stream_start),
    .stream_credit (dut.u_channel0.stream_credit)
  );

  reset_four_state_channel u_channel1_check (
    .clk           (core_clk),
    .checking      (checking),
    .trig_match    (dut.u_channel1.trig_match),
    .stream_valid  (dut.u_channel1.stream_valid),
    .stream_count  (dut.u_channel1.stream_count),
    .stream_data   (dut.u_channel1.stream_data),
    .stream_done   (dut.u_channel1.stream_done),
    .stream_length (dut.u_channel1.stream_length),
    .stream_offset (dut.u_channel1.stream_offset),
    .cfg_rvalid    (dut.u_channel1.cfg_rvalid),
    .cfg_rdata     (dut.u_channel1.cfg_rdata),
    .core_busy     (dut.u_channel1.core_busy),
    .scan_out      (dut.u_channel1.scan_out),
    .cfg_valid     (dut.u_channel1.cfg_valid),
    .cfg_write     (dut.u_channel1.cfg_write),
    .trig_capture  (dut.u_channel1.trig_capture),
    .trig_arm      (dut.u_channel1.trig_arm),
    .trig_fire     (dut.u_channel1.trig_fire),
    .trig_freeze   (dut.u_channel1.trig_freeze),
    .stream_start  (dut.u_channel1.stream_start),
    .stream_credit (dut.u_channel1.stream_credit)
  );

  reset_four_state_channel u_channel2_check (
    .clk           (core_clk),
    .checking      (checking),
    .trig_match    (dut.u_channel2.trig_match),
    .stream_valid  (dut.u_channel2.stream_valid),
    .stream_count  (dut.u_channel2.stream_count),
    .stream_data   (dut.u_channel2.stream_data),
    .stream_done   (dut.u_channel2.stream_done),
    .stream_length (dut.u_channel2.stream_length),
    .stream_offset (dut.u_channel2.stream_offset),
    .cfg_rvalid    (dut.u_channel2.cfg_rvalid),
    .cfg_rdata     (dut.u_channel2.cfg_rdata),
    .core_busy     (dut.u_channel2.core_busy),
    .scan_out      (dut.u_channel2.scan_out),
    .cfg_valid     (dut.u_channel2.cfg_valid),
    .cfg_write     (dut.u_channel2.cfg_write),
    .trig_capture  (dut.u_channel2.trig_capture),
    .trig_arm      (dut.u_channel2.trig_arm),
    .trig_fire     (dut.u_channel2.trig_fire),
    .trig_freeze   (dut.u_channel2.trig_freeze),
    .stream_start  (dut.u_channel2.stream_start),
    .stream_credit (dut.u_channel2.stream_credit)
  );

  reset_four_state_channel u_channel3_check (
    .clk           (core_clk),
    .checking      (checking),
    .trig_match    (dut.u_channel3.trig_match),
    .stream_valid  (dut.u_channel3.stream_valid),
    .stream_count  (dut.u_channel3.stream_count),
    .stream_data   (dut.u_channel3.stream_data),
    .stream_done   (dut.u_channel3.stream_done),
    .stream_length (dut.u_channel3.stream_length),
    .stream_offset (dut.u_channel3.stream_offset),
    .cfg_rvalid    (dut.u_channel3.cfg_rvalid),
    .cfg_rdata     (dut.u_channel3.cfg_rdata),
    .core_busy     (dut.u_channel3.core_busy),
    .scan_out      (dut.u_channel3.scan_out),
    .cfg_valid     (dut.u_channel3.cfg_valid),
    .cfg_write     (dut.u_channel3.cfg_write),
    .trig_capture  (dut.u_channel3.trig_capture),
    .trig_arm      (dut.u_channel3.trig_arm),
    .trig_fire     (dut.u_channel3.trig_fire),
    .trig_freeze   (dut.u_channel3.trig_freeze),
    .stream_start  (dut.u_channel3.stream_start),
    .stream_credit (dut.u_channel3.stream_credit)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic report();
    int total;
    int channel_samples;
    total = errors + u_channel0_check.errors + u_channel1_check.errors
                   + u_channel2_check.errors + u_channel3_check.errors;
    channel_samples = u_channel0_check.samples + u_channel1_check.samples
                    + u_channel2_check.samples + u_channel3_check.samples;
    $display("checked from %0.3f ns: %0d host cycles at the top, %0d core cycles over the partitions",
             released_at, samples, channel_samples);
    $display("data words under a valid: %0d at the top, %0d at the partitions", valid,
             u_channel0_check.valid + u_channel1_check.valid + u_channel2_check.valid + u_channel3_check.valid);
    $display("host_in_ready %b, host_out_valid %b at the end", host_in_ready, host_out_valid);
    $display("control outputs unknown in the first core cycle: %s", unknown_at_start ? "yes" : "no");
    if (unknown_at_start !== 1'b1)
      $display("FOUR-STATE FAIL: sequence %s did not start from unknown outputs", sequence_name);
    else if (samples == 0 || channel_samples == 0)
      $display("FOUR-STATE FAIL: sequence %s checked nothing", sequence_name);
    else if (total != 0)
      $display("FOUR-STATE FAIL: sequence %s, %0d unknown samples", sequence_name, total);
    else
      $display("FOUR-STATE PASS: sequence %s", sequence_name);
    $finish;
  endtask

endmodule
