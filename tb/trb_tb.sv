// ============================================================================
// trb_tb.sv  Self-checking top-level testbench of trb
// ============================================================================
`timescale 1ns/1ps

module trb_tb;
  import trb_tb_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam real WATCHDOG_NS           = 100000.0;
  localparam int  HOST_TIMEOUT          = 30000;
  localparam int  HOST_CLOSE_CYCLES     = 4;
  localparam int  CORE_CLOSE_CYCLES     = 12;
  localparam int  READY_CYCLES          = 4;
  localparam int  MOST_COMPARATORS      = 16;

  // read-response latency in host cycles, the specification's bound
  localparam int  READ_LATENCY_LIMIT    = 23;

  // The specification gives no latency from the host link to a forced fire,
  // and the bench allows this much.
  localparam real FORCE_LATENCY_NS      = 100.0;
  localparam int  COMMAND_SETTLE_CYCLES = 10;

  // The comparator count is read from ID, because a netlist run has no
  // package to take it from.
  int comparators = MOST_COMPARATORS;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns      = 0.943;
  real  host_period_ns      = 1.666;
  real  probe_period_ns [4] = '{1.0, 1.0, 1.0, 1.0};
  bit   core_running        = 1'b1;
  int   core_skip           = 0;
  bit   probe_running   [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  logic core_clk;
  logic host_clk;
  logic probe_clk [4];

  function automatic real high_time(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  // every core_skip-th pulse is left out while core_skip is above 0
  initial begin
    int pulse;
    core_clk = 1'b0;
    pulse    = 0;
    forever begin
      #(core_period_ns - high_time(core_period_ns));
      pulse = pulse + 1;
      if (core_running && !(core_skip > 0 && pulse % core_skip == 0))
        core_clk = 1'b1;
      #(high_time(core_period_ns));
      core_clk = 1'b0;
    end
  end

  // core edge log
  localparam int CORE_EDGE_LOG = 16384;

  realtime core_edge_time [CORE_EDGE_LOG];
  int      core_edges = 0;

  always @(posedge core_clk) begin
    core_edge_time[core_edges % CORE_EDGE_LOG] = $realtime;
    core_edges = core_edges + 1;
  end

  initial begin
    host_clk = 1'b0;
    #0.311;
    forever begin
      #(host_period_ns - high_time(host_period_ns));
      host_clk = 1'b1;
      #(high_time(host_period_ns));
      host_clk = 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_probe_clock
    initial begin
      probe_clk[k] = 1'b0;
      #(0.137 + 0.229 * k);
      forever begin
        #(probe_period_ns[k] - high_time(probe_period_ns[k]));
        if (probe_running[k])
          probe_clk[k] = 1'b1;
        #(high_time(probe_period_ns[k]));
        probe_clk[k] = 1'b0;
      end
    end
  end

  function automatic real slowest_period();
    real period;
    period = (core_period_ns > host_period_ns) ? core_period_ns : host_period_ns;
    for (int k = 0; k < 4; k++)
      if (probe_period_ns[k] > period)
        period = probe_period_ns[k];
    return period;
  endfunction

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
  logic         host_out_ready;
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
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .scan_en        (1'b0),
    .scan_in        (10'h000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Probe drivers
  // ==========================================================================

  int unsigned seed = 1;
  int          valid_percent   [4] = '{100, 100, 100, 100};
  int          pattern         [4] = '{PATTERN_MISS, PATTERN_MISS, PATTERN_MISS, PATTERN_MISS};
  int          marker_first    [4] = '{-1, -1, -1, -1};
  int          marker_count    [4] = '{0, 0, 0, 0};
  int          marker_stride   [4] = '{1, 1, 1, 1};
  logic [1:0]  marker_halves   [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
  logic [14:0] marker_identity [4] = '{15'h0, 15'h0, 15'h0, 15'h0};
  logic        marker_filled   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [47:0] marker_fill     [4] = '{48'h0, 48'h0, 48'h0, 48'h0};

  trb_tb_probe u_probe0 (
    .probe_clk       (probe_clk[0]),
    .channel         (2'd0),
    .seed            (seed),
    .valid_percent   (valid_percent[0]),
    .pattern         (pattern[0]),
    .marker_first    (marker_first[0]),
    .marker_count    (marker_count[0]),
    .marker_stride   (marker_stride[0]),
    .marker_halves   (marker_halves[0]),
    .marker_identity (marker_identity[0]),
    .marker_filled   (marker_filled[0]),
    .marker_fill     (marker_fill[0]),
    .probe_valid     (probe_valid[0]),
    .probe_data      (probe_data[0])
  );

  trb_tb_probe u_probe1 (
    .probe_clk       (probe_clk[1]),
    .channel         (2'd1),
    .seed            (seed),
    .valid_percent   (valid_percent[1]),
    .pattern         (pattern[1]),
    .marker_first    (marker_first[1]),
    .marker_count    (marker_count[1]),
    .marker_stride   (marker_stride[1]),
    .marker_halves   (marker_halves[1]),
    .marker_identity (marker_identity[1]),
    .marker_filled   (marker_filled[1]),
    .marker_fill     (marker_fill[1]),
    .probe_valid     (probe_valid[1]),
    .probe_data      (probe_data[1])
  );

  trb_tb_probe u_probe2 (
    .probe_clk       (probe_clk[2]),
    .channel         (2'd2),
    .seed            (seed),
    .valid_percent   (valid_percent[2]),
    .pattern         (pattern[2]),
    .marker_first    (marker_first[2]),
    .marker_count    (marker_count[2]),
    .marker_stride   (marker_stride[2]),
    .marker_halves   (marker_halves[2]),
    .marker_identity (marker_identity[2]),
    .marker_filled   (marker_filled[2]),
    .marker_fill     (marker_fill[2]),
    .probe_valid     (probe_valid[2]),
    .probe_data      (probe_data[2])
  );

  trb_tb_probe u_probe3 (
    .probe_clk       (probe_clk[3]),
    .channel         (2'd3),
    .seed            (seed),
    .valid_percent   (valid_percent[3]),
    .pattern         (pattern[3]),
    .marker_first    (marker_first[3]),
    .marker_count    (marker_count[3]),
    .marker_stride   (marker_stride[3]),
    .marker_halves   (marker_halves[3]),
    .marker_identity (marker_identity[3]),
    .marker_filled   (marker_filled[3]),
    .marker_fill     (marker_fill[3]),
    .probe_valid     (probe_valid[3]),
    .probe_data      (probe_data[3])
  );

  function automatic logic [127:0] sent_frame(int k, int index);
    case (k)
      0:       return u_probe0.sent_frame[index % FRAME_LOG];
      1:       return u_probe1.sent_frame[index % FRAME_LOG];
      2:       return u_probe2.sent_frame[index % FRAME_LOG];
      default: return u_probe3.sent_frame[index % FRAME_LOG];
    endcase
  endfunction

  function automatic realtime sent_time(int k, int index);
    case (k)
      0:       return u_probe0.sent_time[index % FRAME_LOG];
      1:       return u_probe1.sent_time[index % FRAME_LOG];
      2:       return u_probe2.sent_time[index % FRAME_LOG];
      default: return u_probe3.sent_time[index % FRAME_LOG];
    endcase
  endfunction

  function automatic int sent_count(int k);
    case (k)
      0:       return u_probe0.sent_count;
      1:       return u_probe1.sent_count;
      2:       return u_probe2.sent_count;
      default: return u_probe3.sent_count;
    endcase
  endfunction

  // oldest frame still in the log
  function automatic int oldest_frame(int k);
    return (sent_count(k) > FRAME_LOG) ? sent_count(k) - FRAME_LOG : 0;
  endfunction

  // first frame sampled at or after a time
  function automatic int frame_at(int k, realtime moment);
    int low;
    int high;
    int middle;
    low  = oldest_frame(k);
    high = sent_count(k);
    while (low < high) begin
      middle = (low + high) / 2;
      if (sent_time(k, middle) < moment)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // ==========================================================================
  // Host link monitor and port checks
  // ==========================================================================

  bit          link_closed       = 1'b0;
  bit          port_checks       = 1'b0;
  realtime     core_release_time = 0.0;
  int          host_reset_cycles = 0;
  int          closed_cycles     = 0;
  int          ready_percent     = 100;
  bit          ready_toggle      = 1'b0;
  int unsigned ready_state       = 32'h1357_9BDF;

  trb_tb_monitor u_monitor (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .hold_check     (port_checks && !link_closed && core_rst_n),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data)
  );

  always @(posedge host_clk) begin
    if (ready_toggle)
      host_out_ready <= !host_out_ready;
    else if (ready_percent >= 100)
      host_out_ready <= 1'b1;
    else
      host_out_ready <= (next_random(ready_state) % 100) < 32'(ready_percent);
  end

  // After a core reset both host ports stay closed until a host reset that
  // ends after the core reset has ended.
  always @(negedge core_rst_n)
    link_closed = 1'b1;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(posedge host_rst_n)
    if (core_rst_n === 1'b1 && $realtime > core_release_time)
      link_closed = 1'b0;

  always @(posedge host_clk) begin
    host_reset_cycles = (host_rst_n === 1'b0) ? host_reset_cycles + 1 : 0;
    closed_cycles     = link_closed ? closed_cycles + 1 : 0;
    if (port_checks && (host_reset_cycles > HOST_CLOSE_CYCLES || closed_cycles > CORE_CLOSE_CYCLES)) begin
      if (host_in_ready !== 1'b0)
        fail("host_in_ready is high while the host link must be closed");
      if (host_out_valid !== 1'b0)
        fail("host_out_valid is high while the host link must be closed");
    end
  end

  // ==========================================================================
  // Host link driver
  // ==========================================================================

  realtime     last_accept_time    = 0.0;
  int          host_gap_percent    = 0;
  int unsigned host_gap_state      = 32'h2468_ACE1;

  // Gap modes of host_in_valid. In GAP_TOGGLE valid is high for one cycle
  // and low for the next, also while a word waits for host_in_ready.
  localparam int GAP_RANDOM = 0;
  localparam int GAP_SINGLE = 1;
  localparam int GAP_TOGGLE = 2;

  int          host_gap_mode       = GAP_RANDOM;

  // Driven on host_in_data while host_in_valid is low in a gap. It is a read
  // of an unmapped top address, so a word taken without valid shows up as a
  // response that the bench never asked for.
  localparam logic [63:0] GAP_WORD = {OPCODE_READ, 4'h0, 4'(TARGET_TOP), 40'h0, 8'h3F};

  int          expected_target  [$];
  int          expected_address [$];
  int          expected_headers [$];
  int          responses_taken     = 0;

  // Read-response latency, counted in host cycles from the edge that takes
  // the read header to the edge that presents the response header. Only a
  // read sent with nothing else outstanding on an open, unstalled link and
  // outside trace packets is measured.
  realtime     expected_sent_time   [$];
  bit          expected_measured    [$];
  int          expected_stalls      [$];
  int          expected_resets      [$];
  int          reset_events         = 0;
  int          latency_reads        = 0;
  int          latency_top_most     = 0;
  int          latency_channel_most = 0;

  always @(negedge host_rst_n or negedge core_rst_n)
    reset_events = reset_events + 1;

  // Transfers are counted where the design samples them. The driver changes
  // its outputs on the falling edge, away from every sampling edge.
  int          host_in_accepted    = 0;
  int          host_in_refused     = 0;
  realtime     host_in_accept_time = 0.0;
  realtime     host_drive_time     = -1.0;

  always @(posedge host_clk) begin
    if (host_in_valid === 1'b1 && host_in_ready === 1'b1) begin
      host_in_accepted    <= host_in_accepted + 1;
      host_in_accept_time <= $realtime;
    end
    if (host_in_valid === 1'b1 && host_in_ready !== 1'b1)
      host_in_refused <= host_in_refused + 1;
  end

  task automatic host_gap_cycle();
    host_in_valid = 1'b0;
    host_in_data  = GAP_WORD;
    @(negedge host_clk);
  endtask

  task automatic run_host_send(logic [63:0] word);
    int          waited;
    int          accepted;
    if ($realtime != host_drive_time)
      @(negedge host_clk);

    // idle cycles between words
    if (host_gap_mode != GAP_RANDOM)
      host_gap_cycle();
    while (host_gap_percent > 0) begin
      host_gap_state = random_step(host_gap_state);
      if (host_gap_state % 100 >= 32'(host_gap_percent))
        break;
      host_gap_cycle();
    end

    host_in_data  = word;
    host_in_valid = 1'b1;
    accepted      = host_in_accepted + 1;
    waited        = 0;
    while (host_in_accepted < accepted) begin
      @(negedge host_clk);
      waited = waited + 1;
      if (waited > HOST_TIMEOUT)
        fail($sformatf("host_in_ready stayed low for %0d cycles with word %h", HOST_TIMEOUT, word));
      if (host_gap_mode == GAP_TOGGLE && host_in_accepted < accepted) begin
        host_gap_cycle();
        host_in_data  = word;
        host_in_valid = 1'b1;
      end
    end
    host_in_valid    = 1'b0;
    last_accept_time = host_in_accept_time;
    host_drive_time  = $realtime;
  endtask

  // A response may wait for the trace packet in progress, and for one more
  // that the host-out FIFO already holds, but not longer.
  task automatic run_take_response(output logic [63:0] data);
    int      waited;
    int      index;
    int      target;
    int      address;
    int      headers;
    realtime sent;
    bit      measured;
    int      stalls;
    int      resets;
    int      latency;
    waited = 0;
    while (u_monitor.response_count <= responses_taken) begin
      @(posedge host_clk);
      waited = waited + 1;
      if (waited > HOST_TIMEOUT)
        fail($sformatf("no response to the read of target %0d address %02h", expected_target[0], expected_address[0]));
    end
    if (expected_target.size() == 0)
      fail("a read response arrived with no read outstanding");
    index    = responses_taken % 1024;
    target   = expected_target.pop_front();
    address  = expected_address.pop_front();
    headers  = expected_headers.pop_front();
    sent     = expected_sent_time.pop_front();
    measured = expected_measured.pop_front();
    stalls   = expected_stalls.pop_front();
    resets   = expected_resets.pop_front();
    if (u_monitor.response_target[index] != target || u_monitor.response_address[index] != address)
      fail($sformatf("response for target %0d address %02h, expected target %0d address %02h",
                     u_monitor.response_target[index], u_monitor.response_address[index], target, address));
    if (u_monitor.response_trace_headers[index] - headers > 2)
      fail($sformatf("response to target %0d address %02h came after %0d trace packets",
                     target, address, u_monitor.response_trace_headers[index] - headers));
    if (measured && u_monitor.response_trace_headers[index] == headers &&
        u_monitor.response_stalls[index] == stalls && reset_events == resets) begin
      latency = int'((u_monitor.response_header_time[index] - sent) / host_period_ns + 0.5);
      latency_reads = latency_reads + 1;
      if (target < TARGET_TOP && latency > latency_channel_most)
        latency_channel_most = latency;
      if (target >= TARGET_TOP && latency > latency_top_most)
        latency_top_most = latency;
      if (latency > READ_LATENCY_LIMIT)
        fail($sformatf("response to target %0d address %02h took %0d host cycles, at most %0d allowed",
                       target, address, latency, READ_LATENCY_LIMIT));
    end
    data            = u_monitor.response_data[index];
    responses_taken = responses_taken + 1;
  endtask

  task automatic run_send_read(int target, int address);
    bit quiet;
    quiet = expected_target.size() == 0 && !u_monitor.window_open && !u_monitor.in_response &&
            !link_closed && host_rst_n === 1'b1 && core_rst_n === 1'b1;
    run_host_send(read_header(target, address));
    expected_target.push_back(target);
    expected_address.push_back(address);
    expected_headers.push_back(u_monitor.trace_headers);
    expected_sent_time.push_back(last_accept_time);
    expected_measured.push_back(quiet);
    expected_stalls.push_back(u_monitor.stall_cycles);
    expected_resets.push_back(reset_events);
  endtask

  // Reads lost in a host reset leave the queue of expected responses.
  task automatic forget_reads();
    expected_target.delete();
    expected_address.delete();
    expected_headers.delete();
    expected_sent_time.delete();
    expected_measured.delete();
    expected_stalls.delete();
    expected_resets.delete();
    responses_taken = u_monitor.response_count;
  endtask

  // ==========================================================================
  // Bench services
  // ==========================================================================

  // The simulator inlines every task at each call site. The long bodies run
  // in one service process instead, and call sites post a request and wait.
  localparam int SERVICE_SEND      = 0;
  localparam int SERVICE_TAKE      = 1;
  localparam int SERVICE_WRITE     = 2;
  localparam int SERVICE_SEND_READ = 3;
  localparam int SERVICE_EXPECT    = 4;
  localparam int SERVICE_STATUS    = 5;
  localparam int SERVICE_CHECK     = 6;
  localparam int SERVICE_REGISTERS = 7;
  localparam int SERVICE_COMMAND   = 8;

  int          service_kind;
  int          service_target;
  int          service_address;
  logic [63:0] service_word;
  logic [63:0] service_expected;
  string       service_text;
  int          service_requested = 0;
  int          service_completed = 0;

  task automatic request_service(int kind, int target, int address, logic [63:0] word,
                                 logic [63:0] expected, string text);
    if (service_requested != service_completed)
      fail("a bench service was requested while another was running");
    service_kind      = kind;
    service_target    = target;
    service_address   = address;
    service_word      = word;
    service_expected  = expected;
    service_text      = text;
    service_requested = service_requested + 1;
    wait (service_completed == service_requested);
  endtask

  task automatic host_send(logic [63:0] word);
    request_service(SERVICE_SEND, 0, 0, word, '0, "");
  endtask

  task automatic take_response(output logic [63:0] data);
    request_service(SERVICE_TAKE, 0, 0, '0, '0, "");
    data = service_word;
  endtask

  task automatic reg_write(int target, int address, logic [63:0] data);
    request_service(SERVICE_WRITE, target, address, data, '0, "");
  endtask

  task automatic send_read(int target, int address);
    request_service(SERVICE_SEND_READ, target, address, '0, '0, "");
  endtask

  task automatic reg_read(int target, int address, output logic [63:0] data);
    send_read(target, address);
    take_response(data);
  endtask

  task automatic expect_read(int target, int address, logic [63:0] expected, string what);
    request_service(SERVICE_EXPECT, target, address, '0, expected, what);
  endtask

  // Unit and sequencer state, and the sticky flags unless flags is all ones.
  // A sequencer state below 0 is not checked.
  task automatic expect_status(int unit, int sequencer, logic [63:0] flags, string what);
    request_service(SERVICE_STATUS, unit, sequencer, flags, '0, what);
  endtask

  task automatic check_capture(string what);
    request_service(SERVICE_CHECK, 0, 0, '0, '0, what);
  endtask

  task automatic read_channel_registers();
    request_service(SERVICE_REGISTERS, 0, 0, '0, '0, "");
  endtask

  // A CONTROL write and, in the next host cycle, a read
  task automatic control_then_read(logic [63:0] control, int target, int address, output logic [63:0] data);
    request_service(SERVICE_COMMAND, target, address, control, '0, "");
    take_response(data);
  endtask

  task automatic run_expect_read(int target, int address, logic [63:0] expected, string what);
    logic [63:0] data;
    run_send_read(target, address);
    run_take_response(data);
    if (data !== expected)
      fail($sformatf("%s: target %0d address %02h reads %h, expected %h", what, target, address, data, expected));
  endtask

  task automatic run_expect_status(int unit, int sequencer, logic [63:0] flags, string what);
    logic [63:0] raw;
    run_send_read(TARGET_TOP, REG_STATUS);
    run_take_response(raw);
    if (raw[63:11] != 0 || raw[7] != 0 || raw[3] != 0)
      fail($sformatf("STATUS %h has bits set outside its fields", raw));
    if (int'(raw[2:0]) != unit || (sequencer >= 0 && int'(raw[6:4]) != sequencer) ||
        (flags != '1 && (raw & 64'h700) != flags))
      fail($sformatf("%s: STATUS %h, expected unit %0d sequencer %0d flags %h", what, raw, unit, sequencer, flags));
  endtask

  realtime command_accept_time;

  task automatic run_control_then_read(logic [63:0] control, int target, int address);
    run_host_send(write_header(TARGET_TOP, REG_CONTROL));
    run_host_send(control);
    command_accept_time = last_accept_time;
    run_send_read(target, address);
    if (last_accept_time - command_accept_time > 1.5 * host_period_ns)
      fail($sformatf("read header taken %0.3f ns after the CONTROL data word, expected the next host cycle",
                     last_accept_time - command_accept_time));
  endtask

  initial
    forever begin
      wait (service_completed != service_requested);
      case (service_kind)
        SERVICE_SEND:
          run_host_send(service_word);
        SERVICE_TAKE:
          run_take_response(service_word);
        SERVICE_WRITE: begin
          run_host_send(write_header(service_target, service_address));
          run_host_send(service_word);
        end
        SERVICE_SEND_READ:
          run_send_read(service_target, service_address);
        SERVICE_EXPECT:
          run_expect_read(service_target, service_address, service_expected, service_text);
        SERVICE_STATUS:
          run_expect_status(service_target, service_address, service_word, service_text);
        SERVICE_CHECK:
          run_check_capture(service_text);
        SERVICE_COMMAND:
          run_control_then_read(service_word, service_target, service_address);
        default:
          raw_read_channel_registers();
      endcase
      service_completed = service_completed + 1;
    end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real core_reset_minimum();
    return 32.0 * slowest_period();
  endfunction

  function automatic real host_reset_minimum();
    return 32.0 * ((host_period_ns > core_period_ns) ? host_period_ns : core_period_ns);
  endfunction

  function automatic real probe_reset_minimum(int k);
    return 32.0 * ((probe_period_ns[k] > core_period_ns) ? probe_period_ns[k] : core_period_ns);
  endfunction

  // host_in_ready must be high after the READY_CYCLES-th host edge that
  // follows the release
  task automatic expect_ready_after_release();
    for (int cycle = 0; cycle <= READY_CYCLES; cycle++) begin
      @(negedge host_clk);
      if (host_in_ready === 1'b1)
        return;
    end
    fail($sformatf("host_in_ready did not rise within %0d host cycles of the host reset", READY_CYCLES));
  endtask

  // Release falls 0.1 ns after a host edge, so the next edge is the first
  // host cycle after the reset.
  task automatic pulse_host_reset(real length_ns);
    @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b0;
    #(length_ns);
    @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset_minimum();
    @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b0;
    #(host_reset_minimum());
    host_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset_minimum();
    @(posedge host_clk);
    #0.1;
    core_rst_n = 1'b0;
    #(core_reset_minimum());
    core_rst_n = 1'b1;
  endtask

  // Every register reads its reset value, and the first read is presented in
  // the first host cycle after the host reset.
  task automatic reopen_link();
    fork
      begin
        #(host_period_ns * 2.0);
        pulse_host_reset_minimum();
      end
      begin
        wait (host_rst_n === 1'b0);
        wait (host_rst_n === 1'b1);
        fork
          expect_ready_after_release();
        join_none
        expect_read(TARGET_TOP, REG_ID, id_value(), "first read after the host reset");
      end
    join
  endtask

  function automatic logic [63:0] id_value();
    return {16'h5452, 8'h01, 8'(comparators), 32'h0};
  endfunction

  // No output is judged until the resets have acted.
  task automatic power_on();
    logic [63:0] data;
    port_checks = 1'b0;
    core_rst_n  = 1'b0;
    host_rst_n  = 1'b0;
    probe_rst_n = 4'h0;
    #(core_reset_minimum() + 1.0);
    core_rst_n  = 1'b1;
    probe_rst_n = 4'hF;
    port_checks = 1'b1;
    #(32.0 * host_period_ns + 1.0);
    @(posedge host_clk);
    #0.1;
    fork
      expect_ready_after_release();
    join_none
    host_rst_n = 1'b1;
    reg_read(TARGET_TOP, REG_ID, data);
    comparators = int'(data[39:32]);
    if (data !== id_value() || comparators < 8 || comparators > MOST_COMPARATORS)
      fail($sformatf("ID after power-on reads %h", data));
    $display("  ID %h, %0d comparators per channel", data, comparators);
  endtask

  // ==========================================================================
  // Configuration with shadow copies
  // ==========================================================================

  int          shadow_pre    [4];
  int          shadow_length [4];
  logic [63:0] shadow_half   [4];
  int          shadow_post;
  int          shadow_enable;

  task automatic clear_shadows();
    for (int k = 0; k < 4; k++) begin
      shadow_pre[k]    = 0;
      shadow_length[k] = 0;
      shadow_half[k]   = '0;
    end
    shadow_post   = 0;
    shadow_enable = 0;
  endtask

  task automatic set_window(int k, int pre, int length);
    reg_write(k, REG_WINDOW, {37'h0, 11'(length), 6'h0, 10'(pre)});
    shadow_pre[k]    = pre;
    shadow_length[k] = length;
  endtask

  task automatic set_post_count(int value);
    reg_write(TARGET_TOP, REG_POST_COUNT, 64'(value));
    shadow_post = value;
  endtask

  task automatic set_comparator(int k, int c, logic [63:0] value, logic [63:0] mask, bit upper_half);
    reg_write(k, REG_COMPARE_VALUE + c, value);
    reg_write(k, REG_COMPARE_MASK + c, mask);
    shadow_half[k][c] = upper_half;
    reg_write(k, REG_HALF_SELECT, shadow_half[k]);
  endtask

  task automatic set_marker_comparator(int k, int c, logic [14:0] identity, bit upper_half);
    set_comparator(k, c, marker_value(identity), MARKER_MASK, upper_half);
  endtask

  task automatic set_state(int s, logic [63:0] control, logic [63:0] match);
    reg_write(TARGET_TOP, REG_STATE_CONTROL + s, control);
    reg_write(TARGET_TOP, REG_STATE_MATCH + s, match);
  endtask

  // every state waits on an empty any-condition, which is never true
  task automatic clear_states();
    for (int s = 0; s < 8; s++)
      set_state(s, state_control(s, s, 0, MODE_PLAIN, 1'b0, 1'b0, 1'b0), '0);
  endtask

  function automatic logic [63:0] match_bit(int k, int c);
    return 64'h1 << (k * comparators + c);
  endfunction

  // ==========================================================================
  // Probe traffic and markers
  // ==========================================================================

  task automatic set_traffic(int k, int traffic_pattern, int percent);
    pattern[k]       = traffic_pattern;
    valid_percent[k] = percent;
  endtask

  // Marks frames of one channel from a few frames ahead and waits until the
  // last marked frame has been sampled. Returns the log index of the first.
  task automatic inject_marker(int k, logic [1:0] halves, logic [14:0] identity, int count, int stride,
                               output int first_index);
    int waited;
    first_index        = sent_count(k) + 3;
    marker_halves[k]   = halves;
    marker_identity[k] = identity;
    marker_count[k]    = count;
    marker_stride[k]   = stride;
    marker_first[k]    = first_index;
    waited = 0;
    while (sent_count(k) <= first_index + (count - 1) * stride + 1) begin
      #1.0;
      waited = waited + 1;
      if (waited > 20000)
        fail($sformatf("probe %0d presents no frames for its marker", k));
    end
  endtask

  // ==========================================================================
  // Unit state
  // ==========================================================================

  task automatic wait_unit(int unit, real timeout_ns, string what);
    logic [63:0] raw;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(TARGET_TOP, REG_STATUS, raw);
      if (int'(raw[2:0]) == unit)
        return;
      if ($realtime > limit)
        fail($sformatf("%s: unit state %0d after %0.0f ns, expected %0d", what, raw[2:0], timeout_ns, unit));
      #50.0;
    end
  endtask

  task automatic clear_flags();
    reg_write(TARGET_TOP, REG_STATUS, STATUS_CFG_IGNORED | STATUS_ARM_IGNORED | STATUS_BAD_OPCODE);
  endtask

  // ==========================================================================
  // Capture bookkeeping
  // ==========================================================================

  int      cap_enable;
  int      cap_pre         [4];
  int      cap_length      [4];
  int      cap_post;
  realtime cap_arm_time;
  realtime cap_force_time;
  int      cap_trigger_channel;
  int      cap_trigger_index;
  int      cap_window_base;
  int      cap_align;
  int      cap_expect_lost [4];
  bit      cap_check_post;
  bit      cap_backlog;
  realtime cap_release     [4];
  realtime cap_restart     [4];
  int      release_frames  [4];

  // frames of one channel whose capture is uncertain or forbidden
  realtime zone_first [4][64];
  realtime zone_last  [4][64];
  int      zone_class [4][64];
  int      zone_count [4];

  task automatic add_zone(int k, realtime first, realtime last, int frame_class_value);
    if (zone_count[k] >= 64)
      fail("too many capture zones");
    zone_first[k][zone_count[k]] = first;
    zone_last[k][zone_count[k]]  = last;
    zone_class[k][zone_count[k]] = frame_class_value;
    zone_count[k] = zone_count[k] + 1;
  endtask

  function automatic int frame_class(int k, int index);
    realtime moment;
    int      result;
    moment = sent_time(k, index);
    result = FRAME_MUST;
    for (int z = 0; z < zone_count[k]; z++)
      if (moment >= zone_first[k][z] && moment < zone_last[k][z] && zone_class[k][z] > result)
        result = zone_class[k][z];
    return result;
  endfunction

  // Records a capture whose arm the design carries out. A STATUS read sent
  // behind the arm is answered after the arm, and capture must have started
  // four probe cycles after that, allowing a few core cycles of registers.
  task automatic start_capture(int enable);
    logic [63:0] status;
    realtime     armed_by;
    cap_arm_time        = last_accept_time;
    reg_read(TARGET_TOP, REG_STATUS, status);
    armed_by            = u_monitor.response_time[(responses_taken - 1) % 1024];
    if (status[2:0] == 3'(UNIT_IDLE))
      fail($sformatf("STATUS %h after an arm", status));
    cap_enable          = enable;
    cap_force_time      = -1.0;
    cap_trigger_channel = -1;
    cap_trigger_index   = -1;
    cap_window_base     = u_monitor.window_count;
    cap_post            = shadow_post;
    cap_check_post      = 1'b1;
    cap_backlog         = 1'b0;
    cap_align           = 0;
    for (int k = 0; k < 4; k++) begin
      cap_pre[k]         = shadow_pre[k];
      cap_length[k]      = shadow_length[k];
      cap_expect_lost[k] = 0;
      cap_release[k]     = -1.0;
      cap_restart[k]     = -1.0;
      zone_count[k]      = 0;
      add_zone(k, -1.0, cap_arm_time, FRAME_NEVER);
      add_zone(k, cap_arm_time, armed_by + 4.0 * probe_period_ns[k] + 4.0 * core_period_ns, FRAME_MAYBE);
      if (enable[k] && valid_percent[k] >= 100)
        cap_align[k] = 1'b1;
    end
  endtask

  task automatic arm(int enable);
    reg_write(TARGET_TOP, REG_CONTROL, 64'(enable) | CONTROL_ARM);
    shadow_enable = enable;
    start_capture(enable);
  endtask

  // The specification does not say that the next read already sees the
  // fire in STATUS, so the bench lets a command settle for a few core cycles.
  task automatic force_fire();
    reg_write(TARGET_TOP, REG_CONTROL, 64'(shadow_enable) | CONTROL_FORCE_FIRE);
    cap_force_time = last_accept_time;
    #(COMMAND_SETTLE_CYCLES * core_period_ns);
  endtask

  task automatic trigger_marker(int k, logic [1:0] halves, logic [14:0] identity);
    int index;
    inject_marker(k, halves, identity, 1, 1, index);
    cap_trigger_channel = k;
    cap_trigger_index   = index;
  endtask

  function automatic int enabled_count(int enable);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++)
      count = count + enable[k];
    return count;
  endfunction

  task automatic wait_windows(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (u_monitor.window_count - cap_window_base < enabled_count(cap_enable)) begin
      @(posedge host_clk);
      if ($realtime > limit)
        fail($sformatf("%0d of %0d windows arrived within %0.0f ns",
                       u_monitor.window_count - cap_window_base, enabled_count(cap_enable), timeout_ns));
    end
  endtask

  // ==========================================================================
  // Stream decoder
  // ==========================================================================

  logic [63:0]  stream_word [4096];
  logic [127:0] decoded     [RING_FRAMES];
  int           window_index [4][RING_FRAMES];
  int           stream_bits;

  function automatic logic [15:0] stream_take(inout int position, input int width, input int words);
    logic [15:0] value;
    value = '0;
    for (int b = 0; b < width; b++) begin
      if (position >= words * 64)
        fail($sformatf("compressed stream of %0d words ends inside a frame", words));
      value[b] = stream_word[position / 64][position % 64];
      position = position + 1;
    end
    return value;
  endfunction

  // Decodes a window and requires the canonical code: a literal only for a
  // value missing from the dictionary, and zero padding in the last word.
  task automatic decode_window(int k, int frames);
    logic [15:0] dictionary [8][8];
    int          filled  [8];
    int          replace [8];
    int          words;
    int          position;
    logic [15:0] value;
    int          entry;
    words = u_monitor.slot_words[k];
    for (int i = 0; i < words; i++)
      stream_word[i] = u_monitor.slot_word[k][i];
    for (int g = 0; g < 8; g++) begin
      filled[g]  = 0;
      replace[g] = 0;
    end
    position = 0;
    for (int f = 0; f < frames; f++) begin
      for (int g = 0; g < 8; g++) begin
        if (stream_take(position, 1, words) == 1) begin
          entry = int'(stream_take(position, 3, words));
          if (entry >= filled[g])
            fail($sformatf("channel %0d frame %0d group %0d hits empty entry %0d", k, f, g, entry));
          value = dictionary[g][entry];
        end
        else begin
          value = stream_take(position, 16, words);
          for (int e = 0; e < filled[g]; e++)
            if (dictionary[g][e] == value)
              fail($sformatf("channel %0d frame %0d group %0d sends literal %h held in entry %0d",
                             k, f, g, value, e));
          dictionary[g][replace[g]] = value;
          if (filled[g] < 8)
            filled[g] = filled[g] + 1;
          replace[g] = (replace[g] + 1) % 8;
        end
        decoded[f][16*g +: 16] = value;
      end
    end
    if (words != (position + 63) / 64)
      fail($sformatf("channel %0d window of %0d frames takes %0d bits but was sent in %0d words",
                     k, frames, position, words));
    for (int b = position; b < words * 64; b++)
      if (stream_word[b / 64][b % 64] != 1'b0)
        fail($sformatf("channel %0d stream padding bit %0d is not zero", k, b));
    stream_bits = position;
  endtask

  // ==========================================================================
  // Window check
  // ==========================================================================

  logic [63:0] ch_status      [4];
  logic [63:0] capture_frames [4];
  logic [63:0] lost_frames    [4];
  logic [63:0] readout_cycles [4];
  logic [63:0] readout_frames [4];
  logic [63:0] capture_status;
  int          trigger_frame  [4];
  int          window_frames  [4];
  int          frames_before  [4];

  // Runs inside the service process, so it calls the bodies directly.
  task automatic raw_read_channel_registers();
    for (int k = 0; k < 4; k++)
      for (int address = REG_CH_STATUS; address <= REG_READOUT_FRAMES; address++)
        if (address != REG_WINDOW && address != REG_HALF_SELECT)
          run_send_read(k, address);
    run_send_read(TARGET_TOP, REG_STATUS);
    for (int k = 0; k < 4; k++) begin
      run_take_response(ch_status[k]);
      run_take_response(capture_frames[k]);
      run_take_response(lost_frames[k]);
      run_take_response(readout_cycles[k]);
      run_take_response(readout_frames[k]);
    end
    run_take_response(capture_status);
  endtask


  // Finds the decoded frames in the channel's log in order. Frames skipped
  // between two window frames must not be ones that had to be captured.
  task automatic locate_window(int k, int frames);
    int j;
    int count;
    count = sent_count(k);
    if (frames == 0)
      return;
    j = oldest_frame(k);
    j = j + ((int'(decoded[0][15:0]) - j) % FRAME_LOG + FRAME_LOG) % FRAME_LOG;
    if (j >= count || sent_frame(k, j) != decoded[0])
      fail($sformatf("channel %0d window frame 0 (%h) was never presented", k, decoded[0]));
    window_index[k][0] = j;
    for (int i = 1; i < frames; i++) begin
      j = j + 1;
      while (j < count && sent_frame(k, j) != decoded[i]) begin
        if (frame_class(k, j) == FRAME_MUST)
          fail($sformatf("channel %0d frame %0d sampled at %0.3f ns is missing between window frames %0d and %0d",
                         k, j, sent_time(k, j), i - 1, i));
        j = j + 1;
      end
      if (j >= count)
        fail($sformatf("channel %0d window frame %0d (%h) was not presented after frame %0d",
                       k, i, decoded[i], window_index[k][i - 1]));
      window_index[k][i] = j;
    end
    for (int i = 0; i < frames; i++)
      if (frame_class(k, window_index[k][i]) == FRAME_NEVER)
        fail($sformatf("channel %0d window frame %0d was sampled at %0.3f ns, before the arm or in a probe reset",
                       k, i, sent_time(k, window_index[k][i])));
  endtask

  function automatic bit all_must(int k, int first, int last);
    for (int j = first; j <= last; j++)
      if (frame_class(k, j) != FRAME_MUST)
        return 1'b0;
    return 1'b1;
  endfunction

  // The specification puts the trigger frames within one core cycle of each
  // other. Seen at the probe pins, each crossing adds up to a core cycle and
  // the probe-side stages add up to three probe cycles at unequal rates.
  function automatic real trigger_skew(int k, int reference);
    real slower;
    slower = (probe_period_ns[k] > probe_period_ns[reference]) ? probe_period_ns[k] : probe_period_ns[reference];
    return 2.0 * core_period_ns + 3.0 * slower;
  endfunction

  // After a probe reset in a capture whose window holds every captured
  // frame, each frame sampled from the release on must be in the window in
  // order, and the window must start at ring address 0.
  task automatic check_release(int k, int length, int offset, int total, int trigger_address);
    int first;
    int position;
    first    = frame_at(k, cap_release[k]);
    position = -1;
    for (int i = 0; i < length && position < 0; i++)
      if (decoded[i] == sent_frame(k, first))
        position = i;
    if (position < 0)
      fail($sformatf("channel %0d frame %0d, the first sampled after the probe reset released at %0.3f ns, is not in the window of %0d frames",
                     k, first, cap_release[k], length));
    for (int i = position; i < length; i++)
      if (decoded[i] != sent_frame(k, first + i - position))
        fail($sformatf("channel %0d window frame %0d is not frame %0d, the frame sampled %0d probe edges after the release at %0.3f ns",
                       k, i, first + i - position, i - position + 1, cap_release[k]));
    if (length != total || offset != -trigger_address)
      fail($sformatf("channel %0d window of %0d frames at offset %0d, CAPTURE_FRAMES %0d, trigger frame address %0d, expected the whole capture from ring address 0",
                     k, length, offset, total, trigger_address));
    release_frames[k] = length - position;
  endtask

  // A probe clock that restarts after the arm gets the capture enable within
  // four of its cycles, so a window that reaches back to ring address 0 must
  // start at a frame sampled by the fifth probe edge after the restart.
  task automatic check_restart(int k, int length, int offset, int trigger_address);
    realtime first;
    if (length == 0 || offset != -trigger_address)
      fail($sformatf("channel %0d window of %0d frames at offset %0d, trigger frame address %0d, expected a window from ring address 0",
                     k, length, offset, trigger_address));
    first = sent_time(k, window_index[k][0]);
    if (first > cap_restart[k] + 5.0 * probe_period_ns[k])
      fail($sformatf("channel %0d captured first the frame sampled at %0.3f ns, %0.1f probe cycles after its clock restarted behind the arm; capture must start within four probe cycles",
                     k, first, (first - cap_restart[k]) / probe_period_ns[k]));
  endtask

  // Checks one channel's window against its log and its registers.
  task automatic check_channel(int k);
    int      length;
    int      offset;
    int      status_length;
    int      status_offset;
    int      trigger_address;
    int      write_pointer;
    int      total;
    int      before_low;
    int      before_high;
    int      captured_before;
    int      written;
    int      expected_first;
    int      expected_frames;
    int      t;
    int      found;
    int      first_armed;
    realtime span;
    realtime nominal;
    real     margin;

    length          = u_monitor.slot_length[k];
    offset          = u_monitor.slot_offset[k];
    status_length   = int'(ch_status[k][10:0]);
    status_offset   = signed_offset(ch_status[k][27:16]);
    trigger_address = int'(ch_status[k][41:32]);
    write_pointer   = int'(ch_status[k][57:48]);
    total           = int'(capture_frames[k][31:0]);

    if (ch_status[k][63:58] != 0 || ch_status[k][47:42] != 0 || ch_status[k][31:28] != 0 || ch_status[k][15:11] != 0)
      fail($sformatf("channel %0d CH_STATUS %h has bits set outside its fields", k, ch_status[k]));
    if (capture_frames[k][63:32] != 0 || lost_frames[k][63:16] != 0 ||
        readout_cycles[k][63:32] != 0 || readout_frames[k][63:32] != 0)
      fail($sformatf("channel %0d counter registers have bits set above their fields", k));
    if (status_length != length || (length > 0 && status_offset != offset))
      fail($sformatf("channel %0d CH_STATUS gives length %0d offset %0d, the packets %0d and %0d",
                     k, status_length, status_offset, length, offset));
    if (write_pointer != total % RING_FRAMES)
      fail($sformatf("channel %0d ring write pointer %0d after %0d frames", k, write_pointer, total));
    if (cap_expect_lost[k] >= 0 && lost_frames[k] != 64'(cap_expect_lost[k]))
      fail($sformatf("channel %0d LOST_FRAMES %0d, expected %0d", k, lost_frames[k], cap_expect_lost[k]));
    if (readout_frames[k] != 64'(length))
      fail($sformatf("channel %0d READOUT_FRAMES %0d for a window of %0d frames", k, readout_frames[k], length));
    if (readout_cycles[k] != readout_frames[k])
      fail($sformatf("channel %0d consumed %0d frames in %0d cycles with a frame and staging room",
                     k, readout_frames[k], readout_cycles[k]));
    if (cap_length[k] == 0 && length != 0)
      fail($sformatf("channel %0d window of %0d frames with LENGTH 0", k, length));
    if (total == 0 && length != 0)
      fail($sformatf("channel %0d window of %0d frames with no frame captured", k, length));

    decode_window(k, length);
    if (cap_release[k] >= 0.0)
      check_release(k, length, offset, total, trigger_address);
    locate_window(k, length);
    if (cap_restart[k] >= 0.0)
      check_restart(k, length, offset, trigger_address);
    window_frames[k] = length;

    // trigger frame
    t = -1;
    if (k == cap_trigger_channel)
      t = cap_trigger_index;
    else if (length > 0 && offset <= 0 && -offset < length)
      t = window_index[k][-offset];
    else if (length > 0 && window_index[k][0] - offset < sent_count(k) &&
             all_must(k, window_index[k][0], window_index[k][0] - offset))
      t = window_index[k][0] - offset;
    trigger_frame[k] = t;

    if (t >= 0 && length > 0 && offset <= 0 && -offset < length && window_index[k][-offset] != t)
      fail($sformatf("channel %0d frame at offset 0 is frame %0d, the trigger frame is %0d",
                     k, window_index[k][-offset], t));
    if (t >= 0 && length > 0 && offset > 0 && all_must(k, t, window_index[k][0]) &&
        window_index[k][0] != t + offset)
      fail($sformatf("channel %0d window starts at frame %0d, %0d after trigger frame %0d",
                     k, window_index[k][0], offset, t));
    if (t >= 0 && length > 0 && offset + length <= 0 && window_index[k][length - 1] < t &&
        all_must(k, window_index[k][length - 1], t) && window_index[k][length - 1] != t + offset + length - 1)
      fail($sformatf("channel %0d window ends at frame %0d, trigger frame %0d, offset %0d",
                     k, window_index[k][length - 1], t, offset));

    if (t < 0)
      return;

    // frames captured before the trigger frame, placed by its ring address
    // Frames sampled before the arm are never captured, so the count starts
    // at the arm rather than at the oldest frame of a long log.
    first_armed = frame_at(k, cap_arm_time);
    before_low  = 0;
    before_high = 0;
    for (int j = first_armed; j < t; j++) begin
      case (frame_class(k, j))
        FRAME_MUST: begin
          before_low  = before_low + 1;
          before_high = before_high + 1;
        end
        FRAME_MAYBE:
          before_high = before_high + 1;
        default: ;
      endcase
    end
    found           = 0;
    captured_before = -1;
    for (int a = before_low; a <= before_high; a++)
      if (a % RING_FRAMES == trigger_address) begin
        captured_before = a;
        found           = found + 1;
      end
    if (found == 0)
      fail($sformatf("channel %0d trigger frame address %0d fits no count of frames before it (%0d to %0d, trigger frame %0d sampled at %0.3f ns, arm at %0.3f ns)",
                     k, trigger_address, before_low, before_high, t, sent_time(k, t), cap_arm_time));
    written = total - captured_before;
    frames_before[k] = captured_before;
    if (written < 0)
      fail($sformatf("channel %0d CAPTURE_FRAMES %0d is below the %0d frames before the trigger", k, total, captured_before));

    // With a frame in the compare stage in every core cycle, the ring takes
    // the trigger frame and exactly POST_COUNT + 4 more, so its write enable
    // is off at edge 5 of the trigger loop.
    if (cap_backlog && written != cap_post + 5)
      fail($sformatf("channel %0d wrote %0d frames from its trigger frame to the freeze with POST_COUNT %0d and a frame in every core cycle, expected %0d",
                     k, written, cap_post, cap_post + 5));

    window_bounds(cap_pre[k], cap_length[k], captured_before, written, expected_first, expected_frames);
    if (length != expected_frames || (length > 0 && offset != expected_first))
      fail($sformatf("channel %0d window length %0d offset %0d, expected %0d and %0d (PRE %0d LENGTH %0d A %0d P %0d)",
                     k, length, offset, expected_frames, expected_first, cap_pre[k], cap_length[k], captured_before, written));

    // A window that reaches back to the first frame of the capture leaves
    // out no frame that had to be captured.
    if (length > 0 && offset == -captured_before)
      for (int j = first_armed; j < window_index[k][0]; j++)
        if (frame_class(k, j) == FRAME_MUST)
          fail($sformatf("channel %0d frame %0d sampled at %0.3f ns is missing before the window",
                         k, j, sent_time(k, j)));

    // Frames written after the trigger against POST_COUNT, by time. Without
    // a frame in every core cycle the count is not exact, and the margin
    // covers the gaps in the compare stage and the probe crossing.
    if (cap_check_post && written > 0 && t + written < sent_count(k) && all_must(k, t, t + written)) begin
      nominal = (cap_post + 5) * core_period_ns;
      margin  = 5.0 * core_period_ns + 2.0 * probe_period_ns[k];
      span    = sent_time(k, t + written - 1) - sent_time(k, t);
      if (span > nominal + margin)
        fail($sformatf("channel %0d wrote frames for %0.1f ns after the trigger with POST_COUNT %0d",
                       k, span, cap_post));
      span = sent_time(k, t + written) - sent_time(k, t);
      if (span < nominal - margin)
        fail($sformatf("channel %0d stopped writing %0.1f ns after the trigger with POST_COUNT %0d",
                       k, span, cap_post));
    end
  endtask

  // Trigger frames of all channels line up within the bench's skew.
  task automatic check_alignment();
    int      reference;
    realtime moment;
    real     skew;
    int      upper;
    reference = -1;
    if (cap_trigger_channel >= 0)
      reference = cap_trigger_channel;
    else
      for (int k = 3; k >= 0; k--)
        if (cap_align[k] && trigger_frame[k] >= 0)
          reference = k;
    if (reference < 0 || trigger_frame[reference] < 0)
      return;
    moment = sent_time(reference, trigger_frame[reference]);
    if (cap_force_time >= 0.0 && cap_trigger_channel < 0 &&
        (moment < cap_force_time - 30.0 || moment > cap_force_time + FORCE_LATENCY_NS))
      fail($sformatf("forced fire at %0.3f ns took channel %0d frame sampled at %0.3f ns",
                     cap_force_time, reference, moment));
    for (int k = 0; k < 4; k++) begin
      if (!cap_enable[k] || !cap_align[k] || k == reference || trigger_frame[k] < 0)
        continue;
      skew  = trigger_skew(k, reference);
      upper = frame_at(k, moment + skew);
      if (sent_time(k, trigger_frame[k]) < moment - skew || trigger_frame[k] > upper)
        fail($sformatf("channel %0d trigger frame sampled at %0.3f ns, channel %0d at %0.3f ns",
                       k, sent_time(k, trigger_frame[k]), reference, moment));
    end
  endtask

  // Reads back every channel and checks the capture as a whole.
  task automatic run_check_capture(string what);
    int expected_channels [$];
    int channel;
    for (int k = 0; k < 4; k++)
      if (cap_enable[k])
        expected_channels.push_back(k);
    if (u_monitor.window_count - cap_window_base != expected_channels.size())
      fail($sformatf("%s: %0d windows for %0d enabled channels", what,
                     u_monitor.window_count - cap_window_base, expected_channels.size()));
    foreach (expected_channels[i]) begin
      channel = u_monitor.window_channel[(cap_window_base + i) % 1024];
      if (channel != expected_channels[i])
        fail($sformatf("%s: window %0d came from channel %0d, expected channel %0d",
                       what, i, channel, expected_channels[i]));
    end
    raw_read_channel_registers();
    if (capture_status[2:0] != 3'(UNIT_DONE))
      fail($sformatf("%s: STATUS %h after the last window, expected unit DONE", what, capture_status));
    for (int k = 0; k < 4; k++) begin
      trigger_frame[k] = -1;
      window_frames[k] = 0;
      frames_before[k] = -1;
      if (cap_enable[k])
        check_channel(k);
      else if (capture_frames[k] != 0)
        fail($sformatf("%s: disabled channel %0d captured %0d frames", what, k, capture_frames[k]));
    end
    check_alignment();
    $display("  %s: windows %0d %0d %0d %0d frames", what,
             window_frames[0], window_frames[1], window_frames[2], window_frames[3]);
  endtask

  task automatic finish_capture(string what, real timeout_ns);
    wait_windows(timeout_ns);
    check_capture(what);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int random_range(int low, int high);
    random_state = random_step(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] value;
    random_state = random_step(random_state);
    value[31:0]  = random_state;
    random_state = random_step(random_state);
    value[63:32] = random_state;
    return value;
  endfunction

  // ==========================================================================
  // Register map walk
  // ==========================================================================

  logic [63:0] expect_control;
  logic [63:0] expect_post;
  logic [63:0] expect_limit   [4];
  logic [63:0] expect_scontrol[8];
  logic [63:0] expect_smatch  [8];
  logic [63:0] expect_window  [4];
  logic [63:0] expect_half    [4];
  logic [63:0] expect_value   [4][MOST_COMPARATORS];
  logic [63:0] expect_mask    [4][MOST_COMPARATORS];

  function automatic logic [63:0] field_mask(int width);
    return (width >= 64) ? '1 : ((64'h1 << width) - 1);
  endfunction

  task automatic expect_reset_values();
    for (int k = 0; k < 4; k++) begin
      expect_window[k] = '0;
      expect_half[k]   = '0;
      for (int c = 0; c < comparators; c++) begin
        expect_value[k][c] = '0;
        expect_mask[k][c]  = '0;
      end
    end
    for (int n = 0; n < 4; n++)
      expect_limit[n] = '0;
    for (int s = 0; s < 8; s++) begin
      expect_scontrol[s] = '0;
      expect_smatch[s]   = '0;
    end
    expect_control = '0;
    expect_post    = '0;
  endtask

  task automatic write_all_random();
    logic [63:0] value;
    value = random_word() & ~(CONTROL_ARM | CONTROL_FORCE_FIRE);
    reg_write(TARGET_TOP, REG_CONTROL, value);
    expect_control = value & 64'hF;
    value = random_word();
    reg_write(TARGET_TOP, REG_POST_COUNT, value);
    expect_post = value & 64'h3FF;
    for (int n = 0; n < 4; n++) begin
      value = random_word();
      reg_write(TARGET_TOP, REG_COUNTER_LIMIT + n, value);
      expect_limit[n] = value & 64'hFFFF_FFFF;
    end
    for (int s = 0; s < 8; s++) begin
      value = random_word();
      reg_write(TARGET_TOP, REG_STATE_CONTROL + s, value);
      expect_scontrol[s] = value & 64'h1FFF;
      value = random_word();
      reg_write(TARGET_TOP, REG_STATE_MATCH + s, value);
      expect_smatch[s] = value & field_mask(4 * comparators);
    end
    for (int k = 0; k < 4; k++) begin
      value = random_word();
      reg_write(k, REG_WINDOW, value);
      expect_window[k] = value & 64'h07FF_03FF;
      value = random_word();
      reg_write(k, REG_HALF_SELECT, value);
      expect_half[k] = value & field_mask(comparators);
      for (int c = 0; c < comparators; c++) begin
        value = random_word();
        reg_write(k, REG_COMPARE_VALUE + c, value);
        expect_value[k][c] = value;
        value = random_word();
        reg_write(k, REG_COMPARE_MASK + c, value);
        expect_mask[k][c] = value;
      end
    end
  endtask

  // Reads every register, requests pipelined, and compares with the
  // expected copies. Counters and status must read 0 in IDLE after a reset.
  task automatic verify_all(bit counters_zero, string what);
    logic [63:0] data;
    send_read(TARGET_TOP, REG_ID);
    send_read(TARGET_TOP, REG_CONTROL);
    send_read(TARGET_TOP, REG_POST_COUNT);
    for (int n = 0; n < 4; n++)
      send_read(TARGET_TOP, REG_COUNTER_LIMIT + n);
    for (int s = 0; s < 8; s++) begin
      send_read(TARGET_TOP, REG_STATE_CONTROL + s);
      send_read(TARGET_TOP, REG_STATE_MATCH + s);
    end
    take_response(data);
    if (data !== id_value())
      fail($sformatf("%s: ID reads %h", what, data));
    take_response(data);
    if (data !== expect_control)
      fail($sformatf("%s: CONTROL reads %h, expected %h", what, data, expect_control));
    take_response(data);
    if (data !== expect_post)
      fail($sformatf("%s: POST_COUNT reads %h, expected %h", what, data, expect_post));
    for (int n = 0; n < 4; n++) begin
      take_response(data);
      if (data !== expect_limit[n])
        fail($sformatf("%s: COUNTER_LIMIT %0d reads %h, expected %h", what, n, data, expect_limit[n]));
    end
    for (int s = 0; s < 8; s++) begin
      take_response(data);
      if (data !== expect_scontrol[s])
        fail($sformatf("%s: STATE_CONTROL %0d reads %h, expected %h", what, s, data, expect_scontrol[s]));
      take_response(data);
      if (data !== expect_smatch[s])
        fail($sformatf("%s: STATE_MATCH %0d reads %h, expected %h", what, s, data, expect_smatch[s]));
    end
    for (int k = 0; k < 4; k++) begin
      send_read(k, REG_WINDOW);
      send_read(k, REG_HALF_SELECT);
      for (int c = 0; c < comparators; c++) begin
        send_read(k, REG_COMPARE_VALUE + c);
        send_read(k, REG_COMPARE_MASK + c);
      end
      take_response(data);
      if (data !== expect_window[k])
        fail($sformatf("%s: channel %0d WINDOW reads %h, expected %h", what, k, data, expect_window[k]));
      take_response(data);
      if (data !== expect_half[k])
        fail($sformatf("%s: channel %0d HALF_SELECT reads %h, expected %h", what, k, data, expect_half[k]));
      for (int c = 0; c < comparators; c++) begin
        take_response(data);
        if (data !== expect_value[k][c])
          fail($sformatf("%s: channel %0d COMPARE_VALUE %0d reads %h, expected %h", what, k, c, data, expect_value[k][c]));
        take_response(data);
        if (data !== expect_mask[k][c])
          fail($sformatf("%s: channel %0d COMPARE_MASK %0d reads %h, expected %h", what, k, c, data, expect_mask[k][c]));
      end
    end
    if (counters_zero) begin
      expect_read(TARGET_TOP, REG_STATUS, '0, what);
      for (int n = 0; n < 4; n++)
        expect_read(TARGET_TOP, REG_COUNTER_VALUE + n, '0, what);
      for (int k = 0; k < 4; k++)
        for (int address = REG_CH_STATUS; address <= REG_READOUT_FRAMES; address++)
          if (address != REG_WINDOW && address != REG_HALF_SELECT)
            expect_read(k, address, '0, what);
    end
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int     pre;
    longint frames_sum;
    longint lost_sum;
    longint cycles_sum;
    longint consumed_sum;
    $display("workload: four channels at their own clock rates, all-miss frames, windows near 1024 frames");
    power_on();
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_MISS, 100);

    // PRE is set to 1024 less the frames expected after the trigger, so the
    // window holds within a few frames of the whole ring.
    set_post_count(200);
    pre = RING_FRAMES - int'((200 + 5) * core_period_ns / probe_period_ns[0]);
    for (int k = 0; k < 4; k++)
      set_window(k, pre, RING_FRAMES);
    set_marker_comparator(0, 0, 15'h0101, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(0, 0));
    arm(4'hF);
    #1300.0;
    trigger_marker(0, 2'b10, 15'h0101);
    finish_capture("workload", 60000.0);

    frames_sum   = 0;
    lost_sum     = 0;
    cycles_sum   = 0;
    consumed_sum = 0;
    for (int k = 0; k < 4; k++) begin
      frames_sum   = frames_sum + longint'(capture_frames[k]);
      lost_sum     = lost_sum + longint'(lost_frames[k]);
      cycles_sum   = cycles_sum + longint'(readout_cycles[k]);
      consumed_sum = consumed_sum + longint'(readout_frames[k]);
    end
    if (cycles_sum == 0)
      fail("no readout cycles were counted");
    $display("FIGURE capture_frames %0d", frames_sum);
    $display("FIGURE capture_lost_frames %0d", lost_sum);
    $display("FIGURE compress_rate_pct %0.3f", 100.0 * real'(consumed_sum) / real'(cycles_sum));
  endtask

  // ==========================================================================
  // Host link flow control
  // ==========================================================================

  localparam int FLOW_PAIRS        = 240;
  localparam int FLOW_STALL_CYCLES = 200;
  localparam int FLOW_LOW_CYCLES   = 100;
  localparam int FLOW_HIGH_CYCLES  = 20;

  // host_out_ready returns FLOW_STALL_CYCLES after host_in_ready has first
  // refused a word, and then goes low for FLOW_LOW_CYCLES after every
  // FLOW_HIGH_CYCLES until the last word is sent
  bit flow_hold    = 1'b0;
  int flow_refused = 0;

  initial
    forever begin
      wait (flow_hold);
      ready_percent = 0;
      wait (host_in_refused != flow_refused);
      repeat (FLOW_STALL_CYCLES)
        @(posedge host_clk);
      ready_percent = 100;
      while (flow_hold) begin
        repeat (FLOW_HIGH_CYCLES)
          @(posedge host_clk);
        if (flow_hold) begin
          ready_percent = 0;
          repeat (FLOW_LOW_CYCLES)
            @(posedge host_clk);
          ready_percent = 100;
        end
      end
    end

  // Register writes, each followed by a read of it, stream in while
  // host_out_ready is low. Responses fill the design until host_in_ready
  // refuses words. host_out_ready then returns in short bursts, so that
  // host_in_ready falls many times and words wait in the inbound queue each
  // time. Every other pair writes 64 random bits to a comparator value. Every
  // read must return the write just before it.
  task automatic inbound_backpressure(string what);
    logic [63:0] value   [FLOW_PAIRS];
    int          target  [FLOW_PAIRS];
    int          address [FLOW_PAIRS];
    logic [63:0] data;
    int          refused;
    int          n;
    refused      = host_in_refused;
    flow_refused = refused;
    flow_hold    = 1'b1;
    for (int i = 0; i < FLOW_PAIRS; i++) begin
      n = (i / 2) % 4;
      if (i % 2 == 0) begin
        target[i]       = TARGET_TOP;
        address[i]      = REG_COUNTER_LIMIT + n;
        value[i]        = random_word() & 64'hFFFF_FFFF;
        expect_limit[n] = value[i];
      end
      else begin
        target[i]          = n;
        address[i]         = REG_COMPARE_VALUE + n;
        value[i]           = random_word();
        expect_value[n][n] = value[i];
      end
      reg_write(target[i], address[i], value[i]);
      send_read(target[i], address[i]);
    end
    flow_hold = 1'b0;
    if (host_in_refused == refused)
      fail($sformatf("%s: host_in_ready never refused a word with host_out_ready low", what));

    // Every take hands over between two processes, and the simulator allows
    // only so many of them in one time step.
    for (int i = 0; i < FLOW_PAIRS; i++) begin
      if (i % 16 == 15)
        @(negedge host_clk);
      take_response(data);
      if (data !== value[i])
        fail($sformatf("%s: read %0d of target %0d address %02h returns %h, written %h",
                       what, i, target[i], address[i], data, value[i]));
    end
    $display("  %s: %0d words refused by host_in_ready", what, host_in_refused - refused);
  endtask

  // host_out_ready is held low for a number of cycles in a readout. A word
  // must be waiting for most of them, and the monitor holds it stable.
  task automatic stall_readout(int cycles, string what);
    int stalled;
    stalled       = u_monitor.stall_cycles;
    ready_percent = 0;
    repeat (cycles)
      @(posedge host_clk);
    ready_percent = 100;
    if (u_monitor.stall_cycles - stalled < cycles / 2)
      fail($sformatf("host_out_valid was high in %0d of %0d cycles with host_out_ready low %s",
                     u_monitor.stall_cycles - stalled, cycles, what));
  endtask

  // ==========================================================================
  // Test: registers and configuration
  // ==========================================================================

  task automatic test_registers();
    logic [63:0] data;
    int          headers;
    int          windows;
    random_state = seed_state(seed, 11);
    $display("registers: reset values, every register type, ignored writes and arms, bad packets, read order");
    power_on();
    expect_reset_values();
    verify_all(1'b1, "reset value");

    $display("  FORCE_FIRE in IDLE is ignored");
    reg_write(TARGET_TOP, REG_CONTROL, CONTROL_FORCE_FIRE);
    #50.0;
    expect_status(UNIT_IDLE, 0, '0, "FORCE_FIRE in IDLE");

    $display("  write and read back every register");
    write_all_random();
    verify_all(1'b1, "read-back");
    write_all_random();
    verify_all(1'b1, "second read-back");

    $display("  read-only and unmapped addresses ignore writes");
    reg_write(TARGET_TOP, REG_ID, random_word());
    reg_write(TARGET_TOP, REG_STATUS, 64'hFFFF_FFFF_FFFF_F8FF);
    for (int n = 0; n < 4; n++)
      reg_write(TARGET_TOP, REG_COUNTER_VALUE + n, random_word());
    foreach (unmapped_top[i])
      reg_write(TARGET_TOP, unmapped_top[i], random_word());
    for (int k = 0; k < 4; k++) begin
      for (int address = REG_CH_STATUS; address <= REG_READOUT_FRAMES; address++)
        if (address != REG_WINDOW && address != REG_HALF_SELECT)
          reg_write(k, address, random_word());
      foreach (unmapped_channel[i])
        reg_write(k, unmapped_channel[i], random_word());
    end
    verify_all(1'b1, "after writes to read-only addresses");
    foreach (unmapped_top[i])
      expect_read(TARGET_TOP, unmapped_top[i], '0, "unmapped top address");
    for (int k = 0; k < 4; k++)
      foreach (unmapped_channel[i])
        expect_read(k, unmapped_channel[i], '0, "unmapped channel address");

    $display("  bad opcodes are dropped one word at a time");
    host_send({8'h00, 4'h0, 4'(TARGET_TOP), 40'h0, 8'(REG_POST_COUNT)});
    host_send({8'h81, 4'h0, 4'(TARGET_TOP), 40'h0, 8'(REG_POST_COUNT)});
    host_send({8'h03, 4'h0, 4'(TARGET_TOP), 40'h0, 8'(REG_POST_COUNT)});
    host_send({8'hFF, 4'h0, 4'h1, 40'h0, 8'(REG_WINDOW)});
    expect_read(TARGET_TOP, REG_ID, id_value(), "read after bad opcodes");
    expect_read(TARGET_TOP, REG_POST_COUNT, expect_post, "POST_COUNT after bad opcodes");
    expect_status(UNIT_IDLE, 0, STATUS_BAD_OPCODE, "after bad opcodes");
    reg_write(TARGET_TOP, REG_STATUS, STATUS_CFG_IGNORED | STATUS_ARM_IGNORED);
    expect_status(UNIT_IDLE, 0, STATUS_BAD_OPCODE, "BAD_OPCODE stays after clearing other flags");
    reg_write(TARGET_TOP, REG_STATUS, STATUS_BAD_OPCODE);
    expect_status(UNIT_IDLE, 0, '0, "BAD_OPCODE cleared");

    $display("  bad targets: writes dropped with their data word, reads return 0");
    reg_write(5, REG_WINDOW, write_header(TARGET_TOP, REG_POST_COUNT));
    reg_write(12, REG_POST_COUNT, {8'hFF, 56'h3});
    reg_write(TARGET_TOP, REG_POST_COUNT, {8'hEE, 46'h0, 10'h155});
    expect_post = 64'h155;
    foreach (bad_targets[i]) begin
      send_read(bad_targets[i], REG_POST_COUNT);
      take_response(data);
      if (data !== '0)
        fail($sformatf("read of bad target %0d returns %h", bad_targets[i], data));
    end
    verify_all(1'b1, "after bad targets");

    $display("  reads in a row are answered in order");
    send_read(TARGET_TOP, REG_ID);
    send_read(2, REG_WINDOW);
    send_read(TARGET_TOP, REG_POST_COUNT);
    send_read(3, REG_COMPARE_MASK + 1);
    send_read(TARGET_TOP, REG_STATE_CONTROL + 6);
    take_response(data);
    if (data !== id_value())
      fail("first of five reads");
    take_response(data);
    if (data !== expect_window[2])
      fail("second of five reads");
    take_response(data);
    if (data !== expect_post)
      fail("third of five reads");
    take_response(data);
    if (data !== expect_mask[3][1])
      fail("fourth of five reads");
    take_response(data);
    if (data !== expect_scontrol[6])
      fail("fifth of five reads");

    // More responses than the host-out FIFO holds, so the last ones wait
    // inside the design until the host takes words again.
    $display("  responses held back by host_out_ready arrive once it returns");
    ready_percent = 0;
    for (int i = 0; i < 40; i++)
      send_read(TARGET_TOP, REG_STATE_CONTROL + i % 8);
    #300.0;
    ready_percent = 100;
    for (int i = 0; i < 40; i++) begin
      take_response(data);
      if (data !== expect_scontrol[i % 8])
        fail($sformatf("response %0d of 40 held back reads %h, expected %h", i, data, expect_scontrol[i % 8]));
    end

    $display("  host_in_valid with single-cycle gaps, toggling every cycle and random gaps, against back-pressure");
    host_gap_mode = GAP_SINGLE;
    write_all_random();
    verify_all(1'b1, "single-cycle gaps on host_in_valid");
    inbound_backpressure("single-cycle gaps");
    host_gap_mode = GAP_TOGGLE;
    write_all_random();
    verify_all(1'b1, "host_in_valid toggling every cycle");
    inbound_backpressure("host_in_valid toggling");
    host_gap_mode    = GAP_RANDOM;
    host_gap_percent = 45;
    write_all_random();
    verify_all(1'b1, "random gaps on host_in_valid");
    inbound_backpressure("random gaps");
    host_gap_percent = 0;
    #200.0;
    if (u_monitor.response_count != responses_taken)
      fail($sformatf("%0d read responses arrived that were never requested", u_monitor.response_count - responses_taken));
    verify_all(1'b1, "after the gaps on host_in_valid");

    $display("  configuration and arms outside IDLE and DONE");
    clear_shadows();
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_MISS, 100);
    set_window(0, 100, RING_FRAMES);
    set_window(1, 100, RING_FRAMES);
    set_post_count(1023);
    clear_states();
    reg_write(TARGET_TOP, REG_CONTROL, 64'h0);
    arm(4'h3);
    expect_status(UNIT_ARMED, 0, '0, "after the arm");
    check_ignored_configuration(UNIT_ARMED);
    reg_write(TARGET_TOP, REG_CONTROL, 64'hF);
    expect_read(TARGET_TOP, REG_CONTROL, 64'h3, "ENABLE written while ARMED");
    expect_status(UNIT_ARMED, 0, '0, "ENABLE written while ARMED");
    reg_write(TARGET_TOP, REG_CONTROL, 64'h3 | CONTROL_ARM);
    expect_status(UNIT_ARMED, 0, STATUS_ARM_IGNORED, "arm while ARMED");
    clear_flags();
    #300.0;
    force_fire();
    expect_status(UNIT_FIRED, -1, '0, "forced fire with POST_COUNT 1023");
    check_ignored_configuration(UNIT_FIRED);
    reg_write(TARGET_TOP, REG_CONTROL, 64'h1 | CONTROL_ARM);
    expect_status(UNIT_FIRED, -1, STATUS_ARM_IGNORED, "arm while FIRED");
    clear_flags();
    wait_unit(UNIT_READOUT, 2000.0, "freeze after POST_COUNT");
    reg_write(TARGET_TOP, REG_CONTROL, 64'h1 | CONTROL_ARM);
    expect_status(UNIT_READOUT, -1, STATUS_ARM_IGNORED, "arm during readout");
    clear_flags();
    check_ignored_configuration(UNIT_READOUT);

    $display("  a read during a trace packet waits for the packet end");
    while (!(u_monitor.window_open && u_monitor.in_trace))
      @(posedge host_clk);
    send_read(TARGET_TOP, REG_POST_COUNT);
    take_response(data);
    if (data !== 64'd1023)
      fail("POST_COUNT read during a trace packet");
    finish_capture("readout with ignored requests", 30000.0);

    $display("  configuration in DONE, FORCE_FIRE in DONE ignored");
    set_post_count(17);
    expect_read(TARGET_TOP, REG_POST_COUNT, 64'd17, "POST_COUNT written in DONE");
    headers = u_monitor.trace_headers;
    reg_write(TARGET_TOP, REG_CONTROL, 64'h1 | CONTROL_FORCE_FIRE);
    #200.0;
    expect_status(UNIT_DONE, -1, '0, "FORCE_FIRE in DONE");
    if (u_monitor.trace_headers != headers)
      fail("FORCE_FIRE in DONE sent trace packets");

    $display("  arm with no channel enabled");
    reg_write(TARGET_TOP, REG_CONTROL, 64'h0);
    arm(4'h0);
    expect_status(UNIT_ARMED, 0, '0, "armed with no channel");
    force_fire();
    wait_unit(UNIT_DONE, 3000.0, "forced fire with no channel");
    set_post_count(3);
    set_state(0, state_control(2, 0, 0, MODE_PLAIN, 1'b1, 1'b1, 1'b0), '0);
    arm(4'h0);
    wait_unit(UNIT_DONE, 3000.0, "all-condition over no match with no channel");
    expect_status(UNIT_DONE, 2, '0, "sequencer state after the fire");
    if (u_monitor.trace_headers != headers)
      fail("a capture with no channel enabled sent trace packets");

    $display("  configuration written in IDLE drives a capture");
    pulse_core_reset_minimum();
    reopen_link();
    clear_shadows();
    set_window(1, 20, 40);
    set_window(2, 30, 45);
    set_post_count(12);
    set_marker_comparator(2, 5, 15'h2255, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(2, 5));
    arm(4'h6);
    #200.0;
    trigger_marker(2, 2'b10, 15'h2255);
    finish_capture("configured in IDLE", 20000.0);

    $display("  one CONTROL write enables, arms and fires");
    set_window(3, 10, 30);
    reg_write(TARGET_TOP, REG_CONTROL, 64'h8 | CONTROL_ARM | CONTROL_FORCE_FIRE);
    shadow_enable = 8;
    start_capture(4'h8);
    cap_force_time = last_accept_time;
    finish_capture("enable, arm and fire in one write", 20000.0);
    expect_read(TARGET_TOP, REG_CONTROL, 64'h8, "CONTROL after the combined write");

    // The host-cycle delay moves the write over the phases of the core clock
    $display("  FORCE_FIRE while ARMED with a STATUS read right behind, at 12 clock phases");
    clear_states();
    set_post_count(0);
    headers = u_monitor.trace_headers;
    for (int delay = 0; delay < 12; delay++) begin
      reg_write(TARGET_TOP, REG_CONTROL, CONTROL_ARM);
      #20.0;
      expect_status(UNIT_ARMED, 0, '0, "armed with a program that never fires");
      repeat (delay)
        @(posedge host_clk);
      control_then_read(64'hF | CONTROL_FORCE_FIRE, TARGET_TOP, REG_STATUS, data);
      if (int'(data[2:0]) < UNIT_FIRED || int'(data[2:0]) > UNIT_DONE)
        fail($sformatf("STATUS read right behind CONTROL = 0x20F while ARMED, after %0d host cycles, reads %h, expected unit state FIRED or later",
                       delay, data));
      wait_unit(UNIT_DONE, 1000.0, "forced fire with no channel enabled");
    end
    if (u_monitor.trace_headers != headers)
      fail("forced fires with no channel enabled sent trace packets");

    $display("  ARM and FORCE_FIRE from IDLE with a STATUS read right behind");
    pulse_core_reset_minimum();
    reopen_link();
    clear_shadows();
    windows = u_monitor.window_count;
    control_then_read(64'hF | CONTROL_ARM | CONTROL_FORCE_FIRE, TARGET_TOP, REG_STATUS, data);
    if (int'(data[2:0]) < UNIT_FIRED || int'(data[2:0]) > UNIT_DONE)
      fail($sformatf("STATUS read right behind CONTROL = 0x30F in IDLE reads %h, expected unit state FIRED or later", data));
    shadow_enable    = 4'hF;
    last_accept_time = command_accept_time;
    start_capture(4'hF);
    cap_window_base = windows;
    cap_force_time  = command_accept_time;
    finish_capture("arm and fire from IDLE, empty windows", 10000.0);
  endtask

  int unmapped_top     [] = '{8'h04, 8'h07, 8'h20, 8'h3F, 8'h80, 8'hFF};
  int unmapped_channel [] = '{8'h07, 8'h3F, 8'h5F, 8'h7F, 8'h80, 8'hFF};
  int bad_targets      [] = '{5, 7, 8, 12, 15};

  // Every configuration register drops its write outside IDLE and DONE.
  task automatic check_ignored_configuration(int unit);
    string what;
    what = $sformatf("configuration write in unit state %0d", unit);
    reg_write(TARGET_TOP, REG_POST_COUNT, 64'd77);
    expect_read(TARGET_TOP, REG_POST_COUNT, 64'(shadow_post), what);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(0, REG_WINDOW, 64'h0003_0003);
    expect_read(0, REG_WINDOW, {37'h0, 11'(shadow_length[0]), 6'h0, 10'(shadow_pre[0])}, what);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(TARGET_TOP, REG_STATE_MATCH + 3, 64'h5);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(TARGET_TOP, REG_STATE_CONTROL + 0, 64'h805);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 2, 64'h9);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(2, REG_COMPARE_MASK + 1, 64'h1);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(1, REG_HALF_SELECT, 64'h1);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    reg_write(3, REG_COMPARE_VALUE + 0, 64'h1);
    expect_status(unit, -1, STATUS_CFG_IGNORED, what);
    clear_flags();
    expect_read(TARGET_TOP, REG_STATE_MATCH + 3, 64'h0, what);
    expect_read(TARGET_TOP, REG_STATE_CONTROL + 0, state_control(0, 0, 0, MODE_PLAIN, 1'b0, 1'b0, 1'b0), what);
    expect_read(TARGET_TOP, REG_COUNTER_LIMIT + 2, expect_limit[2], what);
    expect_read(2, REG_COMPARE_MASK + 1, expect_mask[2][1], what);
    expect_read(1, REG_HALF_SELECT, expect_half[1], what);
    expect_read(3, REG_COMPARE_VALUE + 0, expect_value[3][0], what);
  endtask

  // ==========================================================================
  // Test: trigger sequencer
  // ==========================================================================

  // marker comparators: channel, comparator, identity, upper half
  task automatic sequencer_comparators();
    set_marker_comparator(0, 0, 15'h00A0, 1'b1);
    set_marker_comparator(0, 3, 15'h00A3, 1'b0);
    set_marker_comparator(0, 4, 15'h00A3, 1'b1);
    set_marker_comparator(1, 0, 15'h01B0, 1'b1);
    set_marker_comparator(1, 2, 15'h01B2, 1'b0);
    set_marker_comparator(2, 0, 15'h02C0, 1'b1);
    set_marker_comparator(2, 1, 15'h02C1, 1'b1);
    set_marker_comparator(3, 0, 15'h03D0, 1'b1);
    set_marker_comparator(3, 5, 15'h03D5, 1'b0);
  endtask

  task automatic expect_counter(int n, int low, int high, string what);
    logic [63:0] data;
    reg_read(TARGET_TOP, REG_COUNTER_VALUE + n, data);
    if (data < 64'(low) || data > 64'(high))
      fail($sformatf("%s: COUNTER_VALUE %0d is %0d, expected %0d to %0d", what, n, data, low, high));
  endtask

  // ==========================================================================
  // Comparator sweep
  // ==========================================================================

  localparam logic [47:0] SWEEP_FILL = 48'h5555_5555_5555;

  function automatic logic [14:0] sweep_identity(int k, int c, bit upper_half);
    return 15'(16'h4000 | (int'(upper_half) << 12) | (k << 8) | c);
  endfunction

  // Every match is selected alone by one state of a chain. A marker on the
  // other half leaves that state where it is, and the marker on the compared
  // half advances it, the last state by a fire. Each STATUS read follows the
  // other-half marker, so it also shows that the state before advanced.
  // Markers fill the rest of their half, and the comparators compare all 64
  // bits, so every bit of the selected half must reach the compare.
  task automatic sweep_comparators(bit upper_half, logic [47:0] fill);
    logic [1:0] compared;
    logic [1:0] other;
    int         match_count;
    int         states;
    int         k;
    int         c;
    int         index;
    compared    = upper_half ? 2'b10 : 2'b01;
    other       = upper_half ? 2'b01 : 2'b10;
    match_count = 4 * comparators;
    for (int m = 0; m < match_count; m++) begin
      k = m / comparators;
      c = m % comparators;
      set_comparator(k, c, {1'b1, sweep_identity(k, c, upper_half), fill}, '1, upper_half);
    end
    for (k = 0; k < 4; k++) begin
      marker_fill[k]   = fill;
      marker_filled[k] = 1'b1;
    end

    for (int first = 0; first < match_count; first += 8) begin
      states = (match_count - first < 8) ? match_count - first : 8;
      for (int s = 0; s < states; s++)
        set_state(s, state_control((s + 1) % 8, s, 0, MODE_PLAIN, 1'b0, s == states - 1, 1'b0),
                  match_bit((first + s) / comparators, (first + s) % comparators));
      arm(4'hF);
      for (int s = 0; s < states; s++) begin
        k = (first + s) / comparators;
        c = (first + s) % comparators;
        inject_marker(k, other, sweep_identity(k, c, upper_half), 1, 1, index);
        #60.0;
        expect_status(UNIT_ARMED, s, '0,
                      $sformatf("state %0d on match %0d (channel %0d comparator %0d), marker on the other half",
                                s, first + s, k, c));
        if (s < states - 1)
          inject_marker(k, compared, sweep_identity(k, c, upper_half), 1, 1, index);
        else
          trigger_marker(k, compared, sweep_identity(k, c, upper_half));
      end
      finish_capture($sformatf("matches %0d to %0d, %s half, fill %h", first, first + states - 1,
                               upper_half ? "upper" : "lower", fill), 10000.0);
    end
    for (k = 0; k < 4; k++)
      marker_filled[k] = 1'b0;
  endtask

  // ==========================================================================
  // Trigger loop with full frame FIFOs
  // ==========================================================================

  // The core clock leaves out every other pulse for FILL_NS, which leaves
  // about 40 frames in every frame FIFO, well below its 64. For several
  // hundred nanoseconds after that every compare stage holds a new frame in
  // every core cycle, so a count of frames is a count of core cycles.
  localparam real FILL_NS = 90.0;

  // from a marked frame's probe edge until its match has reached the
  // sequencer, with the frame FIFOs that full
  localparam real PASS_NS = 100.0;

  // comparator 0 of every channel, upper half, as sequencer_comparators sets it
  logic [14:0] lead_identity [4] = '{15'h00A0, 15'h01B0, 15'h02C0, 15'h03D0};

  task automatic fill_frame_fifos();
    @(posedge core_clk);
    #0.2;
    core_skip = 2;
    #(FILL_NS);
    core_skip   = 0;
    cap_backlog = 1'b1;

    // Trigger frames then differ by the FIFO fill, not by the crossing.
    cap_align   = 0;
  endtask

  // Marks one frame in each of two channels and waits until both matches
  // have reached the sequencer.
  task automatic mark_pair(int a, int first_a, int b, int first_b);
    int waited;
    marker_halves[a]   = 2'b10;
    marker_identity[a] = lead_identity[a];
    marker_count[a]    = 1;
    marker_stride[a]   = 1;
    marker_first[a]    = first_a;
    marker_halves[b]   = 2'b10;
    marker_identity[b] = lead_identity[b];
    marker_count[b]    = 1;
    marker_stride[b]   = 1;
    marker_first[b]    = first_b;
    waited = 0;
    while (sent_count(a) <= first_a + 1 || sent_count(b) <= first_b + 1) begin
      #1.0;
      waited = waited + 1;
      if (waited > 1000)
        fail($sformatf("probes %0d and %0d present no frames for their markers", a, b));
    end
    #(PASS_NS);
  endtask

  // The condition is B in channel b within limit cycles of A in channel a,
  // and B comes distance cycles after A. A first pair of markers, timed by
  // a timeout counter with a large limit, gives the offset between the two
  // compare stages, and the pair under test is placed from it. The distance
  // that the compare stages saw is then taken from the trigger frames.
  task automatic within_case(int a, int b, int limit, int distance);
    int          measured;
    int          offset;
    int          first_a;
    int          first_b;
    int          seen;
    logic [63:0] data;
    string       what;
    what = $sformatf("B in channel %0d %0d cycles after A in channel %0d, limit %0d", b, distance, a, limit);
    clear_states();
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 0, 64'd1000);
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 1, 64'(limit));
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b0, 1'b0), match_bit(a, 0));
    set_state(1, state_control(2, 7, 0, MODE_TIMEOUT, 1'b0, 1'b0, 1'b1), match_bit(b, 0));
    set_state(2, state_control(3, 2, 2, MODE_PLAIN, 1'b0, 1'b0, 1'b0), match_bit(a, 0));
    set_state(3, state_control(4, 5, 1, MODE_TIMEOUT, 1'b0, 1'b1, 1'b1), match_bit(b, 0));
    arm(4'hF);
    fill_frame_fifos();

    // measuring pair
    first_a = sent_count(a) + 4;
    first_b = sent_count(b) + 14;
    mark_pair(a, first_a, b, first_b);
    expect_status(UNIT_ARMED, 2, '0, {what, ", measuring pair"});
    reg_read(TARGET_TOP, REG_COUNTER_VALUE + 0, data);
    measured = int'(data) + 1;
    offset   = measured - (first_b - first_a);

    // pair under test
    first_a = sent_count(a) + 4;
    first_b = first_a + distance - offset;
    if (first_b < sent_count(b) + 4) begin
      first_a = first_a + sent_count(b) + 4 - first_b;
      first_b = sent_count(b) + 4;
    end
    mark_pair(a, first_a, b, first_b);
    reg_read(TARGET_TOP, REG_STATUS, data);
    if (distance <= limit && int'(data[2:0]) == UNIT_ARMED)
      fail($sformatf("%s: STATUS %h after B, so the condition counted false", what, data));
    if (distance > limit && int'(data[2:0]) != UNIT_ARMED)
      fail($sformatf("%s: STATUS %h after B, so the condition counted true", what, data));
    if (distance <= limit) begin
      cap_trigger_channel = b;
      cap_trigger_index   = first_b;
    end
    else begin
      cap_backlog = 1'b0;
      force_fire();
    end
    finish_capture(what, 20000.0);

    if (trigger_frame[a] < 0 || trigger_frame[b] < 0)
      fail($sformatf("%s: trigger frames %0d and %0d not found", what, trigger_frame[a], trigger_frame[b]));
    seen = (first_b - trigger_frame[b]) - (first_a - trigger_frame[a]);
    if (seen != distance)
      fail($sformatf("%s: the compare stages saw B %0d cycles after A (measuring pair %0d cycles apart)",
                     what, seen, measured));
    if (distance <= limit) begin
      expect_status(UNIT_DONE, 4, '0, what);
      expect_counter(1, distance - 1, distance - 1, what);
    end
    else begin
      expect_status(UNIT_DONE, 5, '0, what);
      expect_counter(1, limit, limit, what);
    end
  endtask

  // A plain condition on channel k fires, and every ring stops after
  // exactly POST_COUNT + 5 frames.
  task automatic loop_case(int k, int post);
    clear_states();
    set_post_count(post);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(k, 0));
    arm(4'hF);
    fill_frame_fifos();
    trigger_marker(k, 2'b10, lead_identity[k]);
    finish_capture($sformatf("channel %0d fires with POST_COUNT %0d and full frame FIFOs", k, post), 20000.0);
  endtask

  // A capture leaves the sequencer in state 1 with counter 1 near 240, and
  // the read that follows the next arm must see state 0 and counter 1 at 0.
  task automatic rearm_then_read(int address);
    int          index;
    logic [63:0] data;
    string       what;
    what = $sformatf("read of address %02h right behind CONTROL = 0x101 in DONE", address);
    clear_states();
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 1, 64'd100000);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b0, 1'b0), match_bit(0, 0));
    set_state(1, state_control(2, 1, 1, MODE_TIMEOUT, 1'b0, 1'b0, 1'b1), '0);
    arm(4'h1);
    inject_marker(0, 2'b10, 15'h00A0, 1, 1, index);
    #(240.0 * core_period_ns);
    force_fire();
    finish_capture("sequencer left in state 1", 10000.0);
    expect_status(UNIT_DONE, 1, '0, "sequencer left in state 1");
    expect_counter(1, 200, 400, "timeout counter left running");

    control_then_read(64'h1 | CONTROL_ARM, TARGET_TOP, address, data);
    if (address == REG_STATUS && (int'(data[2:0]) != UNIT_ARMED || data[6:4] != 3'd0))
      fail($sformatf("%s: STATUS %h, expected unit ARMED and sequencer state 0", what, data));
    if (address != REG_STATUS && data !== 64'h0)
      fail($sformatf("%s: COUNTER_VALUE 1 is %0d, expected 0", what, data));
    shadow_enable    = 4'h1;
    last_accept_time = command_accept_time;
    start_capture(4'h1);
    force_fire();
    finish_capture("capture after the arm", 10000.0);
  endtask

  task automatic test_sequencer();
    int index;
    int first0;
    int first1;
    int limit;
    $display("sequencer: plain, events, timeout across channels, any and all, empty selections, CLEAR, FORCE_FIRE, every comparator");
    power_on();
    for (int k = 0; k < 4; k++) begin
      set_traffic(k, PATTERN_MISS, 100);
      set_window(k, 4, 8);
    end
    set_post_count(8);
    sequencer_comparators();

    $display("  plain condition, comparator on the lower half");
    clear_states();
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 2));
    arm(4'hF);
    inject_marker(1, 2'b10, 15'h01B2, 1, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "marker in the unselected half");
    trigger_marker(1, 2'b01, 15'h01B2);
    finish_capture("plain", 10000.0);
    expect_status(UNIT_DONE, 1, '0, "sequencer state after a plain fire");

    $display("  two states across channels");
    clear_states();
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b0, 1'b0), match_bit(0, 0));
    set_state(1, state_control(2, 1, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(2, 1));
    arm(4'hF);
    inject_marker(2, 2'b10, 15'h02C1, 1, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "second condition first");
    inject_marker(0, 2'b10, 15'h00A0, 1, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 1, '0, "first condition");
    trigger_marker(2, 2'b10, 15'h02C1);
    finish_capture("two states", 10000.0);
    expect_status(UNIT_DONE, 2, '0, "sequencer state after two states");

    $display("  events counter reaching its limit");
    clear_states();
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 1, 64'd3);
    set_state(0, state_control(4, 0, 1, MODE_EVENTS, 1'b0, 1'b1, 1'b0), match_bit(3, 5));
    arm(4'hF);
    inject_marker(3, 2'b01, 15'h03D5, 2, 5, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "two of three events");
    expect_counter(1, 2, 2, "two events");
    trigger_marker(3, 2'b01, 15'h03D5);
    finish_capture("events", 10000.0);
    expect_status(UNIT_DONE, 4, '0, "sequencer state after events");
    expect_counter(1, 3, 3, "three events");

    $display("  the arm clears counters, limit 0 advances on the first event");
    clear_states();
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 2, 64'd0);
    set_state(0, state_control(5, 0, 2, MODE_EVENTS, 1'b0, 1'b1, 1'b0), match_bit(3, 0));
    arm(4'hF);
    expect_counter(1, 0, 0, "counter after the arm");
    trigger_marker(3, 2'b10, 15'h03D0);
    finish_capture("events with limit 0", 10000.0);
    expect_status(UNIT_DONE, 5, '0, "sequencer state after the first event");
    expect_counter(2, 1, 1, "one event");

    $display("  timeout: B too late after A fails");
    clear_states();
    limit = 40;
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 2, 64'(limit));
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b0, 1'b0), match_bit(0, 0));
    set_state(1, state_control(2, 3, 2, MODE_TIMEOUT, 1'b0, 1'b1, 1'b1), match_bit(1, 0));
    set_state(3, state_control(3, 3, 3, MODE_PLAIN, 1'b0, 1'b0, 1'b0), '0);
    arm(4'hF);
    inject_marker(0, 2'b10, 15'h00A0, 1, 1, index);
    #(2.0 * limit * core_period_ns);
    inject_marker(1, 2'b10, 15'h01B0, 1, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 3, '0, "B after the timeout");
    expect_counter(2, limit, limit, "timeout counter at its limit");
    force_fire();
    finish_capture("timeout failed, forced fire", 10000.0);

    $display("  timeout: B in time after A fires");
    arm(4'hF);
    inject_marker(0, 2'b10, 15'h00A0, 1, 1, index);
    #(0.3 * limit * core_period_ns);
    trigger_marker(1, 2'b10, 15'h01B0);
    finish_capture("timeout met", 10000.0);
    expect_status(UNIT_DONE, 2, '0, "sequencer state after the timeout met");
    expect_counter(2, 4, limit - 8, "timeout counter when B came");

    $display("  all-condition within one frame");
    clear_states();
    set_state(0, state_control(6, 0, 0, MODE_PLAIN, 1'b1, 1'b1, 1'b0), match_bit(0, 3) | match_bit(0, 4));
    arm(4'hF);
    inject_marker(0, 2'b01, 15'h00A3, 1, 1, index);
    inject_marker(0, 2'b10, 15'h00A3, 1, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "one half of an all-condition");
    trigger_marker(0, 2'b11, 15'h00A3);
    finish_capture("all within one frame", 10000.0);
    expect_status(UNIT_DONE, 6, '0, "sequencer state after all");

    $display("  any-condition across channels");
    clear_states();
    set_state(0, state_control(7, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(2, 0) | match_bit(3, 0));
    arm(4'hF);
    trigger_marker(3, 2'b10, 15'h03D0);
    finish_capture("any across channels", 10000.0);

    $display("  all-condition across channels needs overlapping matches");
    clear_states();
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b1, 1'b1, 1'b0), match_bit(0, 0) | match_bit(1, 0));
    arm(4'hF);
    inject_marker(0, 2'b10, 15'h00A0, 20, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "all-condition with one channel");
    first0             = sent_count(0) + 3;
    first1             = sent_count(1) + 3;
    marker_halves[0]   = 2'b10;
    marker_identity[0] = 15'h00A0;
    marker_count[0]    = 30;
    marker_stride[0]   = 1;
    marker_first[0]    = first0;
    marker_halves[1]   = 2'b10;
    marker_identity[1] = 15'h01B0;
    marker_count[1]    = 30;
    marker_stride[1]   = 1;
    marker_first[1]    = first1;
    finish_capture("all across channels", 10000.0);
    if (trigger_frame[0] < first0 || trigger_frame[0] >= first0 + 30 ||
        trigger_frame[1] < first1 || trigger_frame[1] >= first1 + 30)
      fail($sformatf("all-condition fired on frames %0d and %0d outside the overlapping markers %0d and %0d",
                     trigger_frame[0], trigger_frame[1], first0, first1));

    $display("  all-condition over no match fires at once");
    clear_states();
    set_state(0, state_control(3, 0, 0, MODE_PLAIN, 1'b1, 1'b1, 1'b0), '0);
    arm(4'hF);
    finish_capture("empty all-condition", 10000.0);
    for (int k = 0; k < 4; k++)
      if (u_monitor.slot_offset[k] != 0 || ch_status[k][41:32] != 0)
        fail($sformatf("channel %0d trigger frame is not the first frame of the capture", k));

    $display("  any-condition over no match and a disabled channel never fire");
    clear_states();
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), '0);
    set_state(1, state_control(2, 1, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), '0);
    arm(4'hF);
    inject_marker(2, 2'b10, 15'h02C0, 4, 3, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "any over no match");
    force_fire();
    finish_capture("empty any-condition, forced fire", 10000.0);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(2, 0));
    arm(4'hB);
    inject_marker(2, 2'b10, 15'h02C0, 4, 3, index);
    #60.0;
    expect_status(UNIT_ARMED, 0, '0, "marker in a disabled channel");
    force_fire();
    finish_capture("disabled channel, forced fire", 10000.0);

    $display("  CLEAR on entry wins over the increment");
    clear_states();
    reg_write(TARGET_TOP, REG_COUNTER_LIMIT + 0, 64'd2);
    set_state(0, state_control(1, 0, 0, MODE_EVENTS, 1'b0, 1'b0, 1'b0), match_bit(2, 0));
    set_state(1, state_control(2, 1, 0, MODE_EVENTS, 1'b0, 1'b1, 1'b1), match_bit(2, 0));
    arm(4'hF);
    inject_marker(2, 2'b10, 15'h02C0, 2, 6, index);
    #60.0;
    expect_status(UNIT_ARMED, 1, '0, "two events then CLEAR");
    expect_counter(0, 0, 0, "counter cleared on entry");
    inject_marker(2, 2'b10, 15'h02C0, 1, 1, index);
    #60.0;
    expect_status(UNIT_ARMED, 1, '0, "third event");
    expect_counter(0, 1, 1, "count after the clear");
    trigger_marker(2, 2'b10, 15'h02C0);
    finish_capture("CLEAR", 10000.0);
    expect_counter(0, 2, 2, "count at the fire");

    $display("  FORCE_FIRE in DONE is ignored");
    index = u_monitor.trace_headers;
    reg_write(TARGET_TOP, REG_CONTROL, 64'hF | CONTROL_FORCE_FIRE);
    #200.0;
    expect_status(UNIT_DONE, 2, '0, "FORCE_FIRE in DONE");
    if (u_monitor.trace_headers != index)
      fail("FORCE_FIRE in DONE sent trace packets");

    $display("  ARM from DONE with a read of STATUS or COUNTER_VALUE 1 right behind");
    rearm_then_read(REG_STATUS);
    rearm_then_read(REG_COUNTER_VALUE + 1);

    $display("  trigger loop with full frame FIFOs: every ring stops at edge 5, B within N of A across channels");
    for (int k = 0; k < 4; k++)
      set_window(k, 16, 32);
    set_post_count(0);
    within_case(1, 0, 1, 1);
    within_case(3, 1, 4, 4);
    within_case(0, 2, 7, 7);
    within_case(2, 3, 12, 12);
    within_case(0, 3, 1, 2);
    within_case(2, 1, 7, 8);
    loop_case(1, 9);
    for (int k = 0; k < 4; k++)
      set_window(k, 4, 8);
    set_post_count(8);

    $display("  every comparator alone over every bit of the lower and upper half, in both polarities");
    sweep_comparators(1'b0, SWEEP_FILL);
    sweep_comparators(1'b1, SWEEP_FILL);
    sweep_comparators(1'b0, ~SWEEP_FILL);
    sweep_comparators(1'b1, ~SWEEP_FILL);
  endtask

  // ==========================================================================
  // Test: trace window
  // ==========================================================================

  task automatic test_window();
    int          start0;
    int          start1;
    int          words;
    logic [63:0] data;
    $display("window: unequal probe rates with a long POST_COUNT, ring wrap, re-arm clipping, empty windows");
    probe_period_ns[0] = 1.0;
    probe_period_ns[1] = 1.25;
    probe_period_ns[2] = 2.0;
    probe_period_ns[3] = 1.6;
    power_on();
    ready_percent = 70;

    $display("  POST_COUNT 1000 with probes at 1.0, 1.25, 2.0 and 1.6 ns");
    set_traffic(0, PATTERN_QUIET, 100);
    set_traffic(1, PATTERN_MIXED, 100);
    set_traffic(2, PATTERN_MISS, 100);
    set_traffic(3, PATTERN_QUIET, 100);
    set_window(0, 200, 900);
    set_window(1, 300, 500);
    set_window(2, 100, 150);
    set_window(3, 1023, 2047);
    set_post_count(1000);
    set_marker_comparator(1, 1, 15'h0777, 1'b0);
    set_marker_comparator(0, 0, 15'h0123, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 1));
    arm(4'hF);
    #700.0;
    trigger_marker(1, 2'b01, 15'h0777);
    finish_capture("unequal rates", 60000.0);

    $display("  re-arm after a full ring with 30 new frames before the trigger");
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_MISS, 0);
    set_window(0, 500, 1000);
    set_window(1, 500, 1000);
    set_post_count(20);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(0, 0));
    arm(4'h3);
    #100.0;
    start0 = sent_count(0);
    start1 = sent_count(1);
    set_traffic(0, PATTERN_MISS, 100);
    set_traffic(1, PATTERN_MISS, 100);
    while (sent_count(0) < start0 + 27)
      #1.0;
    trigger_marker(0, 2'b10, 15'h0123);
    finish_capture("re-arm clipping", 20000.0);
    if (u_monitor.slot_offset[0] != start0 - cap_trigger_index || window_index[0][0] != start0 ||
        window_index[1][0] != start1)
      fail($sformatf("re-armed windows start at frames %0d and %0d with offset %0d, expected %0d, %0d and %0d",
                     window_index[0][0], window_index[1][0], u_monitor.slot_offset[0],
                     start0, start1, start0 - cap_trigger_index));

    $display("  LENGTH 0, a window before the trigger, an idle channel, POST_COUNT 0");
    for (int k = 0; k < 4; k++)
      probe_period_ns[k] = 1.0;
    set_traffic(0, PATTERN_MIXED, 100);
    set_traffic(1, PATTERN_QUIET, 100);
    set_traffic(2, PATTERN_MISS, 0);
    set_traffic(3, PATTERN_MIXED, 100);
    set_window(0, 5, 0);
    set_window(1, 50, 20);
    set_window(2, 10, 20);
    set_window(3, 0, 10);
    set_post_count(0);
    arm(4'hF);
    #200.0;
    force_fire();
    finish_capture("short windows", 20000.0);
    if (window_frames[0] != 0 || window_frames[1] != 20 || window_frames[2] != 0)
      fail("LENGTH 0, the window before the trigger or the idle channel has the wrong size");

    $display("  host_out_ready held low for hundreds of cycles in a readout, then toggling every cycle");
    ready_percent = 100;
    for (int k = 0; k < 4; k++) begin
      set_traffic(k, PATTERN_MISS, 100);
      set_window(k, 60, 120);
    end
    set_post_count(100);
    arm(4'hF);
    #200.0;
    force_fire();
    while (!(u_monitor.window_open && u_monitor.in_trace))
      @(posedge host_clk);
    stall_readout(400, "inside a trace packet");
    while (u_monitor.window_count - cap_window_base < 1)
      @(posedge host_clk);
    stall_readout(300, "between two windows");
    while (!(u_monitor.window_open && u_monitor.in_trace))
      @(posedge host_clk);
    send_read(TARGET_TOP, REG_POST_COUNT);
    stall_readout(300, "with a read response queued");
    take_response(data);
    if (data !== 64'd100)
      fail($sformatf("POST_COUNT read in a stalled readout returns %h", data));
    words        = u_monitor.words_seen;
    ready_toggle = 1'b1;
    wait_windows(30000.0);
    ready_toggle = 1'b0;
    if (u_monitor.words_seen - words < 200)
      fail($sformatf("only %0d words were taken with host_out_ready toggling", u_monitor.words_seen - words));
    check_capture("long stalls, then host_out_ready toggling");
    ready_percent = 100;

    $display("  capture count passing a multiple of 4,096 between the trigger frame and the freeze");
    wrap_case(4094, 0);
    wrap_case(3697, 1023);
  endtask

  // Channel 1 alone presents a frame at every probe edge from well after the
  // arm, so exactly A frames are captured before the marked one.
  task automatic wrap_case(int preceding, int post);
    int    start;
    int    written;
    int    expected_first;
    int    expected_frames;
    string what;
    what = $sformatf("channel 1 fires after A = %0d frames with POST_COUNT %0d", preceding, post);
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_MISS, 0);
    set_window(1, 24, 60);
    set_post_count(post);
    set_marker_comparator(1, 2, 15'h0B02, 1'b0);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 2));
    arm(4'h2);
    #100.0;
    start              = sent_count(1);
    marker_halves[1]   = 2'b01;
    marker_identity[1] = 15'h0B02;
    marker_count[1]    = 1;
    marker_stride[1]   = 1;
    marker_first[1]    = start + preceding;
    set_traffic(1, PATTERN_MISS, 100);
    cap_trigger_channel = 1;
    cap_trigger_index   = start + preceding;
    finish_capture(what, 30000.0);

    written = int'(capture_frames[1]) - preceding;
    if (frames_before[1] != preceding || window_index[1][0] < start)
      fail($sformatf("%s: %0d frames captured before the trigger frame", what, frames_before[1]));
    if ((preceding % 4096) + written <= 4096)
      fail($sformatf("%s: P = %0d, so no multiple of 4,096 lies between the trigger frame and the freeze",
                     what, written));
    window_bounds(24, 60, preceding, written, expected_first, expected_frames);
    if (u_monitor.slot_offset[1] != -24 || u_monitor.slot_length[1] != expected_frames ||
        signed_offset(ch_status[1][27:16]) != -24 || int'(ch_status[1][10:0]) != expected_frames)
      fail($sformatf("%s: trace headers give start %0d length %0d, CH_STATUS %h, expected start -24 length %0d (P %0d)",
                     what, u_monitor.slot_offset[1], u_monitor.slot_length[1], ch_status[1], expected_frames, written));
    for (int i = 0; i < expected_frames; i++)
      if (window_index[1][i] != start + preceding - 24 + i)
        fail($sformatf("%s: window frame %0d is frame %0d, expected %0d", what, i,
                       window_index[1][i] - start, preceding - 24 + i));
  endtask

  // ==========================================================================
  // Test: compression vectors
  // ==========================================================================

  logic [63:0] vector_word [VECTOR_WORDS_MAX];
  int          vector_words;

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // data lines of a memory file, comments and blank lines aside
  function automatic int count_lines(string path);
    int    handle;
    int    lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(line, handle) > 0)
      if (line.len() > 0 && is_hex_digit(line[0]))
        lines = lines + 1;
    $fclose(handle);
    return lines;
  endfunction

  task automatic test_compress();
    int frames;
    $display("compress: a window of %0d frames on every channel against the reference model's words", VECTOR_FRAMES);
    frames = count_lines(VECTOR_FRAME_FILE);
    if (frames < 0)
      fail($sformatf("%s is missing", VECTOR_FRAME_FILE));
    if (frames != VECTOR_FRAMES)
      fail($sformatf("%s holds %0d frames, expected %0d", VECTOR_FRAME_FILE, frames, VECTOR_FRAMES));
    vector_words = count_lines(VECTOR_WORD_FILE);
    if (vector_words < 0)
      fail($sformatf("%s is missing", VECTOR_WORD_FILE));
    if (vector_words == 0 || vector_words > VECTOR_WORDS_MAX)
      fail($sformatf("%s holds %0d words", VECTOR_WORD_FILE, vector_words));
    $readmemh(VECTOR_FRAME_FILE, vector_frame);
    $readmemh(VECTOR_WORD_FILE, vector_word, 0, vector_words - 1);
    if (vector_frame[300][63:0] != 64'hFEED_FACE_CAFE_F00D)
      fail("frame 300 of the vectors is not the marker");

    // Channel 0 fires on its marker and keeps 300 frames on either side of
    // it. The other channels request 512 frames on either side, so their
    // windows hold the same 600 frames whichever frame was their trigger.
    power_on();
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_MISS, 0);
    set_comparator(0, 0, 64'hFEED_FACE_CAFE_F00D, '1, 1'b0);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(0, 0));
    set_window(0, 300, 600);
    for (int k = 1; k < 4; k++)
      set_window(k, 512, 1024);
    set_post_count(1023);
    arm(4'hF);
    #100.0;
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_FILE, 100);
    wait_windows(60000.0);
    expect_status(UNIT_DONE, 1, '0, "after the vector windows");
    read_channel_registers();
    for (int k = 0; k < 4; k++) begin
      if (u_monitor.window_channel[(cap_window_base + k) % 1024] != k)
        fail($sformatf("vector window %0d came from channel %0d", k, u_monitor.window_channel[(cap_window_base + k) % 1024]));
      check_vector_window(k);
    end
    $display("  %0d frames, %0d words, %0d bits match on every channel", VECTOR_FRAMES, vector_words, stream_bits);
  endtask

  task automatic check_vector_window(int k);
    int trigger;
    int skew;
    trigger = int'(ch_status[k][41:32]);
    skew    = int'(trigger_skew(k, 0) / probe_period_ns[k]);
    if (k == 0 && trigger != 300)
      fail($sformatf("channel 0 trigger frame address %0d, the marker is frame 300", trigger));
    if (trigger < 300 - skew || trigger > 300 + skew)
      fail($sformatf("channel %0d trigger frame address %0d, channel 0 fired on frame 300", k, trigger));
    if (u_monitor.slot_length[k] != VECTOR_FRAMES || u_monitor.slot_offset[k] != -trigger)
      fail($sformatf("channel %0d vector window length %0d offset %0d, expected %0d and %0d",
                     k, u_monitor.slot_length[k], u_monitor.slot_offset[k], VECTOR_FRAMES, -trigger));
    if (ch_status[k] != {6'h0, 10'd600, 6'h0, 10'(trigger), 4'h0, 12'(-trigger), 5'h0, 11'd600})
      fail($sformatf("channel %0d CH_STATUS %h after the vector window", k, ch_status[k]));
    if (capture_frames[k] != 600 || lost_frames[k] != 0 || readout_frames[k] != 600)
      fail($sformatf("channel %0d captured %0d, lost %0d, consumed %0d frames",
                     k, capture_frames[k], lost_frames[k], readout_frames[k]));
    if (u_monitor.slot_words[k] != vector_words)
      fail($sformatf("channel %0d sent %0d data words, the model %0d", k, u_monitor.slot_words[k], vector_words));
    for (int i = 0; i < vector_words; i++)
      if (u_monitor.slot_word[k][i] != vector_word[i])
        fail($sformatf("channel %0d data word %0d is %h, the model gives %h", k, i, u_monitor.slot_word[k][i], vector_word[i]));
    decode_window(k, VECTOR_FRAMES);
    for (int f = 0; f < VECTOR_FRAMES; f++)
      if (decoded[f] != vector_frame[f])
        fail($sformatf("channel %0d decoded frame %0d is %h, presented %h", k, f, decoded[f], vector_frame[f]));
  endtask

  // ==========================================================================
  // Test: re-arm
  // ==========================================================================

  task automatic test_rearm();
    int index;
    $display("rearm: traffic and a marker while idle, arm during readout and while armed, re-arm from DONE, probe clock stopped across a re-arm");
    power_on();
    for (int k = 0; k < 4; k++) begin
      set_traffic(k, PATTERN_MISS, 100);
      set_window(k, 1023, 1024);
    end
    set_post_count(30);
    set_marker_comparator(0, 0, 15'h0ABC, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(0, 0));

    $display("  a marker presented while idle does not fire after the arm");
    #200.0;
    inject_marker(0, 2'b10, 15'h0ABC, 2, 7, index);
    #100.0;
    arm(4'hF);
    #150.0;
    expect_status(UNIT_ARMED, 0, '0, "marker from before the arm");
    trigger_marker(0, 2'b10, 15'h0ABC);

    $display("  arm during readout is ignored");
    while (u_monitor.window_count <= cap_window_base)
      @(posedge host_clk);
    reg_write(TARGET_TOP, REG_CONTROL, 64'hF | CONTROL_ARM);
    expect_status(UNIT_READOUT, -1, STATUS_ARM_IGNORED, "arm during readout");
    clear_flags();
    finish_capture("first capture", 30000.0);

    $display("  re-arm from DONE, arm while armed is ignored");
    arm(4'hF);
    #120.0;
    reg_write(TARGET_TOP, REG_CONTROL, 64'hF | CONTROL_ARM);
    expect_status(UNIT_ARMED, 0, STATUS_ARM_IGNORED, "arm while armed");
    clear_flags();
    #60.0;
    trigger_marker(0, 2'b10, 15'h0ABC);
    finish_capture("re-armed capture", 30000.0);

    // Probe clock 0 stops while capture is enabled and restarts behind the
    // next arm. Its probe side still holds the old capture enable then, so
    // frames enter the frame FIFO ahead of the arm's flush and wait there
    // until the flush completes.
    $display("  probe clock 0 stopped in capture and restarted behind the next arm");
    arm(4'h1);
    #100.0;
    probe_running[0] = 1'b0;
    #50.0;
    force_fire();
    finish_capture("capture with probe clock 0 stopped", 30000.0);
    arm(4'h1);
    probe_running[0] = 1'b1;
    cap_restart[0]   = $realtime;
    add_zone(0, cap_restart[0], cap_restart[0] + 5.0 * probe_period_ns[0], FRAME_MAYBE);
    #150.0;
    force_fire();
    finish_capture("capture after probe clock 0 restarted", 30000.0);
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Registers after a core reset: configuration, counters and state all 0.
  task automatic expect_core_reset_values(string what);
    expect_reset_values();
    verify_all(1'b1, what);
    clear_shadows();
  endtask

  // A small capture of every channel, checked in full.
  task automatic full_capture(string what, int enable, int trigger_channel);
    for (int k = 0; k < 4; k++) begin
      set_window(k, 1023, 1024);
      set_traffic(k, PATTERN_QUIET, 100);
    end
    set_post_count(25);
    set_marker_comparator(trigger_channel, 2, 15'h0555, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(trigger_channel, 2));
    arm(enable | (1 << trigger_channel));
    #250.0;
    trigger_marker(trigger_channel, 2'b10, 15'h0555);
    finish_capture(what, 30000.0);
  endtask

  // Holds a read of ID from the first host cycle after the core reset ends
  // until a host reset opens the link.
  task automatic core_reset_with_held_read(string what);
    int responses;
    responses = u_monitor.response_count;
    fork
      pulse_core_reset_minimum();
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        send_read(TARGET_TOP, REG_ID);
      end
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        #300.0;
        if (u_monitor.response_count != responses)
          fail($sformatf("%s: a read was answered while the link was closed", what));
        ready_percent = 100;
        pulse_host_reset_minimum();
      end
    join
    begin
      logic [63:0] data;
      take_response(data);
      if (data !== id_value())
        fail($sformatf("%s: held read returns %h", what, data));
    end
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  localparam int CAPTURE_RESETS = 12;

  task automatic test_reset_core();
    $display("reset_core: alone in capture and in readout, minimum length, held access, link closed until a host reset, repeated in capture");
    probe_period_ns[3] = 2.0;
    power_on();

    $display("  core reset of %0.1f ns during capture", core_reset_minimum());
    for (int k = 0; k < 4; k++) begin
      set_window(k, 1023, 1024);
      set_traffic(k, PATTERN_QUIET, 100);
    end
    set_post_count(25);
    set_marker_comparator(1, 2, 15'h0555, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 2));
    arm(4'hF);
    #200.0;
    core_reset_with_held_read("core reset in capture");
    expect_core_reset_values("after a core reset in capture");
    full_capture("capture after a core reset", 4'hF, 1);

    $display("  core reset during readout");
    set_post_count(25);
    arm(4'hF);
    #400.0;
    trigger_marker(1, 2'b10, 15'h0555);
    while (!(u_monitor.window_count > cap_window_base && u_monitor.window_open && u_monitor.next_packet >= 1))
      @(posedge host_clk);
    core_reset_with_held_read("core reset in readout");
    expect_core_reset_values("after a core reset in readout");
    full_capture("capture after a core reset in readout", 4'hF, 3);

    $display("  core reset with host_out_ready low and the host-out FIFO full");
    set_post_count(25);
    arm(4'h9);
    #300.0;
    trigger_marker(3, 2'b10, 15'h0555);
    while (!(u_monitor.window_open && u_monitor.in_trace))
      @(posedge host_clk);
    ready_percent = 0;
    #400.0;
    core_reset_with_held_read("core reset with readout stalled");
    expect_core_reset_values("after a core reset with readout stalled");
    full_capture("capture after a stalled readout", 4'hA, 1);

    // A core reset that leaves a frame FIFO's pointers one frame apart from
    // its counts makes that channel start its next capture a frame late. The
    // resets are repeated so that such offsets add up, and the probe clocks
    // stop over the arm so that the start is timed from their restart.
    $display("  %0d core resets in capture, then a capture with the probe clocks restarted after the arm", CAPTURE_RESETS);
    for (int i = 0; i < CAPTURE_RESETS; i++) begin
      reg_write(TARGET_TOP, REG_CONTROL, 64'hF | CONTROL_ARM);
      #150.0;
      fork
        pulse_core_reset_minimum();
        begin
          wait (core_rst_n === 1'b0);
          wait (core_rst_n === 1'b1);
          pulse_host_reset_minimum();
        end
      join
    end
    clear_shadows();
    for (int k = 0; k < 4; k++)
      set_window(k, 1023, 1024);
    set_post_count(25);
    set_marker_comparator(1, 2, 15'h0555, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 2));

    // probe clocks stopped until the STATUS read behind the arm is answered
    for (int k = 0; k < 4; k++)
      probe_running[k] = 1'b0;
    arm(4'hF);
    for (int k = 0; k < 4; k++) begin
      probe_running[k] = 1'b1;
      cap_restart[k]   = $realtime;
      add_zone(k, cap_restart[k], cap_restart[k] + 5.0 * probe_period_ns[k], FRAME_MAYBE);
    end
    #250.0;
    trigger_marker(1, 2'b10, 15'h0555);
    finish_capture("capture after repeated core resets", 30000.0);
  endtask

  // ==========================================================================
  // Test: host reset
  // ==========================================================================

  logic [63:0] access_value [4];

  // The host reset is asserted a number of host cycles after the access was
  // taken on host_in, and the channel is read in the first cycle after it.
  task automatic host_reset_in_access(int k, int delay, bit write);
    logic [63:0] data;
    logic [63:0] written;
    int          responses;
    string       kind;
    string       what;
    if (write)
      kind = "write";
    else
      kind = "read";
    what      = $sformatf("host reset %0d host cycles after a %s of channel %0d", delay, kind, k);
    written   = access_value[k] ^ 64'h5A00_0000_0000_0000 ^ 64'(delay << 8);
    responses = u_monitor.response_count;
    if (write)
      reg_write(k, REG_COMPARE_VALUE + 2, written);
    else
      send_read(k, REG_COMPARE_VALUE + 2);
    repeat (delay)
      @(posedge host_clk);
    pulse_host_reset_minimum();
    if (!write && u_monitor.response_count > responses) begin
      take_response(data);
      if (data !== access_value[k])
        fail($sformatf("%s: the read returned %h, expected %h", what, data, access_value[k]));
    end
    forget_reads();
    fork
      expect_ready_after_release();
    join_none
    expect_read(k, REG_WINDOW, {37'h0, 11'(shadow_length[k]), 6'h0, 10'(shadow_pre[k])}, what);
    reg_read(k, REG_COMPARE_VALUE + 2, data);
    if (write && data !== access_value[k] && data !== written)
      fail($sformatf("%s: COMPARE_VALUE 2 reads %h, expected %h or %h", what, data, access_value[k], written));
    if (!write && data !== access_value[k])
      fail($sformatf("%s: COMPARE_VALUE 2 reads %h, expected %h", what, data, access_value[k]));
    access_value[k] = data;
  endtask

  task automatic test_reset_host();
    logic [63:0] data;
    realtime     released;
    $display("reset_host: inside an inbound packet, in a channel access, inside an outbound packet, first access after release, end of readout, end of a window's compression");
    power_on();

    $display("  host reset between a write header and its data word");
    set_window(0, 85, 102);
    set_post_count(9);
    expect_read(TARGET_TOP, REG_POST_COUNT, 64'd9, "POST_COUNT before a partial write");
    host_send(write_header(0, REG_WINDOW));
    #30.0;
    reopen_link();
    expect_read(0, REG_WINDOW, {37'h0, 11'd102, 6'h0, 10'd85}, "WINDOW after a dropped partial write");
    host_send(write_header(TARGET_TOP, REG_POST_COUNT));
    #5.0;
    reopen_link();
    set_post_count(677);
    expect_read(TARGET_TOP, REG_POST_COUNT, 64'd677, "POST_COUNT written after a host reset");
    expect_status(UNIT_IDLE, 0, '0, "after host resets inside inbound packets");

    // A read or write that reached a channel is completed or dropped as a
    // whole, and the next access to that channel returns its own data.
    $display("  host reset in each host cycle of a channel read or write");
    for (int k = 0; k < 4; k++) begin
      access_value[k] = 64'h0123_4567_89AB_CDE0 + 64'(k);
      reg_write(k, REG_COMPARE_VALUE + 2, access_value[k]);
      set_window(k, 10 + k, 40 + k);
    end

    // A host reset may drop whole writes that still wait in the host-in
    // FIFO. Accesses are carried out in arrival order, so these reads make
    // every setup write certain before the first reset.
    for (int k = 0; k < 4; k++) begin
      expect_read(k, REG_COMPARE_VALUE + 2, access_value[k], "setup of the host reset sweep");
      expect_read(k, REG_WINDOW, {37'h0, 11'(shadow_length[k]), 6'h0, 10'(shadow_pre[k])},
                  "setup of the host reset sweep");
    end

    for (int k = 0; k < 4; k++) begin
      for (int delay = 0; delay < 23; delay++)
        host_reset_in_access(k, delay, 1'b0);
      for (int delay = 0; delay < 12; delay++)
        host_reset_in_access(k, delay, 1'b1);
    end

    $display("  host reset with every gate closed, then a first read of the top and of a channel");
    #200.0;
    reopen_link();
    #200.0;
    fork
      pulse_host_reset_minimum();
      begin
        wait (host_rst_n === 1'b0);
        wait (host_rst_n === 1'b1);
        expect_read(1, REG_WINDOW, {37'h0, 11'(shadow_length[1]), 6'h0, 10'(shadow_pre[1])},
                    "channel read in the first host cycle after a host reset");
      end
    join

    $display("  host reset inside a trace packet restarts the readout");
    for (int k = 0; k < 4; k++)
      set_traffic(k, PATTERN_MIXED, 100);
    set_window(0, 200, 260);
    set_window(2, 300, 320);
    set_window(3, 100, 300);
    set_traffic(2, PATTERN_MISS, 100);
    set_post_count(40);
    set_marker_comparator(2, 7, 15'h0C0C, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(2, 7));
    arm(4'hD);
    #400.0;
    trigger_marker(2, 2'b10, 15'h0C0C);
    while (!(u_monitor.window_open && u_monitor.current_channel == 2 && u_monitor.next_packet >= 2))
      @(posedge host_clk);
    cap_window_base = u_monitor.window_count;
    reopen_link();
    finish_capture("readout restarted by a host reset", 30000.0);

    $display("  host reset with the readout stalled");
    arm(4'hD);
    #400.0;
    trigger_marker(2, 2'b10, 15'h0C0C);
    while (!(u_monitor.window_open && u_monitor.current_channel == 0 && u_monitor.in_trace))
      @(posedge host_clk);
    ready_percent = 0;
    #300.0;
    cap_window_base = u_monitor.window_count;
    ready_percent = 60;
    reopen_link();
    finish_capture("stalled readout restarted", 30000.0);
    ready_percent = 100;

    $display("  host reset after DONE sends nothing again");
    cap_window_base = u_monitor.window_count;
    reopen_link();
    #500.0;
    if (u_monitor.window_count != cap_window_base)
      fail("a host reset after DONE resent windows");
    expect_status(UNIT_DONE, -1, '0, "host reset after DONE");

    $display("  host reset while the last packet waits in the host-out FIFO");
    clear_states();
    set_traffic(0, PATTERN_MISS, 100);
    set_window(0, 10, 16);
    set_post_count(20);
    arm(4'h1);
    #200.0;
    force_fire();
    stall_after_first_header();
    #2000.0;
    cap_window_base = u_monitor.window_count;
    pulse_host_reset_minimum();
    released      = $realtime;
    ready_percent = 100;
    forget_reads();
    while (u_monitor.window_count == cap_window_base) begin
      @(posedge host_clk);
      if ($realtime > released + 10000.0)
        fail("host reset while the last packet waited in the host-out FIFO: no complete window within 10000 ns of the release");
    end
    check_capture("host reset with the last packet not yet taken");

    $display("  the readout lasts until the host has taken the last word");
    arm(4'h1);
    #200.0;
    force_fire();
    stall_after_first_header();
    #1000.0;
    send_read(TARGET_TOP, REG_STATUS);
    #200.0;
    ready_percent = 100;
    take_response(data);
    if (int'(data[2:0]) != UNIT_READOUT)
      fail($sformatf("STATUS %h read while the window's words wait on host_out, expected unit READOUT", data));
    finish_capture("window held on host_out", 10000.0);

    $display("  arm or host reset after the last trace word, read responses still queued");
    set_post_count(200);
    readout_end_case(8, 1, 1'b0);
    readout_end_case(23, 3, 1'b0);
    readout_end_case(13, 1, 1'b1);
    readout_end_case(19, 3, 1'b1);

    $display("  host reset released in each core cycle around the end of a window's compression");
    clear_states();
    set_traffic(0, PATTERN_MIXED, 100);
    set_window(0, WINDOW_END_LENGTH, WINDOW_END_LENGTH);
    set_post_count(0);
    for (int step = 0; step < WINDOW_END_STEPS; step++)
      host_reset_at_window_end(step);
  endtask

  // host_out_ready falls at the edge that takes the first trace header
  task automatic stall_after_first_header();
    while (!(host_out_valid === 1'b1 && host_out_ready === 1'b1 && host_out_data[63:60] == HEADER_TRACE &&
             host_out_data[55]))
      @(negedge host_clk);
    ready_percent = 0;
    @(posedge host_clk);
    #0.1;
    if (!u_monitor.window_open || u_monitor.slot_words[u_monitor.current_channel] != 0)
      fail("host_out_ready did not stop the readout after the first trace header");
  endtask

  // Channel 0's window is one packet. Reads sent after its header wait
  // behind it, and host_out_ready is low again from the edge after the one
  // that takes the last data word, so their responses stay queued. The
  // readout has ended with that word, so an arm 30 host cycles later is
  // carried out and a host reset sends nothing again.
  task automatic readout_end_case(int length, int reads, bit host_reset);
    logic [63:0] data;
    logic [63:0] expected [3];
    int          target   [3];
    int          address  [3];
    int          headers;
    realtime     arm_time;
    string       queued;
    string       what;
    queued = (reads == 1) ? "one read response" : $sformatf("%0d read responses", reads);
    if (host_reset)
      what = $sformatf("host reset 30 host cycles after the last trace word, %s queued behind it", queued);
    else
      what = $sformatf("arm 30 host cycles after the last trace word, %s queued behind it", queued);
    target   = '{0, TARGET_TOP, TARGET_TOP};
    address  = '{REG_WINDOW, REG_POST_COUNT, REG_ID};
    expected[0] = {37'h0, 11'(length), 16'h0};
    expected[1] = 64'(shadow_post);
    expected[2] = id_value();
    set_window(0, 0, length);
    clear_flags();
    arm(4'h1);
    #(300.0 * probe_period_ns[0]);
    force_fire();
    stall_after_first_header();
    for (int i = 0; i < reads; i++)
      send_read(target[i], address[i]);
    repeat (200)
      @(posedge host_clk);
    ready_percent = 100;

    // host_out_ready falls after the edge that takes the last data word
    while (!(host_out_valid === 1'b1 && host_out_ready === 1'b1 && u_monitor.in_trace &&
             u_monitor.last_packet && u_monitor.words_left == 1))
      @(negedge host_clk);
    ready_percent = 0;
    @(posedge host_clk);
    #0.1;
    if (u_monitor.window_open || u_monitor.slot_packets[0] != 1 || u_monitor.slot_words[0] >= 64)
      fail($sformatf("%s: channel 0 window of %0d words in %0d packets, expected one packet of under 64",
                     what, u_monitor.slot_words[0], u_monitor.slot_packets[0]));
    repeat (29)
      @(posedge host_clk);

    if (host_reset) begin
      headers = u_monitor.trace_headers;
      pulse_host_reset_minimum();
      ready_percent = 100;
      forget_reads();
      #500.0;
      if (u_monitor.trace_headers != headers)
        fail($sformatf("%s: the window was sent again, but the readout ended when the host took the last trace word", what));
      expect_status(UNIT_DONE, -1, '0, what);
      return;
    end

    reg_write(TARGET_TOP, REG_CONTROL, 64'h1 | CONTROL_ARM);
    arm_time = last_accept_time;
    repeat (60)
      @(posedge host_clk);
    ready_percent = 100;
    send_read(TARGET_TOP, REG_STATUS);
    for (int i = 0; i < reads; i++) begin
      take_response(data);
      if (data !== expected[i])
        fail($sformatf("%s: target %0d address %02h reads %h, expected %h", what, target[i], address[i], data, expected[i]));
    end
    take_response(data);
    if (int'(data[2:0]) != UNIT_ARMED || (data & STATUS_ARM_IGNORED) != 0)
      fail($sformatf("%s: STATUS %h, expected unit ARMED without ARM_IGNORED, because the unit is DONE once the host has taken the last trace word",
                     what, data));
    shadow_enable    = 4'h1;
    last_accept_time = arm_time;
    start_capture(4'h1);
    force_fire();
    finish_capture("capture armed after the last trace word", 10000.0);
  endtask

  // A host reset restarts channel 0's readout while its first pass still
  // compresses the window, one core cycle later in each step. The steps
  // span the first pass's last frames, so that some restart meets the last
  // frame in each stage of the compressor.
  localparam int  WINDOW_END_LENGTH  = 80;
  localparam int  WINDOW_END_STEPS   = 20;

  // from the forced fire to the host reset of the first step
  localparam real WINDOW_END_LEAD_NS = 27.5;

  task automatic host_reset_at_window_end(int step);
    arm(4'h1);
    #(200.0 * probe_period_ns[0]);
    force_fire();
    #(cap_force_time + WINDOW_END_LEAD_NS + step * core_period_ns - $realtime);
    cap_window_base = u_monitor.window_count;
    host_rst_n = 1'b0;
    #(host_reset_minimum());
    host_rst_n = 1'b1;
    forget_reads();
    finish_capture($sformatf("readout restarted at step %0d of the window end sweep", step), 10000.0);
  endtask

  // ==========================================================================
  // Test: probe reset
  // ==========================================================================

  // Frames sampled shortly before the reset may be in the FIFO when it is
  // cleared, and the first few after it may pass its synchronizer.
  task automatic pulse_probe_reset(int k, real release_delay, bit exact);
    realtime asserted;
    @(posedge probe_clk[k]);
    #0.1;
    probe_rst_n[k] = 1'b0;
    asserted       = $realtime;
    #(probe_reset_minimum(k));
    if (!exact) begin
      @(posedge core_clk);
      #(release_delay);
    end
    probe_rst_n[k] = 1'b1;
    add_zone(k, asserted - 12.0 * probe_period_ns[k], asserted + 3.0 * probe_period_ns[k], FRAME_MAYBE);
    add_zone(k, asserted + 3.0 * probe_period_ns[k], $realtime, FRAME_NEVER);
  endtask

  // A probe reset of exactly the minimum length, with the arm's data word
  // taken on host_in about lead_ns before the release.
  task automatic probe_reset_with_arm(int k, real lead_ns);
    realtime asserted;
    realtime released;
    fork
      begin
        @(posedge probe_clk[k]);
        #0.1;
        probe_rst_n[k] = 1'b0;
        asserted       = $realtime;
        #(probe_reset_minimum(k));
        probe_rst_n[k] = 1'b1;
        released       = $realtime;
      end
      begin
        wait (probe_rst_n[k] === 1'b0);
        #(probe_reset_minimum(k) - lead_ns - 2.0 * host_period_ns);
        reg_write(TARGET_TOP, REG_CONTROL, 64'(1 << k) | CONTROL_ARM);
      end
    join
    shadow_enable = 1 << k;
    start_capture(1 << k);
    add_zone(k, asserted - 12.0 * probe_period_ns[k], asserted + 3.0 * probe_period_ns[k], FRAME_MAYBE);
    add_zone(k, asserted + 3.0 * probe_period_ns[k], released, FRAME_NEVER);
    add_zone(k, released, released + probe_period_ns[k], FRAME_MAYBE);
  endtask

  // Every frame sampled in an interval is captured or counted lost.
  task automatic check_conservation(int k, realtime first, realtime last, int lost, int slack, string what);
    int presented;
    int captured;
    presented = frame_at(k, last) - frame_at(k, first);
    captured  = 0;
    if (window_frames[k] == 0 ||
        (sent_time(k, window_index[k][0]) >= first && u_monitor.slot_offset[k] != -frames_before[k]) ||
        sent_time(k, window_index[k][window_frames[k] - 1]) < last)
      fail($sformatf("%s: channel %0d window does not span %0.1f to %0.1f ns", what, k, first, last));
    for (int i = 0; i < window_frames[k]; i++)
      if (sent_time(k, window_index[k][i]) >= first && sent_time(k, window_index[k][i]) < last)
        captured = captured + 1;
    if (captured + lost > presented || captured + lost < presented - slack)
      fail($sformatf("%s: channel %0d presented %0d frames, captured %0d and lost %0d",
                     what, k, presented, captured, lost));
  endtask

  // Probe reset in each probe cycle after an arm
  localparam int RESET_SWEEP_FIRST  = 0;
  localparam int RESET_SWEEP_LAST   = 21;
  localparam int RESET_SWEEP_FRAMES = 80;

  // Frames that a capture passes through the frame FIFO after its last
  // reset must come to 64 to 127 modulo 128, kept away from both ends.
  function automatic bit fifo_count_fits(int frames);
    return frames % 128 >= 72 && frames % 128 <= 112;
  endfunction

  task automatic probe_reset_after_arm(int k, int cycles);
    realtime asserted;
    realtime released;
    int      accepted;
    string   what;
    what     = $sformatf("probe reset of channel %0d %0d probe cycles after the arm", k, cycles);
    accepted = host_in_accepted + 2;
    fork
      begin
        reg_write(TARGET_TOP, REG_CONTROL, 64'(1 << k) | CONTROL_ARM);
        shadow_enable = 1 << k;
        start_capture(1 << k);
      end
      begin
        wait (host_in_accepted >= accepted);
        repeat (cycles)
          @(posedge probe_clk[k]);
        #0.1;
        probe_rst_n[k] = 1'b0;
        asserted       = $realtime;
        #(probe_reset_minimum(k));
        probe_rst_n[k] = 1'b1;
        released       = $realtime;
      end
    join
    add_zone(k, asserted - 12.0 * probe_period_ns[k], asserted + 3.0 * probe_period_ns[k], FRAME_MAYBE);
    add_zone(k, asserted + 3.0 * probe_period_ns[k], released, FRAME_NEVER);
    cap_release[k] = released;
    while (sent_count(k) < frame_at(k, released) + RESET_SWEEP_FRAMES)
      #1.0;
    force_fire();
    finish_capture(what, 30000.0);
    if (!fifo_count_fits(release_frames[k]))
      fail($sformatf("%s: %0d frames after the release leave the frame FIFO outside the swept case",
                     what, release_frames[k]));
  endtask

  localparam int  FULL_SEGMENTS   = 3;
  localparam real FULL_SEGMENT_NS = 180.0;

  // The specification gives no length for the frame FIFO's hold-off after a
  // stopped probe clock runs again, and the bench allows this much.
  localparam real RESTART_HOLD_NS = 40.0;
  localparam int  RESTART_FRAMES  = 48;

  // A synchronizer is taken to resolve late only where the core edge comes
  // this soon after the probe edge. The specification gives no window.
  localparam real SYNC_WINDOW_NS = 0.1;
  localparam int  LATENCY_CASES  = 12;
  localparam int  RATE_ROUNDS    = 2;

  // first core edge at or after a time
  function automatic int core_edge_at(realtime moment);
    int low;
    int high;
    int middle;
    low  = (core_edges > CORE_EDGE_LOG) ? core_edges - CORE_EDGE_LOG : 0;
    high = core_edges;
    while (low < high) begin
      middle = (low + high) / 2;
      if (core_edge_time[middle % CORE_EDGE_LOG] < moment)
        low = middle + 1;
      else
        high = middle;
    end
    if (low >= core_edges)
      fail($sformatf("no core edge logged after %0.3f ns", moment));
    return low;
  endfunction

  // Core cycle, numbered by its first edge, in which a frame reaches the
  // compare stage: the fifth core edge after the second probe edge that
  // follows the frame's own, or the sixth inside SYNC_WINDOW_NS.
  function automatic int stage_cycle_first(int k, int index);
    return core_edge_at(sent_time(k, index + 2)) + 4;
  endfunction

  function automatic int stage_cycle_last(int k, int index);
    realtime second;
    int      edge_index;
    second     = sent_time(k, index + 2);
    edge_index = core_edge_at(second);
    if (core_edge_time[edge_index % CORE_EDGE_LOG] - second < SYNC_WINDOW_NS)
      return edge_index + 5;
    return edge_index + 4;
  endfunction

  // One fire cycle X must fit every channel. T is the first frame to reach
  // the compare stage in X or later, in the trigger channel exactly in X,
  // and the P frames from T are those that reach it up to X + POST_COUNT + 4.
  task automatic check_trigger_cycle(string what);
    int    base;
    int    low;
    int    high;
    int    first;
    int    last;
    int    t;
    int    written;
    string fits;
    base = core_edge_at(cap_arm_time);
    low  = 0;
    high = core_edges + 1000000;
    fits = "";
    for (int k = 0; k < 4; k++) begin
      if (!cap_enable[k])
        continue;
      t = trigger_frame[k];
      if (t < 1 || frames_before[k] < 0)
        fail($sformatf("%s: channel %0d trigger frame was not found in its window", what, k));
      written = int'(capture_frames[k]) - frames_before[k];
      if (k == cap_trigger_channel)
        first = stage_cycle_first(k, t);
      else
        first = stage_cycle_first(k, t - 1) + 1;
      last = stage_cycle_last(k, t);
      if (written > 0) begin
        if (stage_cycle_first(k, t + written - 1) - cap_post - 4 > first)
          first = stage_cycle_first(k, t + written - 1) - cap_post - 4;
        if (stage_cycle_last(k, t + written) - cap_post - 5 < last)
          last = stage_cycle_last(k, t + written) - cap_post - 5;
      end
      fits = {fits, $sformatf(" channel %0d T %0d P %0d cycles %0d to %0d,", k, t, written, first - base, last - base)};
      if (first > low)
        low = first;
      if (last < high)
        high = last;
    end
    if (low > high)
      fail($sformatf("%s: no common fire cycle for the trigger frames and P, so a frame missed the compare stage at the fifth core edge after the second probe edge that follows (core cycles after the arm:%s)",
                     what, fits.substr(0, fits.len() - 2)));
  endtask

  // Channel j is reset 100 to 200 frames after the arm, and its one frame
  // that matches comparator c comes near_low to near_high frames after the
  // release in even cases and 4 to 60 in odd ones. The release falls 0.1 ns
  // or more after a probe edge and 0.2 ns or more ahead of the next.
  task automatic reset_then_fire(int j, int case_index, int near_low, int near_high);
    int          c;
    bit          upper;
    logic [14:0] identity;
    int          post;
    int          offset;
    int          first;
    real         extra;
    realtime     asserted;
    realtime     released;
    string       what;
    c        = random_range(0, comparators - 1);
    upper    = 1'(random_range(0, 1));
    identity = 15'(15'h0700 + case_index);
    post     = random_range(0, 11);
    offset   = case_index % 2 == 0 ? random_range(near_low, near_high) : random_range(4, 60);
    extra    = probe_period_ns[j] * random_range(0, 1) + 0.01 * random_range(0, int'(100.0 * probe_period_ns[j]) - 30);
    what     = $sformatf("channel %0d reset %0.2f ns over the minimum, comparator %0d fires on frame %0d after the release, POST_COUNT %0d, probe periods %0.2f %0.2f %0.2f %0.2f ns",
                         j, extra, c, offset, post,
                         probe_period_ns[0], probe_period_ns[1], probe_period_ns[2], probe_period_ns[3]);
    set_post_count(post);
    set_marker_comparator(j, c, identity, upper);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(j, c));
    arm(4'hF);
    first = frame_at(j, cap_arm_time) + random_range(100, 200);
    while (sent_count(j) < first)
      #1.0;

    // The probe clock runs at its period, so the first frame sampled after
    // the release is known when the reset starts.
    @(posedge probe_clk[j]);
    #0.1;
    probe_rst_n[j] = 1'b0;
    asserted       = $realtime;
    first          = sent_count(j) - 2 + int'($ceil((0.1 + probe_reset_minimum(j) + extra) / probe_period_ns[j]));

    marker_halves[j]    = upper ? 2'b10 : 2'b01;
    marker_identity[j]  = identity;
    marker_count[j]     = 1;
    marker_stride[j]    = 1;
    marker_first[j]     = first + offset - 1;
    cap_trigger_channel = j;
    cap_trigger_index   = first + offset - 1;
    #(probe_reset_minimum(j) + extra);
    probe_rst_n[j] = 1'b1;
    released       = $realtime;
    add_zone(j, asserted - 12.0 * probe_period_ns[j], asserted + 3.0 * probe_period_ns[j], FRAME_MAYBE);
    add_zone(j, asserted + 3.0 * probe_period_ns[j], released, FRAME_NEVER);
    while (sent_count(j) <= cap_trigger_index + 2)
      #1.0;
    if (frame_at(j, released) != first)
      fail($sformatf("%s: frame %0d is the first sampled after the release, the bench expected %0d",
                     what, frame_at(j, released), first));
    finish_capture(what, 30000.0);
    check_trigger_cycle(what);
  endtask

  task automatic test_reset_probe();
    realtime     stop_time;
    realtime     restart_time;
    realtime     release_time;
    realtime     segment_first [FULL_SEGMENTS];
    realtime     segment_last  [FULL_SEGMENTS];
    int          segment_lost  [FULL_SEGMENTS][4];
    int          lost;
    int          first_frame;
    logic [63:0] data;
    $display("reset_probe: each channel alone, release swept over the core phase, idle channels armed at the release, stopped partner clocks, frame FIFOs held full, trigger frames after a release");
    power_on();
    for (int k = 0; k < 4; k++) begin
      set_traffic(k, PATTERN_QUIET, 100);
      set_window(k, 1023, 1024);
    end
    set_post_count(10);
    for (int k = 0; k < 4; k++)
      set_marker_comparator(k, 1, 15'h0606, 1'b1);

    $display("  channel 1 reset seven times in capture, release swept over the core cycle");
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(2, 1));
    arm(4'h6);
    #100.0;
    for (int i = 0; i < 6; i++) begin
      pulse_probe_reset(1, 0.05 + 0.15 * i, 1'b0);
      #40.0;
    end
    pulse_probe_reset(1, 0.0, 1'b1);
    #40.0;
    trigger_marker(2, 2'b10, 15'h0606);
    finish_capture("channel 1 resets", 30000.0);

    $display("  channels 0, 2 and 3 reset alone in one capture");
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 1));
    arm(4'hF);
    #100.0;
    pulse_probe_reset(0, 0.3, 1'b0);
    #30.0;
    pulse_probe_reset(2, 0.0, 1'b1);
    #30.0;
    pulse_probe_reset(3, 0.7, 1'b0);
    #30.0;
    pulse_probe_reset(0, 0.0, 1'b1);
    #40.0;
    trigger_marker(1, 2'b10, 15'h0606);
    finish_capture("channels 0, 2 and 3 resets", 30000.0);

    $display("  channel 3 reset while idle with its gate closed");
    reg_write(TARGET_TOP, REG_CONTROL, 64'h0);
    #50.0;
    pulse_probe_reset(3, 0.0, 1'b1);
    #100.0;
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(3, 1));
    arm(4'h8);
    #200.0;
    trigger_marker(3, 2'b10, 15'h0606);
    finish_capture("channel 3 after an idle reset", 30000.0);

    // The gate of the channel is closed when its reset starts, and capture
    // starts near the release, so frames right after the release must find
    // the frame FIFO out of hold-off.
    $display("  each channel reset while idle at the minimum length, armed close to the release");
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), '0);
    for (int k = 0; k < 4; k++)
      for (int lead = 16; lead >= -2; lead -= 6) begin
        reg_write(TARGET_TOP, REG_CONTROL, 64'h0);
        #100.0;
        probe_reset_with_arm(k, real'(lead));
        #150.0;
        force_fire();
        finish_capture($sformatf("channel %0d with the arm %0d ns ahead of its release", k, lead), 30000.0);
      end

    $display("  channel 1 reset while the core clock is stopped");
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(0, 1));
    arm(4'h3);
    #100.0;
    @(posedge core_clk);
    #0.2;
    core_running = 1'b0;
    stop_time    = $realtime;
    #20.0;
    pulse_probe_reset(1, 0.0, 1'b1);
    release_time = $realtime;
    #60.0;
    core_running = 1'b1;
    restart_time = $realtime;
    for (int k = 0; k < 2; k++) begin
      add_zone(k, stop_time - 5.0, restart_time + 40.0, FRAME_MAYBE);
      cap_expect_lost[k] = -1;
    end

    // Channel 0 drains a full FIFO for about a microsecond after the core
    // clock restarts, and channel 1 does not, so their trigger frames differ.
    cap_align = 0;
    #100.0;
    trigger_marker(0, 2'b10, 15'h0606);
    finish_capture("core clock stopped", 30000.0);
    check_conservation(0, stop_time - 5.0, restart_time + 40.0, int'(lost_frames[0]), 0, "core clock stopped");
    check_conservation(1, release_time, restart_time + 40.0, int'(lost_frames[1]), 0,
                       "probe reset with the core clock stopped");
    if (lost_frames[0] == 0 || lost_frames[1] == 0)
      fail("no frame was counted lost while the core clock was stopped");

    $display("  core reset with probe clock 0 stopped, arm before it runs again");
    probe_running[0] = 1'b0;
    #20.0;
    core_rst_n = 1'b0;
    #(3.0 * core_reset_minimum());
    core_rst_n = 1'b1;
    #50.0;
    reopen_link();
    clear_shadows();
    set_window(0, 1023, 1024);
    set_window(1, 1023, 1024);
    set_post_count(10);
    set_marker_comparator(1, 1, 15'h0606, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(1, 1));
    arm(4'h3);
    #80.0;
    probe_running[0] = 1'b1;
    restart_time     = $realtime;
    add_zone(0, restart_time, restart_time + 40.0, FRAME_MAYBE);
    cap_expect_lost[0] = -1;
    #200.0;
    trigger_marker(1, 2'b10, 15'h0606);
    finish_capture("probe clock 0 restarted", 30000.0);
    // The capture enable crosses into the restarted probe domain within four
    // of its cycles, and frames before that are discarded uncounted.
    check_conservation(0, restart_time, restart_time + 40.0, int'(lost_frames[0]), 4, "probe clock restarted");

    // An arm flushes every frame FIFO, enabled or not, so this one makes
    // the capture below the third arm of channel 0 since the core reset.
    $display("  arm with no channel enabled");
    arm(4'h0);
    force_fire();
    wait_unit(UNIT_DONE, 1000.0, "forced fire with no channel enabled");

    // The core clock leaves out every other pulse while every probe presents
    // a frame in each cycle, so the frame FIFOs fill and stay full while the
    // core side reads. The probes then go idle until the FIFOs have drained,
    // and LOST_FRAMES is read once it has settled. Every frame presented in a
    // segment must reach the ring in order or be counted in that segment's
    // growth of LOST_FRAMES.
    $display("  frame FIFOs held full by a core clock that leaves out every other pulse");
    for (int k = 0; k < 4; k++) begin
      set_window(k, 1023, 1024);
      set_traffic(k, PATTERN_QUIET, 100);
    end
    set_post_count(10);
    set_marker_comparator(0, 1, 15'h0606, 1'b1);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(0, 1));
    arm(4'hF);
    #100.0;
    for (int segment = 0; segment < FULL_SEGMENTS; segment++) begin
      @(posedge core_clk);
      #0.2;
      segment_first[segment] = $realtime;
      core_skip = 2;
      #(FULL_SEGMENT_NS);
      for (int k = 0; k < 4; k++)
        set_traffic(k, PATTERN_QUIET, 0);
      core_skip = 0;
      segment_last[segment] = $realtime + 3.0;
      for (int k = 0; k < 4; k++)
        add_zone(k, segment_first[segment], segment_last[segment], FRAME_MAYBE);

      #100.0;
      for (int k = 0; k < 4; k++)
        send_read(k, REG_LOST_FRAMES);
      for (int k = 0; k < 4; k++) begin
        take_response(data);
        segment_lost[segment][k] = int'(data);
      end
      $display("  segment %0d: LOST_FRAMES %0d %0d %0d %0d", segment,
               segment_lost[segment][0], segment_lost[segment][1], segment_lost[segment][2], segment_lost[segment][3]);

      // a few frames between segments move the FIFO pointers on
      for (int k = 0; k < 4; k++)
        set_traffic(k, PATTERN_QUIET, 100);
      #(20.0 + 7.0 * segment);
    end
    for (int k = 0; k < 4; k++)
      cap_expect_lost[k] = segment_lost[FULL_SEGMENTS - 1][k];
    trigger_marker(0, 2'b10, 15'h0606);
    finish_capture("frame FIFOs held full", 30000.0);
    for (int segment = 0; segment < FULL_SEGMENTS; segment++)
      for (int k = 0; k < 4; k++) begin
        lost = segment_lost[segment][k] - ((segment > 0) ? segment_lost[segment - 1][k] : 0);
        if (lost <= 0)
          fail($sformatf("channel %0d lost no frame in segment %0d, so its frame FIFO never filled", k, segment));
        check_conservation(k, segment_first[segment], segment_last[segment], lost, 0,
                           $sformatf("frame FIFO full, segment %0d", segment));
      end

    // Channel 0 was armed three times since the last core reset, and its
    // last capture lost frames. The arm below must still flush its frame
    // FIFO and clear the count. Frames are presented only once the FIFO's
    // hold-off after the restart is over, so none may be lost, and the
    // window must hold every frame presented after the restart, in order.
    $display("  core reset after an odd number of arms with probe clock 0 stopped, arm before it runs again");
    set_traffic(0, PATTERN_QUIET, 0);
    repeat (3)
      @(posedge probe_clk[0]);
    #0.2;
    probe_running[0] = 1'b0;
    pulse_core_reset_minimum();
    reopen_link();
    clear_shadows();
    set_window(0, 512, 1024);
    set_post_count(10);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), '0);
    arm(4'h1);
    #10.0;
    probe_running[0] = 1'b1;
    restart_time     = $realtime;
    #(RESTART_HOLD_NS);
    set_traffic(0, PATTERN_QUIET, 100);
    cap_release[0] = restart_time;
    first_frame    = sent_count(0);
    while (sent_count(0) < first_frame + RESTART_FRAMES)
      #1.0;
    force_fire();
    finish_capture("probe clock 0 restarted after an odd number of arms", 30000.0);
    if (release_frames[0] != window_frames[0] || window_index[0][0] != first_frame)
      fail($sformatf("channel 0 window of %0d frames starts at frame %0d, expected frame %0d, the first after the restart",
                     window_frames[0], window_index[0][0], first_frame));

    // A first capture from a probe reset leaves the FIFO count that each
    // step of the sweep then leaves for the next.
    $display("  channel 0 reset in each probe cycle after an arm, its frame FIFO at a count of 64 to 127 modulo 128");
    set_window(0, 512, 1024);
    set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), '0);
    pulse_probe_reset(0, 0.0, 1'b1);
    #20.0;
    arm(4'h1);
    while (sent_count(0) < frame_at(0, cap_arm_time) + RESET_SWEEP_FRAMES + 20)
      #1.0;
    force_fire();
    finish_capture("channel 0 capture ahead of the sweep", 30000.0);
    if (!fifo_count_fits(int'(capture_frames[0])))
      fail($sformatf("%0d frames captured ahead of the sweep leave the frame FIFO outside the swept case", capture_frames[0]));
    for (int cycles = RESET_SWEEP_FIRST; cycles <= RESET_SWEEP_LAST; cycles++)
      probe_reset_after_arm(0, cycles);

    $display("  trigger frames of every channel against the compare-stage latency, a frame after a probe reset firing");
    random_state = seed_state(seed, 37);
    for (int k = 0; k < 4; k++) begin
      set_traffic(k, PATTERN_QUIET, 100);
      set_window(k, 40, 80);
    end
    clear_states();
    for (int i = 0; i < LATENCY_CASES; i++)
      reset_then_fire(i % 4, i, 1, 3);

    // Each round resets every channel once with a near and once with a far
    // aim. At slow probe clocks a late opening of the frame FIFO delays only
    // the first frame after the release, so the first round aims at it.
    // Periods change while the unit is DONE, and no probe cycle across a
    // change is shorter than 1.0 ns.
    $display("  the same with each probe period drawn from 1.0 to 2.2 ns for every case");
    for (int round = 0; round < RATE_ROUNDS; round++)
      for (int j = 0; j < 4; j++)
        for (int aim = 0; aim < 2; aim++) begin
          for (int k = 0; k < 4; k++)
            probe_period_ns[k] = 1.0 + 0.01 * random_range(0, 120);
          reset_then_fire(j, LATENCY_CASES + 8 * round + 2 * j + aim, (round == 0) ? 1 : 2, (round == 0) ? 1 : 3);
        end
  endtask

  // ==========================================================================
  // Random configuration and traffic
  // ==========================================================================


  // Random windows, comparators, sequencer and traffic, armed and left to run.
  task automatic random_start(int enable);
    int          budget;
    logic [63:0] control;
    for (int k = 0; k < 4; k++) begin
      set_traffic(k, random_range(0, 2), (random_range(0, 3) == 0) ? random_range(40, 99) : 100);
      budget = (pattern[k] == PATTERN_MISS) ? 500 : 1100;
      set_window(k, random_range(0, 1023), random_range(0, budget));
      for (int c = 0; c < 3; c++)
        set_comparator(k, random_range(0, comparators - 1), random_word(),
                       random_word(), 1'(random_range(0, 1)));
    end
    set_post_count(random_range(0, 600));
    for (int s = 0; s < 8; s++) begin
      control = state_control(random_range(0, 7), random_range(0, 7), random_range(0, 3), random_range(0, 2),
                              1'(random_range(0, 1)), 1'(random_range(0, 1)), 1'(random_range(0, 1)));
      set_state(s, control, random_word() & field_mask(4 * comparators));
    end
    for (int n = 0; n < 4; n++)
      reg_write(TARGET_TOP, REG_COUNTER_LIMIT + n, 64'(random_range(0, 60)));
    arm(enable);
  endtask

  // ==========================================================================
  // Test: all resets together
  // ==========================================================================

  task automatic test_reset_all();
    real length;
    int  latency;
    $display("reset_all: every reset at its minimum length together, from a random state, then a full capture");
    random_state = seed_state(seed, 23);
    power_on();

    $display("  power-on sequence: no unrequested word, first read in time, every register 0");
    latency = int'((u_monitor.response_header_time[0] - last_accept_time) / host_period_ns + 0.5);
    if (u_monitor.response_count != 1 || u_monitor.words_seen != 2)
      fail($sformatf("%0d words on host_out after the power-on sequence, 2 expected for the read of ID",
                     u_monitor.words_seen));
    if (latency > READ_LATENCY_LIMIT)
      fail($sformatf("first read after the power-on sequence answered after %0d host cycles, at most %0d allowed",
                     latency, READ_LATENCY_LIMIT));
    expect_reset_values();
    verify_all(1'b1, "after the power-on sequence");
    #100.0;
    if (u_monitor.words_seen != 2 * u_monitor.response_count || u_monitor.response_count != responses_taken)
      fail($sformatf("%0d words on host_out for %0d requested reads after the power-on sequence",
                     u_monitor.words_seen, responses_taken));

    for (int iteration = 0; iteration < 3; iteration++) begin
      ready_percent = random_range(30, 100);
      random_start(random_range(1, 15));
      for (int step = random_range(1, 6); step > 0; step--) begin
        #(random_range(20, 900));
        case (random_range(0, 3))
          0: force_fire();
          1: expect_read(TARGET_TOP, REG_ID, id_value(), "read in the random phase");
          default: ;
        endcase
      end
      #(random_range(1, 3000) * 0.37);
      length = core_reset_minimum();
      $display("  iteration %0d: resets of %0.1f ns at %0.1f ns", iteration, length, $realtime);
      core_rst_n  = 1'b0;
      host_rst_n  = 1'b0;
      probe_rst_n = 4'h0;
      #(length);
      core_rst_n  = 1'b1;
      host_rst_n  = 1'b1;
      probe_rst_n = 4'hF;
      #200.0;
      ready_percent = 100;
      reopen_link();
      expect_core_reset_values("after all resets");
      full_capture($sformatf("capture after all resets, iteration %0d", iteration), random_range(1, 15),
                   random_range(0, 3));
    end
  endtask

  // ==========================================================================
  // Test: random captures
  // ==========================================================================

  task automatic test_random();
    int          pre;
    int          length;
    int          trigger_channel;
    int          comparator;
    int          enable;
    bit          upper;
    logic [14:0] identity;
    random_state = seed_state(seed, 31);
    $display("random: captures with random rates, traffic, windows, trigger and back-pressure, seed %0d", seed);
    power_on();
    for (int iteration = 0; iteration < 4; iteration++) begin
      for (int k = 0; k < 4; k++) begin
        probe_period_ns[k] = 1.0 + 0.1 * random_range(0, 12);
        set_traffic(k, random_range(0, 2), (random_range(0, 2) == 0) ? random_range(50, 99) : 100);
        pre    = random_range(0, 700);
        length = pre + random_range(-20, (pattern[k] == PATTERN_MISS) ? 300 : 700);
        set_window(k, pre, (length < 0) ? 0 : length);
      end
      ready_percent    = (random_range(0, 2) == 0) ? random_range(20, 90) : 100;
      host_gap_percent = random_range(0, 40);
      set_post_count(random_range(0, 500));
      enable          = random_range(1, 15);
      trigger_channel = random_range(0, 3);
      while (!enable[trigger_channel])
        trigger_channel = (trigger_channel + 1) % 4;
      comparator = random_range(0, comparators - 1);
      upper      = 1'(random_range(0, 1));
      identity   = 15'(random_range(1, 32767));
      clear_states();
      set_marker_comparator(trigger_channel, comparator, identity, upper);
      set_state(0, state_control(1, 0, 0, MODE_PLAIN, 1'b0, 1'b1, 1'b0), match_bit(trigger_channel, comparator));
      arm(enable);
      #(random_range(300, 1200));
      if (random_range(0, 3) == 0 || valid_percent[trigger_channel] == 0)
        force_fire();
      else
        trigger_marker(trigger_channel, upper ? 2'b10 : 2'b01, identity);
      if (random_range(0, 1) == 0) begin
        #(random_range(50, 400));
        expect_read(TARGET_TOP, REG_POST_COUNT, 64'(shadow_post), "read during readout");
      end
      finish_capture($sformatf("random capture %0d", iteration), 60000.0);
    end
    host_gap_percent = 0;
    ready_percent    = 100;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    host_in_valid  = 1'b0;
    host_in_data   = '0;
    host_out_ready = 1'b1;
    core_rst_n     = 1'b0;
    host_rst_n     = 1'b0;
    probe_rst_n    = 4'h0;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
  end

  // Each test runs in its own process, which keeps every generated
  // coroutine small.
  string test_name;
  bit    test_known;

  task automatic pass();
    $display("  read response latency: top at most %0d, channel at most %0d host cycles, %0d reads measured",
             latency_top_most, latency_channel_most, latency_reads);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $display("trb_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    clear_shadows();
    test_known = test_name inside {"workload", "registers", "sequencer", "window", "compress", "rearm",
                                   "reset_core", "reset_host", "reset_probe", "reset_all", "random"};
    if (!test_known)
      fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    #0.01;
    if (test_name == "workload") begin
      test_workload();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "registers") begin
      test_registers();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "sequencer") begin
      test_sequencer();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "window") begin
      test_window();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "compress") begin
      test_compress();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "rearm") begin
      test_rearm();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_core") begin
      test_reset_core();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_host") begin
      test_reset_host();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_probe") begin
      test_reset_probe();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_all") begin
      test_reset_all();
      pass();
    end
  end

  initial begin
    #0.01;
    if (test_name == "random") begin
      test_random();
      pass();
    end
  end

endmodule
