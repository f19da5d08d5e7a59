// ============================================================================
// fifo_power_on_tb.sv  Two-clock FIFO power-on from a random state
// ============================================================================
`timescale 1ns/1fs

module fifo_power_on_tb;
  import trb_pkg::*;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam real CORE_PERIOD_NS  = 0.943;
  localparam real PROBE_PERIOD_NS = 1.000;
  localparam real HOST_PERIOD_NS  = 1.666;

  // Power-on: every reset held for 40 host cycles, the slowest clock, then
  // core and probe resets released, the host reset 36 host cycles later
  localparam real RESET_NS        = 40 * HOST_PERIOD_NS;
  localparam real HOST_DELAY_NS   = 36 * HOST_PERIOD_NS;

  // Reset synchronizer depth up to the FIFO side, in edges of its own clock
  localparam int  CORE_DEPTH      = 5;
  localparam int  HOST_DEPTH      = 3;
  localparam int  PROBE_DEPTH     = 2;

  localparam real IDLE_NS         = 64 * HOST_PERIOD_NS;
  localparam real DRAIN_NS        = 400 * HOST_PERIOD_NS;
  localparam real QUIET_NS        = 32 * HOST_PERIOD_NS;
  localparam real LIMIT_NS        = 20000.0;
  localparam int  WORDS           = 200;
  localparam int  ARM_WORDS       = 160;

  localparam logic [15:0] TAG     = 16'hC0DE;

  string phase_names [4] = '{"IDLE", "REQUEST", "RELEASE", "DONE"};

`ifdef FRAME_FIFO
  localparam int    DATA_BITS = FRAME_BITS;
  localparam string KIND      = "frame";
`elsif HOST_OUT_DRAIN
  localparam int    DATA_BITS = WORD_BITS;
  localparam string KIND      = "link and drain";
`else
  localparam int    DATA_BITS = WORD_BITS;
  localparam string KIND      = "link";
`endif

  // ==========================================================================
  // Case and random start values
  // ==========================================================================

  int unsigned write_phase;
  int unsigned read_phase;
  int unsigned seed;
  string       direction;
  int unsigned direction_code;
  string       case_name;
  string       start_dump;
  logic [63:0] start_key;
  int unsigned start_draws = 0;
  logic        start_ready = 1'b0;
  logic        trace       = 1'b0;

  localparam int unsigned STREAM_START = 1;
  localparam int unsigned STREAM_SYNC  = 2;
  localparam int unsigned STREAM_WRITE = 3;
  localparam int unsigned STREAM_READ  = 4;

  // splitmix64 on the case key, so every value depends on its stream and
  // index alone and not on the order in which processes run
  function automatic logic [63:0] random_word(input int unsigned stream, input int unsigned index);
    logic [63:0] z;
    z = start_key + {stream, index} * 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] start_value();
    start_draws += 2;
    return {random_word(STREAM_START, start_draws - 2), random_word(STREAM_START, start_draws - 1)};
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real write_period_ns;
  real read_period_ns;
  real write_release_ns;
  real read_release_ns;
  int  write_depth;
  int  read_depth;

  logic write_clk   = 1'b0;
  logic read_clk    = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n  = 1'b0;

  // Each clock starts at a random phase, so the reset release and the
  // handshake crossings fall at a different point of the other clock.
  initial begin
    wait (start_ready);
    #(0.05 + (random_word(STREAM_START, 'h1000) % 1000) * write_period_ns / 1000.0);
    forever begin
      write_clk = 1'b1;
      #(write_period_ns / 2);
      write_clk = 1'b0;
      #(write_period_ns / 2);
    end
  end

  initial begin
    wait (start_ready);
    #(0.05 + (random_word(STREAM_START, 'h1001) % 1000) * read_period_ns / 1000.0);
    forever begin
      read_clk = 1'b1;
      #(read_period_ns / 2);
      read_clk = 1'b0;
      #(read_period_ns / 2);
    end
  end

  // reset synchronizers and pipelines, as the design has them
  logic [7:0] write_reset_stages;
  logic [7:0] read_reset_stages;
  logic       write_rst;
  logic       read_rst;

  always @(posedge write_clk)
    write_reset_stages <= {write_reset_stages[6:0], !write_rst_n};

  always @(posedge read_clk)
    read_reset_stages <= {read_reset_stages[6:0], !read_rst_n};

  assign write_rst = write_reset_stages[write_depth - 1];
  assign read_rst  = read_reset_stages[read_depth - 1];

  // ==========================================================================
  // FIFO under test
  // ==========================================================================

  logic                         write_valid = 1'b0;
  logic                         write_ready;
  logic [DATA_BITS-1:0]         write_data  = '0;
  logic                         write_busy;
  logic                         read_valid;
  logic                         read_ready  = 1'b0;
  logic [DATA_BITS-1:0]         read_data;
  logic                         read_busy;

  // link FIFO ports for the drain count
  logic                         read_clear;
  logic [FIFO_POINTER_BITS-1:0] write_count;
`ifdef HOST_OUT_DRAIN
  logic                         read_count_cleared;
