// ============================================================================
// trb_fifo_handshake.sv  Reset handshake for one side of a two-clock FIFO
// ============================================================================

module trb_fifo_handshake (
  input  logic clk,
  input  logic rst,
  input  logic partner_hold,
  input  logic partner_acknowledge,
  input  logic cleared,
  output logic hold,
  output logic acknowledge,
  output logic clear,
  output logic open,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RELEASE = 2'd2,
    DONE    = 2'd3
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   peer_hold;
  logic   peer_acknowledge;
  logic   stop;
  logic   settle;

  // partner signals
  trb_sync u_sync_hold (
    .clk (clk),
    .d   (partner_hold),
    .q   (peer_hold)
  );

  trb_sync u_sync_acknowledge (
    .clk (clk),
    .d   (partner_acknowledge),
    .q   (peer_acknowledge)
  );

  // own reset: a full four-phase exchange inside the reset
  // An unknown phase falls to the default item, so the exchange also starts
  // from an unknown state in a four-state simulation. A new request waits for
  // the partner's acknowledge of the last hold to fall. After an exchange the
  // own pointers stay at their cleared values until the reset ends, so a side
  // that finds them otherwise in RELEASE or DONE has powered up there and
  // makes its exchange from DONE.
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:    if (rst & !peer_acknowledge)            phase_next = REQUEST;
      REQUEST: if (peer_acknowledge)                   phase_next = RELEASE;
      RELEASE: if (!peer_acknowledge)                  phase_next = DONE;
      DONE:    if (!rst)                               phase_next = IDLE;
               else if (!cleared & !peer_acknowledge)  phase_next = REQUEST;
      default:                                         phase_next = REQUEST;
    endcase
  end

  // The hold trails the phase by one cycle, so the pointer cleared on leaving
  // REQUEST has settled before the partner sees the hold fall. The partner
  // opens again while the own reset lasts.
  always_ff @(posedge clk) begin
    phase <= phase_next;
    hold  <= phase == REQUEST;
  end

  // partner reset: stop, clear the own pointer, then acknowledge
  // After the hold falls, the partner's pointer is left one more cycle to
  // settle, because its last change can reach this side one cycle after the
  // hold when the partner's clock is the faster one.
  always_ff @(posedge clk) begin
    stop        <= peer_hold;
    settle      <= stop;
    acknowledge <= peer_hold & stop;
  end

  // The own pointer is cleared only while the partner does not read it.
  assign clear = peer_hold | (phase == REQUEST & peer_acknowledge);
  assign open  = !rst & !peer_hold & !stop & !settle & (phase == IDLE | phase == DONE);

  always_ff @(posedge clk) begin
    busy <= rst | phase_next != IDLE | peer_hold | stop | settle | acknowledge;
  end

endmodule
