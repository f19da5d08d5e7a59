// ============================================================================
// trb_reset_control.sv  Reset synchronizers, pipeline and link state
// ============================================================================

module trb_reset_control
  import trb_pkg::*;
(
  input  logic                core_clk,
  input  logic                host_clk,

  input  logic                core_rst_n,
  input  logic                host_rst_n,
  input  logic [CHANNELS-1:0] probe_rst_n,

  output logic [CHANNELS-1:0] channel_reset,
  output logic                core_reset,
  output logic                link_reset,
  output logic                core_reset_window,
  output logic                host_reset_window,
  output logic [CHANNELS-1:0] probe_reset,

  output logic                host_reset,
  output logic                link_open
);

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  logic core_rst_n_sync;
  logic core_reset_stage1;
  logic core_reset_stage2;
  logic [1:0] core_reset_hold;

  trb_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  // Stage 2 drives the partitions, and the top's own stage 3 matches the
  // input register of each partition.
  always_ff @(posedge core_clk) begin
    core_reset_stage1 <= !core_rst_n_sync;
    core_reset_stage2 <= core_reset_stage1;
    core_reset        <= core_reset_stage2;
    core_reset_hold   <= {core_reset_hold[0], core_reset};
  end

  assign channel_reset = {CHANNELS{core_reset_stage2}};

  assign core_reset_window = !core_rst_n_sync
                           | core_reset_stage1
                           | core_reset_stage2
                           | core_reset
                           | core_reset_hold[0]
                           | core_reset_hold[1];

  // ==========================================================================
  // Host reset seen by the core
  // ==========================================================================

  logic host_rst_n_core;
  logic host_reset_core;
  logic [1:0] link_reset_hold;

  trb_sync u_host_reset_core_sync (
    .clk (core_clk),
    .d   (host_rst_n),
    .q   (host_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    host_reset_core <= !host_rst_n_core;
    link_reset      <= core_reset_stage2 | host_reset_core;
    link_reset_hold <= {link_reset_hold[0], link_reset};
  end

  assign host_reset_window = !host_rst_n_core
                           | host_reset_core
                           | link_reset
                           | link_reset_hold[0]
                           | link_reset_hold[1];

  // ==========================================================================
  // Probe resets seen by the core
  // ==========================================================================

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_probe_reset
    logic probe_rst_n_core;

    trb_sync u_probe_reset_sync (
      .clk (core_clk),
      .d   (probe_rst_n[channel]),
      .q   (probe_rst_n_core)
    );

    assign probe_reset[channel] = !probe_rst_n_core;
  end

  // ==========================================================================
  // Host domain
  // ==========================================================================

  logic host_rst_n_sync;
  logic core_reset_host;
  logic link_closed;

  trb_sync u_host_reset_sync (
    .clk (host_clk),
    .d   (host_rst_n),
    .q   (host_rst_n_sync)
  );

  trb_sync u_core_reset_host_sync (
    .clk (host_clk),
    .d   (core_reset),
    .q   (core_reset_host)
  );

  // A core reset closes the link. Only a host reset that is still asserted
  // once the core has left reset opens it again, so the host knows that both
  // sides restarted at a packet boundary.
  always_ff @(posedge host_clk) begin
    host_reset <= !host_rst_n_sync;
    if (core_reset_host) begin
      link_closed <= 1'b1;
    end else if (host_reset) begin
      link_closed <= 1'b0;
    end
  end

  assign link_open = !link_closed;

endmodule