`else
  // The host-in FIFO has no drain, so its count input reads as cleared.
  logic                         read_count_cleared = 1'b1;
`endif

  // host-out drain
  logic                         readout     = 1'b0;
  logic                         write_trace = 1'b0;
  logic                         trace_mark;
  logic                         host_taken;
  logic                         drained;

  // frame FIFO arm flush
  logic                         arm         = 1'b0;
  logic                         write_flush;
  logic                         write_mark;
  logic                         read_flushed;
  logic [1:0]                   flush_delay;

  // Ports connect by name, so that a link FIFO with or without the drain
  // outputs compiles alike.
`ifdef FRAME_FIFO
  trb_frame_fifo dut (.*);

  // the capture unit's two stages behind write_flush
  always @(posedge write_clk)
    flush_delay <= {flush_delay[0], write_flush};

  assign write_mark = flush_delay[1];
`else
  trb_link_fifo dut (.*);
`endif

`ifdef HOST_OUT_DRAIN
  // The bench takes words at the FIFO's read port, so its take stands in
  // for the host port's out_taken, which counts the same words later.
  assign host_taken = read_valid & read_ready;
  assign trace_mark = write_valid & write_ready & write_trace;

  trb_fifo_drain drain (
    .read_clk      (read_clk),
    .read_clear    (read_clear),
    .read_taken    (host_taken),
    .read_cleared  (read_count_cleared),
    .write_clk     (write_clk),
    .write_busy    (write_busy),
    .write_count   (write_count),
    .write_mark    (trace_mark),
    .write_forget  (!readout),
    .write_drained (drained)
  );
`endif

  // ==========================================================================
  // Start state
  // ==========================================================================

  // phase is an enum, so it is stepped up from its first value
  `define START_PHASE(HANDSHAKE, VALUE) \
    HANDSHAKE.phase = HANDSHAKE.phase.first(); \
    repeat (VALUE) \
      HANDSHAKE.phase = HANDSHAKE.phase.next();

  `define START_HANDSHAKE(HANDSHAKE, VALUE) \
    `START_PHASE(HANDSHAKE, VALUE) \
    HANDSHAKE.hold                 = start_value(); \
    HANDSHAKE.stop                 = start_value(); \
    HANDSHAKE.settle               = start_value(); \
    HANDSHAKE.acknowledge          = start_value(); \
    HANDSHAKE.busy                 = start_value(); \
    HANDSHAKE.u_sync_hold.meta        = start_value(); \
    HANDSHAKE.u_sync_hold.q           = start_value(); \
    HANDSHAKE.u_sync_acknowledge.meta = start_value(); \
    HANDSHAKE.u_sync_acknowledge.q    = start_value();

  `define START_RAM(RAM) \
    for (int row = 0; row < FIFO_DEPTH; row++) \
      RAM.mem[row] = start_value(); \
    RAM.rdata_out = start_value();

  initial begin
    if (!$value$plusargs("write_phase=%d", write_phase))
      write_phase = 0;
    if (!$value$plusargs("read_phase=%d", read_phase))
      read_phase = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("direction=%s", direction))
      direction = "host_to_core";
    if (!$value$plusargs("start_dump=%s", start_dump))
      start_dump = "";
    trace = $test$plusargs("trace");
    write_phase = write_phase % 4;
    read_phase  = read_phase % 4;
`ifdef FRAME_FIFO
    direction = "probe_to_core";
