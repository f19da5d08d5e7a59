// ============================================================================
// trb_power_tb.sv  Idle and gated power scenarios of trb
// ============================================================================
`timescale 1ns/1ps

module trb_power_tb;
  import trb_tb_pkg::*;

  localparam real CORE_PERIOD_NS  = 0.943;
  localparam real HOST_PERIOD_NS  = 1.666;
  localparam real PROBE_PERIOD_NS = 1.0;
  localparam real SETTLE_NS       = 500.0;
  localparam real WATCHDOG_NS     = 50000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic host_clk;
  logic probe_clk [4];

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS - 0.471);
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
    end
  end

  initial begin
    host_clk = 1'b0;
    #0.311;
    forever begin
      #(HOST_PERIOD_NS - 0.833);
      host_clk = 1'b1;
      #0.833;
      host_clk = 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_probe_clock
    initial begin
      probe_clk[k] = 1'b0;
      #(0.137 + 0.229 * k);
      forever begin
        #(PROBE_PERIOD_NS / 2.0);
        probe_clk[k] = 1'b1;
        #(PROBE_PERIOD_NS / 2.0);
        probe_clk[k] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n;
  logic         host_rst_n;
  logic [3:0]   probe_rst_n;
  logic         probe_valid [4];
  logic [127:0] probe_data  [4];
  logic         host_in_valid;
  logic         host_in_ready;
  logic [63:0]  host_in_data;
  logic         host_out_valid;
  logic [63:0]  host_out_data;
  logic [9:0]   scan_out;

  trb dut (
    .probe0_clk     (probe_clk[0]),
    .probe0_rst_n   (probe_rst_n[0]),
    .probe0_valid   (probe_valid[0]),
    .probe0_data    (probe_data[0]),
    .probe1_clk     (probe_clk[1]),
    .probe1_rst_n   (probe_rst_n[1]),
    .probe1_valid   (probe_valid[1]),
    .probe1_data    (probe_data[1]),
    .probe2_clk     (probe_clk[2]),
    .probe2_rst_n   (probe_rst_n[2]),
    .probe2_valid   (probe_valid[2]),
    .probe2_data    (probe_data[2]),
    .probe3_clk     (probe_clk[3]),
    .probe3_rst_n   (probe_rst_n[3]),
    .probe3_valid   (probe_valid[3]),
    .probe3_data    (probe_data[3]),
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
    .scan_in        (10'h000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Probe traffic
  // ==========================================================================

  // The emulation processors keep sending frames while the trace unit is
  // idle, so every probe runs the workload's all-miss traffic throughout.
  for (genvar k = 0; k < 4; k++) begin : g_probe
    trb_tb_probe u_probe (
      .probe_clk       (probe_clk[k]),
      .channel         (2'(k)),
      .seed            (32'd1),
      .valid_percent   (100),
      .pattern         (PATTERN_MISS),
      .marker_first    (-1),
      .marker_count    (0),
      .marker_stride   (1),
      .marker_halves   (2'b00),
      .marker_identity (15'h0),
      .marker_filled   (1'b0),
      .marker_fill     (48'h0),
      .probe_valid     (probe_valid[k]),
      .probe_data      (probe_data[k])
    );
  end

  // ==========================================================================
  // Host link
  // ==========================================================================

  task automatic host_send(logic [63:0] word);
    @(negedge host_clk);
    host_in_data  = word;
    host_in_valid = 1'b1;
    do
      @(posedge host_clk);
    while (host_in_ready !== 1'b1);
    @(negedge host_clk);
    host_in_valid = 1'b0;
  endtask

  task automatic reg_write(int target, int address, logic [63:0] data);
    host_send(write_header(target, address));
    host_send(data);
  endtask

  // ==========================================================================
  // Gate state
  // ==========================================================================

  task automatic expect_gates(logic [3:0] channels, logic readout, string when_text);
    logic [3:0] channel_enable;
    logic       readout_enable;
    channel_enable = dut.u_gate_control.channel_gate_enable;
    readout_enable = dut.u_gate_control.readout_gate_enable;
    if (channel_enable !== channels || readout_enable !== readout)
      fail($sformatf("%s: channel gates %b and readout gate %b, expected %b and %b",
                     when_text, channel_enable, readout_enable, channels, readout));
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  string scenario;
  string stop;
  string saif;
  real   window_ns;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "idle";
    if (!$value$plusargs("stop=%s", stop))
      stop = "end";
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 2000.0;
    if (!(scenario inside {"idle", "gated"}) || !(stop inside {"start", "end"}))
      fail($sformatf("unknown scenario %s or stop %s", scenario, stop));

    // Activity is counted from time 0 in both runs of a scenario, and the
    // window is their difference.
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, dut);
    end

    host_in_valid = 1'b0;
    host_in_data  = '0;
    core_rst_n    = 1'b0;
    host_rst_n    = 1'b0;
    probe_rst_n   = 4'h0;
    #(32.0 * HOST_PERIOD_NS + 1.0);
    core_rst_n  = 1'b1;
    probe_rst_n = 4'hF;
    #(32.0 * HOST_PERIOD_NS + 1.0);
    @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b1;
    wait (host_in_ready === 1'b1);

    // armed with every channel enabled, and no state that can fire
    if (scenario == "idle")
      reg_write(TARGET_TOP, REG_CONTROL, 64'hF | CONTROL_ARM);
    #(SETTLE_NS);

    if (scenario == "idle") begin
      if (dut.u_gate_control.unit_state !== 3'(UNIT_ARMED))
        fail($sformatf("unit state %0d after the arm", dut.u_gate_control.unit_state));
      expect_gates(4'hF, 1'b0, "window start");
    end
    else
      expect_gates(4'h0, 1'b0, "window start");
    $display("POWER_WINDOW %s start_ns %0.3f", scenario, $realtime);
    if (stop == "start")
      $finish;

    #(window_ns);
    if (scenario == "idle")
      expect_gates(4'hF, 1'b0, "window end");
    else
      expect_gates(4'h0, 1'b0, "window end");
    $display("POWER_WINDOW %s end_ns %0.3f", scenario, $realtime);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
