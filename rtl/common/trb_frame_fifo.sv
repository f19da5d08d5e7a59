// ============================================================================
// trb_frame_fifo.sv  Two-clock 128-bit frame FIFO with arm flush
// ============================================================================

module trb_frame_fifo
  import trb_pkg::*;
(
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [FRAME_BITS-1:0] write_data,
  output logic                  write_busy,
  output logic                  write_flush,
  input  logic                  write_mark,

  input  logic                  read_clk,
  input  logic                  read_rst,
  input  logic                  arm,
  output logic                  read_valid,
  output logic [FRAME_BITS-1:0] read_data,
  output logic                  read_busy,
  output logic                  read_flushed
);

  logic                         write_enable;
  logic [FIFO_ADDRESS_BITS-1:0] write_address;
  logic [FIFO_POINTER_BITS-1:0] write_gray;
  logic [FIFO_POINTER_BITS-1:0] write_count;
  logic                         write_hold;
  logic                         write_acknowledge;

  logic                         read_enable;
  logic [FIFO_ADDRESS_BITS-1:0] read_address;
  logic [FIFO_POINTER_BITS-1:0] read_gray;
  logic [FIFO_POINTER_BITS-1:0] read_count;
  logic                         read_hold;
  logic                         read_acknowledge;
  logic                         read_load;
  logic                         head_valid;
  logic                         head_ready;
  logic [FRAME_BITS-1:0]        ram_data;

  logic                         arm_toggle;
  logic                         arm_sync;
  logic                         arm_seen;
  logic                         arm_noted;
  logic                         arm_acknowledge;
  logic                         arm_acknowledge_sync;
  logic [FIFO_POINTER_BITS-1:0] flush_pointer;
  logic [FIFO_POINTER_BITS-1:0] flush_target;
  logic                         flush_loaded;
  logic [FIFO_POINTER_BITS-1:0] flush_distance;
  logic [FIFO_POINTER_BITS-1:0] discard_count;
  logic                         flush_wait;
  logic                         flush_discard;
  logic                         stale;

  // ==========================================================================
  // Write side
  // ==========================================================================

  trb_fifo_write u_write (
    .clk                 (write_clk),
    .rst                 (write_rst),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_busy          (write_busy),
    .write_count         (write_count),
    .ram_enable          (write_enable),
    .ram_address         (write_address),
    .write_gray          (write_gray),
    .read_gray           (read_gray),
    .hold                (write_hold),
    .acknowledge         (write_acknowledge),
    .partner_hold        (read_hold),
    .partner_acknowledge (read_acknowledge)
  );

  // Arm in the write domain. write_flush reports it, and write_mark comes
  // once the frames qualified before it have been written. The write pointer
  // is noted then, and the acknowledge follows one cycle later.
  trb_sync u_sync_arm (
    .clk (write_clk),
    .d   (arm_toggle),
    .q   (arm_sync)
  );

  assign write_flush = !write_rst & arm_sync != arm_seen;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      arm_seen      <= arm_sync;
      arm_noted     <= arm_sync;
      flush_pointer <= '0;
    end else begin
      if (write_flush) begin
        arm_seen <= arm_sync;
      end
      if (write_mark) begin
        arm_noted     <= arm_seen;
        flush_pointer <= write_count;
      end
    end
    arm_acknowledge <= arm_noted;
  end

  // ==========================================================================
  // Storage, low and high halves
  // ==========================================================================

  trb_fifo_ram u_ram_low (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (ram_data[HALF_BITS-1:0]),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[HALF_BITS-1:0]),
    .wmask_in  ({HALF_BITS{1'b1}})
  );

  trb_fifo_ram u_ram_high (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (ram_data[FRAME_BITS-1:HALF_BITS]),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[FRAME_BITS-1:HALF_BITS]),
    .wmask_in  ({HALF_BITS{1'b1}})
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The pointer clear serves the link FIFO's drain count alone
  /* verilator lint_off PINCONNECTEMPTY */
  trb_fifo_read u_read (
    .clk                 (read_clk),
    .rst                 (read_rst),
    .read_valid          (head_valid),
    .read_ready          (head_ready),
    .read_busy           (read_busy),
    .read_count          (read_count),
    .load                (read_load),
    .ram_enable          (read_enable),
    .ram_address         (read_address),
    .read_gray           (read_gray),
    .write_gray          (write_gray),
    .hold                (read_hold),
    .acknowledge         (read_acknowledge),
    .partner_hold        (write_hold),
    .partner_acknowledge (write_acknowledge),
    .pointer_clear       (),
    .count_cleared       (1'b1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_data <= ram_data;
    end
  end

  // arm: hold the head until the write domain names the first new frame
  trb_sync u_sync_acknowledge (
    .clk (read_clk),
    .d   (arm_acknowledge),
    .q   (arm_acknowledge_sync)
  );

  // The noted pointer is taken once the acknowledge has crossed, and turned
  // into a discard count in the cycle after.
  assign read_flushed = flush_wait & !flush_loaded & arm_acknowledge_sync == arm_toggle;

  // The arm toggle keeps its value through a core reset. Cleared there, it
  // could return to the value that the probe side last saw while the probe
  // clock was stopped, and the next arm would then look like no change.
  always_ff @(posedge read_clk) begin
    arm_toggle <= arm_toggle ^ (arm & !read_rst);
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      flush_wait   <= 1'b0;
      flush_loaded <= 1'b0;
    end else begin
      flush_wait   <= arm | (flush_wait & !flush_loaded);
      flush_loaded <= read_flushed & !arm;
    end
    if (read_flushed) begin
      flush_target <= flush_pointer;
    end
  end

  // Frames ahead of the noted pointer are discarded. A distance of more than
  // a FIFO depth is a stale note from an arm that the write domain never saw,
  // and discards nothing.
  // A probe reset notes pointer 0 at once, and its acknowledge can arrive
  // before the reset exchange has cleared read_count. The count is therefore
  // dropped while that exchange runs, which empties the FIFO anyway.
  assign flush_distance = flush_target - read_count;
  assign stale          = flush_distance[FIFO_POINTER_BITS-1] & flush_distance[FIFO_ADDRESS_BITS-1:0] != '0;
  assign flush_discard  = discard_count != '0;

  always_ff @(posedge read_clk) begin
    if (read_rst | read_busy) begin
      discard_count <= '0;
    end else if (flush_loaded) begin
      discard_count <= stale ? '0 : flush_distance;
    end else if (flush_discard & head_valid) begin
      discard_count <= discard_count - 1'b1;
    end
  end

  assign head_ready = !flush_wait;
  assign read_valid = head_valid & !flush_wait & !flush_discard;

endmodule