`elsif HOST_OUT_DRAIN
    direction = "core_to_host";
`endif
    case_name = $sformatf("%s %s write %s read %s seed %0d", KIND, direction,
                          phase_names[write_phase], phase_names[read_phase], seed);

    // sides: clock, release of the reset pin and reset depth
    if (direction == "probe_to_core") begin
      direction_code   = 1;
      write_period_ns  = PROBE_PERIOD_NS;
      write_release_ns = RESET_NS;
      write_depth      = PROBE_DEPTH;
      read_period_ns   = CORE_PERIOD_NS;
      read_release_ns  = RESET_NS;
      read_depth       = CORE_DEPTH;
    end else if (direction == "host_to_core") begin
      direction_code   = 2;
      write_period_ns  = HOST_PERIOD_NS;
      write_release_ns = RESET_NS + HOST_DELAY_NS;
      write_depth      = HOST_DEPTH;
      read_period_ns   = CORE_PERIOD_NS;
      read_release_ns  = RESET_NS;
      read_depth       = CORE_DEPTH;
    end else if (direction == "core_to_host") begin
      direction_code   = 3;
      write_period_ns  = CORE_PERIOD_NS;
      write_release_ns = RESET_NS;
      write_depth      = CORE_DEPTH;
      read_period_ns   = HOST_PERIOD_NS;
      read_release_ns  = RESET_NS + HOST_DELAY_NS;
      read_depth       = HOST_DEPTH;
    end else begin
      $display("FIFO-CASE FAIL %s: no direction '%s'", case_name, direction);
      $finish;
    end
    start_key = {seed, 16'd0, 8'(direction_code), 4'(write_phase), 4'(read_phase)} * 64'hD6E8_FEB8_6659_FD93;

    // handshakes
    `START_HANDSHAKE(dut.u_write.u_handshake, write_phase)
    `START_HANDSHAKE(dut.u_read.u_handshake, read_phase)

    // write side
    dut.u_write.write_pointer      = start_value();
    dut.u_write.write_pointer_plus = start_value();
    dut.u_write.write_gray         = start_value();
    dut.u_write.read_pointer       = start_value();

    // read side
    dut.u_read.write_pointer       = start_value();
    dut.u_read.read_pointer        = start_value();
    dut.u_read.read_pointer_plus   = start_value();
    dut.u_read.read_gray           = start_value();
    dut.u_read.ram_valid           = start_value();
    dut.u_read.out_valid           = start_value();
    dut.u_read.read_count          = start_value();
    dut.read_data                  = start_value();

`ifdef FRAME_FIFO
    // arm flush
    dut.arm_seen                   = start_value();
    dut.arm_noted                  = start_value();
    dut.flush_pointer              = start_value();
    dut.arm_acknowledge            = start_value();
    dut.u_sync_arm.meta            = start_value();
    dut.u_sync_arm.q               = start_value();
    dut.arm_toggle                 = start_value();
    dut.flush_wait                 = start_value();
    dut.flush_loaded               = start_value();
    dut.flush_target               = start_value();
    dut.discard_count              = start_value();
    dut.u_sync_acknowledge.meta    = start_value();
    dut.u_sync_acknowledge.q       = start_value();
    flush_delay                    = start_value();

    // storage
    `START_RAM(dut.u_ram_low.u_ram)
    `START_RAM(dut.u_ram_high.u_ram)
`else
    `START_RAM(dut.u_ram.u_ram)
`endif

`ifdef HOST_OUT_DRAIN
    // drain
    drain.taken_count              = start_value();
    drain.taken_gray               = start_value();
    drain.taken_pointer            = start_value();
    drain.mark_load                = start_value();
    drain.marked                   = start_value();
    drain.mark                     = start_value();

    // Every fourth seed starts both sides' pointers cleared, with no core
    // side hold on its way to the host side. Only the taken count can then
    // make a host side in RELEASE or DONE start its own exchange, because a
    // random hold would clear the count through the partner's exchange.
    if (seed % 4 == 0) begin
      dut.u_write.write_pointer                 = '0;
      dut.u_write.write_pointer_plus            = FIFO_POINTER_BITS'(1);
      dut.u_write.write_gray                    = '0;
      dut.u_write.u_handshake.hold              = 1'b0;
      dut.u_read.read_pointer                   = '0;
      dut.u_read.read_pointer_plus              = FIFO_POINTER_BITS'(1);
      dut.u_read.read_gray                      = '0;
      dut.u_read.read_count                     = '0;
      dut.u_read.u_handshake.u_sync_hold.meta   = 1'b0;
      dut.u_read.u_handshake.u_sync_hold.q      = 1'b0;
    end
`endif

    // The reset pipelines start asserted, so each side sees its reset from
    // the first edge. One that powered up released would pass the handshake
    // through IDLE and hide a start in RELEASE or DONE.
    write_reset_stages = '1;
    read_reset_stages  = '1;

    start_ready = 1'b1;
  end

  // pointer synchronizers
  for (genvar i = 0; i < FIFO_POINTER_BITS; i++) begin : g_start_sync
    initial begin
      wait (start_ready);
      dut.u_write.g_sync[i].u_sync.meta = random_word(STREAM_SYNC, 4 * i);
      dut.u_write.g_sync[i].u_sync.q    = random_word(STREAM_SYNC, 4 * i + 1);
      dut.u_read.g_sync[i].u_sync.meta  = random_word(STREAM_SYNC, 4 * i + 2);
      dut.u_read.g_sync[i].u_sync.q     = random_word(STREAM_SYNC, 4 * i + 3);
