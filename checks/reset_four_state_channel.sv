// ============================================================================
// reset_four_state_channel.sv  Unknown-value checks at one partition
// ============================================================================
`timescale 1ns/1fs

module reset_four_state_channel
  import trb_pkg::*;
(
  input logic                              clk,
  input logic                              checking,

  // Partition outputs
  input logic [COMPARATORS-1:0]            trig_match,
  input logic                              stream_valid,
  input logic [1:0]                        stream_count,
  input logic [STREAM_WORDS*WORD_BITS-1:0] stream_data,
  input logic                              stream_done,
  input logic [LENGTH_BITS-1:0]            stream_length,
  input logic [OFFSET_BITS-1:0]            stream_offset,
  input logic                              cfg_rvalid,
  input logic [WORD_BITS-1:0]              cfg_rdata,
  input logic                              core_busy,
  input logic [1:0]                        scan_out,

  // Partition control inputs
  input logic                              cfg_valid,
  input logic                              cfg_write,
  input logic                              trig_capture,
  input logic                              trig_arm,
  input logic                              trig_fire,
  input logic                              trig_freeze,
  input logic                              stream_start,
  input logic                              stream_credit
);

  int errors  = 0;
  int samples = 0;
  int valid   = 0;

  task automatic flag(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= 5)
        $display("%0.3f ns %m: %s is unknown", $realtime, name);
    end
  endtask

  // ==========================================================================
  // Control signals, every core cycle
  // ==========================================================================

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      flag("trig_match",    $isunknown(trig_match));
      flag("stream_valid",  $isunknown(stream_valid));
      flag("stream_done",   $isunknown(stream_done));
      flag("cfg_rvalid",    $isunknown(cfg_rvalid));
      flag("core_busy",     $isunknown(core_busy));
      flag("scan_out",      $isunknown(scan_out));
      flag("cfg_valid",     $isunknown(cfg_valid));
      flag("cfg_write",     $isunknown(cfg_write) && cfg_valid);
      flag("trig_capture",  $isunknown(trig_capture));
      flag("trig_arm",      $isunknown(trig_arm));
      flag("trig_fire",     $isunknown(trig_fire));
      flag("trig_freeze",   $isunknown(trig_freeze));
      flag("stream_start",  $isunknown(stream_start));
      flag("stream_credit", $isunknown(stream_credit));
    end
  end

  // ==========================================================================
  // Data signals, only under their valid
  // ==========================================================================

  always @(negedge clk) begin
    if (checking) begin
      if (cfg_rvalid === 1'b1) begin
        valid++;
        flag("cfg_rdata", $isunknown(cfg_rdata));
      end
      if (stream_valid === 1'b1) begin
        valid++;
        flag("stream_count",  $isunknown(stream_count));
        flag("stream_length", $isunknown(stream_length));
        flag("stream_offset", $isunknown(stream_offset));
        for (int word = 0; word < STREAM_WORDS; word++)
          if (!$isunknown(stream_count) && word < stream_count)
            flag("stream_data", $isunknown(stream_data[word*WORD_BITS +: WORD_BITS]));
      end
    end
  end

endmodule