`ifdef HOST_OUT_DRAIN
      drain.g_sync[i].u_sync.meta       = random_word(STREAM_SYNC, 'h100 + 2 * i);
      drain.g_sync[i].u_sync.q          = random_word(STREAM_SYNC, 'h100 + 2 * i + 1);
`endif
    end
  end

  // Dump of the whole FIFO before its first clock edge, from which the
  // runner finds any state without a two-state start value
  initial begin
    wait (start_ready);
    #0.01;
    if (start_dump != "") begin
      $dumpfile(start_dump);
      $dumpvars(0, dut);
`ifdef HOST_OUT_DRAIN
      $dumpvars(0, drain);
`endif
      #0.01;
      $display("FIFO-START dumped %s", start_dump);
      $finish;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [DATA_BITS-1:0] expected [$];
  int                   write_limit    = 0;
  int                   offered        = 0;
  int                   written        = 0;
  int unsigned          write_draws    = 0;
  logic                 write_released = 1'b0;
  logic                 arm_sent       = 1'b0;
  logic                 flush_marked   = 1'b0;
  int                   flush_sequence = 0;
  int                   traces         = 0;
  int                   last_trace     = 0;
  int                   taken          = 0;
  int                   drained_early  = 0;

  // word n: tag, sequence number, random filler
  function automatic logic [DATA_BITS-1:0] make_word(input int sequence_number);
    logic [127:0] filler;
    filler = {random_word(STREAM_WRITE, 2 * sequence_number + 'h10000),
              random_word(STREAM_WRITE, 2 * sequence_number + 'h10001)};
    return {TAG, 16'(sequence_number), filler[DATA_BITS-33:0]};
  endfunction

  always @(posedge write_clk) begin
    if (!write_released & $realtime > write_release_ns & !write_rst)
      write_released = 1'b1;

    // The noted pointer counts the frames written before this edge, so the
    // first frame kept is the one written at this edge.
    if (arm_sent & !flush_marked & write_mark === 1'b1) begin
      flush_marked   = 1'b1;
      flush_sequence = written;
    end

`ifdef HOST_OUT_DRAIN
    // no drained flag while a trace word waits for the host
    if (readout & drained === 1'b1 & traces != 0 & last_trace >= taken) begin
      drained_early++;
      note($sformatf("drained with trace word %0d written and %0d words taken", last_trace, taken));
    end
`endif

    if (write_valid & write_ready === 1'b1) begin
      expected.push_back(write_data);
      if (write_trace) begin
        traces++;
        last_trace = written;
      end
      written++;
    end

    if (!write_valid | write_ready === 1'b1) begin
      write_draws++;
      if (offered < write_limit & random_word(STREAM_WRITE, write_draws) % 4 != 0) begin
        write_valid <= 1'b1;
        write_data  <= make_word(offered);
        write_trace <= offered == WORDS - 1 | random_word(STREAM_WRITE, offered + 'h20000) % 4 != 0;
        offered++;
      end else begin
        write_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  int                   delivered     = 0;
  int                   flushed       = 0;
  int                   stale         = 0;
  int                   extra         = 0;
  int                   corrupt       = 0;
  int                   duplicated    = 0;
  int                   after_flush   = 0;
  int                   skipped       = 0;
  int                   unknown       = 0;
  int                   early         = 0;
  int                   uncleared     = 0;
  logic                 undrained     = 1'b0;
  int unsigned          read_draws    = 0;
  logic                 read_released = 1'b0;
  logic                 arm_request   = 1'b0;
  logic                 armed         = 1'b0;
  logic                 flush_applied = 1'b0;
  string                first_error   = "";

  function automatic int sequence_of(input logic [DATA_BITS-1:0] word);
    return word[DATA_BITS-17 -: 16];
  endfunction

  task automatic note(input string message);
    if (first_error == "")
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
  endtask

  // stale and extra count the cycles in which a word is presented, taken or
  // not, with no written word outstanding
  task automatic unwritten(input logic [DATA_BITS-1:0] word);
    if (written == 0) begin
      stale++;
      note($sformatf("word %h presented before any word was written", word));
    end else begin
      extra++;
      note($sformatf("word %h presented with no written word outstanding", word));
    end
  endtask

  task automatic take(input logic [DATA_BITS-1:0] word);
    int sequence_number;
    int head;

    // arm: frames written before the noted pointer are dropped
    if (armed & !flush_applied) begin
      if (!flush_marked) begin
        early++;
        note($sformatf("frame %h delivered after the arm before the write side noted its flush", word));
      end else begin
        while (expected.size() != 0 && sequence_of(expected[0]) < flush_sequence) begin
          void'(expected.pop_front());
          flushed++;
        end
        flush_applied = 1'b1;
      end
    end

    sequence_number = sequence_of(word);
    if (expected.size() == 0) begin
      unwritten(word);
    end else if (word == expected[0]) begin
      void'(expected.pop_front());
      delivered++;
    end else if (word[DATA_BITS-1 -: 16] != TAG | sequence_number >= written) begin
      corrupt++;
      note($sformatf("word %h presented, word %h expected", word, expected[0]));
    end else begin
      head = sequence_of(expected[0]);
      if (flush_applied & sequence_number < flush_sequence) begin
        after_flush++;
        note($sformatf("frame %0d, written before the flush, delivered after the arm", sequence_number));
      end else if (sequence_number < head) begin
        duplicated++;
        note($sformatf("word %0d presented again, word %0d expected", sequence_number, head));
      end else begin
        note($sformatf("word %0d presented, words %0d to %0d lost", sequence_number, head, sequence_number - 1));
        while (expected.size() != 0 && expected[0] != word) begin
          void'(expected.pop_front());
          skipped++;
        end
        if (expected.size() != 0)
          void'(expected.pop_front());
        delivered++;
      end
    end
  endtask

  always @(posedge read_clk) begin
    if (!read_released & $realtime > read_release_ns & !read_rst) begin
      read_released = 1'b1;
`ifdef HOST_OUT_DRAIN
      if (read_count_cleared !== 1'b1) begin
        uncleared++;
        note($sformatf("drain taken count %0d, Gray %h, at the host side's release",
                       drain.taken_count, drain.taken_gray));
      end
`endif
    end

    if (read_valid === 1'b1 & read_ready)
      taken++;

    if (read_released) begin
      if (read_valid !== 1'b0 & read_valid !== 1'b1) begin
        unknown++;
        note("read_valid unknown");
      end
`ifdef FRAME_FIFO
      if (read_valid === 1'b1)
        take(read_data);
`else
      if (read_valid === 1'b1 & read_ready)
        take(read_data);
      else if (read_valid === 1'b1 & expected.size() == 0)
        unwritten(read_data);
`endif
    end

    // frames taken at the arm's own edge still count as before it
    if (arm)
      armed = 1'b1;

    arm <= arm_request & !arm_sent;
    if (arm_request & !arm_sent)
      arm_sent = 1'b1;

    read_draws++;
    read_ready <= random_word(STREAM_READ, read_draws) % 4 != 0;
  end

  // ==========================================================================
  // Handshake trace
  // ==========================================================================

  logic [9:0] write_traced = 'x;
  logic [9:0] read_traced  = 'x;
  logic [9:0] write_state;
  logic [9:0] read_state;

  assign write_state = {write_rst, 2'(dut.u_write.u_handshake.phase), dut.u_write.u_handshake.hold,
                        dut.u_write.u_handshake.acknowledge, dut.u_write.u_handshake.peer_hold,
                        dut.u_write.u_handshake.peer_acknowledge, dut.u_write.u_handshake.clear,
                        dut.u_write.u_handshake.open, dut.u_write.u_handshake.busy};

  assign read_state  = {read_rst, 2'(dut.u_read.u_handshake.phase), dut.u_read.u_handshake.hold,
                        dut.u_read.u_handshake.acknowledge, dut.u_read.u_handshake.peer_hold,
                        dut.u_read.u_handshake.peer_acknowledge, dut.u_read.u_handshake.clear,
                        dut.u_read.u_handshake.open, dut.u_read.u_handshake.busy};

  task automatic show(input string side, input logic [9:0] state);
    $display("%10.3f ns %-5s rst %b phase %-7s hold %b ack %b peer_hold %b peer_ack %b clear %b open %b busy %b",
             $realtime, side, state[9], phase_names[state[8:7]], state[6], state[5], state[4], state[3],
             state[2], state[1], state[0]);
  endtask

  always @(posedge write_clk) begin
    if (trace & write_state !== write_traced)
      show("write", write_state);
    write_traced = write_state;
  end

  always @(posedge read_clk) begin
    if (trace & read_state !== read_traced)
      show("read", read_state);
    read_traced = read_state;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  real drain_start_ns;

  initial begin
    wait (start_ready);
    wait (start_dump == "");

    // power-on
    fork
      begin
        #(write_release_ns);
        write_rst_n = 1'b1;
      end
      begin
        #(read_release_ns);
        read_rst_n = 1'b1;
      end
    join
    wait (write_released & read_released);
    if (trace)
      $display("%10.3f ns both sides out of reset", $realtime);

    // nothing written
    #(IDLE_NS);

    // words after the release, past the FIFO depth
    readout     = 1'b1;
    write_limit = WORDS;
    wait (written == WORDS);

`ifdef FRAME_FIFO
    // arm while frames flow
    write_limit = WORDS + ARM_WORDS;
    repeat (8 + random_word(STREAM_READ, 'h100000) % 64)
      @(posedge read_clk);
    arm_request = 1'b1;
    wait (written == WORDS + ARM_WORDS);
`endif

    // drain, then look for words beyond the last
    drain_start_ns = $realtime;
    while (expected.size() != 0 & $realtime < drain_start_ns + DRAIN_NS)
      @(posedge read_clk);
    #(QUIET_NS);

`ifdef HOST_OUT_DRAIN
    // the last word is a trace word
    if (drained !== 1'b1) begin
      undrained = 1'b1;
      note($sformatf("not drained with all %0d words taken, taken count %0d, write count %0d",
                     taken, drain.taken_count, write_count));
    end
`endif
    report("");
  end

  initial begin
    #(LIMIT_NS);
    report($sformatf("timed out at %0.0f ns, %0d of %0d words written", $realtime, written, write_limit));
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic report(input string timeout);
    string symptoms;
    string verdict;
    symptoms = "";
    if (timeout != "") begin
      symptoms = {symptoms, ",timeout"};
      note(timeout);
    end
    if (stale != 0)
      symptoms = {symptoms, ",stale"};
    if (extra != 0)
      symptoms = {symptoms, ",extra"};
    if (corrupt != 0)
      symptoms = {symptoms, ",corrupt"};
    if (duplicated != 0)
      symptoms = {symptoms, ",duplicated"};
    if (after_flush != 0)
      symptoms = {symptoms, ",after_flush"};
    if (skipped != 0 | expected.size() != 0)
      symptoms = {symptoms, ",lost"};
    if (early != 0)
      symptoms = {symptoms, ",early"};
    if (unknown != 0)
      symptoms = {symptoms, ",unknown"};
    if (uncleared != 0)
      symptoms = {symptoms, ",uncleared"};
    if (drained_early != 0)
      symptoms = {symptoms, ",drained_early"};
    if (undrained)
      symptoms = {symptoms, ",undrained"};
`ifdef FRAME_FIFO
    if (timeout == "" & !flush_applied) begin
      symptoms = {symptoms, ",arm_stalled"};
      note("no frame delivered after the arm");
    end
`endif
    if (timeout == "" & delivered == 0) begin
      symptoms = {symptoms, ",nothing"};
      note("no word delivered");
    end

    if (symptoms == "") begin
      verdict  = "PASS";
      symptoms = "none";
    end else begin
      verdict  = "FAIL";
      symptoms = symptoms.substr(1, symptoms.len() - 1);
    end

    if (first_error != "")
      $display("%s", first_error);
    $display("FIFO-CASE %s %s: written %0d delivered %0d flushed %0d stale %0d extra %0d corrupt %0d lost %0d symptoms %s",
             verdict, case_name, written, delivered, flushed, stale, extra, corrupt,
             skipped + expected.size(), symptoms);
    $finish;
  endtask

endmodule
