// FIFO flush handshake: the controller sits on the core side of a link FIFO
// and runs every flush to its end. A flush starts on a core reset or on a
// reset of the far side, holds both sides, counts the frames that were
// written and not taken, clears both pointers, and releases both sides.
module link_flush_ctrl #(
  parameter bit CORE_WRITES = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        peer_held,
  input  logic        peer_cleared,
  input  logic [11:0] local_frames,
  input  logic [11:0] remote_frames,
  output logic        hold,
  output logic        clear,
  output logic        req_hold,
  output logic        req_clear,
  output logic        ev_valid,
  output logic [11:0] ev_frames
);

  typedef enum logic [2:0] {
    S_RUN, S_WAIT_HELD, S_SETTLE, S_CLEAR, S_UNCLEAR, S_RELEASE
  } state_t;

  // The sequence state has no reset: rst only starts a flush and delays its
  // release, because restarting midway would count a flush twice.
  state_t      state;
  logic [1:0] settle;
  logic pending;
  logic [11:0] lost;
  logic rst_q;
  logic        peer_held_sync;
  logic        peer_cleared_sync;

  initial begin
    state = S_WAIT_HELD;
    settle = '0;
    pending = 1'b0;
    lost = '0;
    rst_q = 1'b1;
    req_hold = 1'b1;
    req_clear = 1'b0;
  end

  sync_bit u_held    (.clk(clk), .arst(1'b0), .d(peer_held),    .q(peer_held_sync));
  sync_bit u_cleared (.clk(clk), .arst(1'b0), .d(peer_cleared), .q(peer_cleared_sync));

  always_ff @(posedge clk) begin
    rst_q <= rst;

    case (state)
      S_RUN:
        if (rst || peer_held_sync) state <= S_WAIT_HELD;

      S_WAIT_HELD: begin
        settle <= '0;
        if (peer_held_sync) state <= S_SETTLE;
      end

      // let the far count cross its synchronizer before it is used
      S_SETTLE: begin
        settle <= settle + 1'b1;
        if (&settle) begin
          lost    <= CORE_WRITES ? local_frames - remote_frames : remote_frames - local_frames;
          pending <= CORE_WRITES ? (local_frames != remote_frames) : (remote_frames != local_frames);
          state   <= S_CLEAR;
        end
      end

      S_CLEAR:
        if (peer_cleared_sync) state <= S_UNCLEAR;

      S_UNCLEAR:
        if (!peer_cleared_sync && !rst && !pending) state <= S_RELEASE;

      S_RELEASE:
        if (!peer_held_sync) state <= S_RUN;

      default:
        state <= S_WAIT_HELD;
    endcase

    if (ev_valid) pending <= 1'b0;

    // Both requests cross to the peer's clock, so they leave from flip-flops.
    // Decoded straight from the state, they could glitch while its bits change.
    req_hold  <= (state != S_RUN) && (state != S_RELEASE);
    req_clear <= (state == S_CLEAR);
  end

  assign hold      = (state != S_RUN);
  assign clear     = (state == S_CLEAR);
  assign ev_valid  = pending && !rst && !rst_q && (state == S_UNCLEAR);
  assign ev_frames = lost;

endmodule

// Far side of the flush handshake, in the clock domain of the other FIFO side
module link_flush_peer #(
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic req_hold,
  input  logic req_clear,
  output logic held,
  output logic clear,
  output logic cleared
);

  logic req_hold_sync;
  logic req_clear_sync;

  sync_bit u_hold  (.clk(clk), .arst(1'b0), .d(req_hold),  .q(req_hold_sync));
  sync_bit u_clear (.clk(clk), .arst(1'b0), .d(req_clear), .q(req_clear_sync));

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst)
      if (rst) held <= 1'b1;
      else     held <= req_hold_sync;
  end else begin : g_sync
    always_ff @(posedge clk)
      held <= rst || req_hold_sync;
  end

  // The clear acknowledge must work while the domain is still in reset,
  // so it is outside the reset.
  logic cleared_q;
  initial cleared_q = 1'b0;
  always_ff @(posedge clk) cleared_q <= req_clear_sync;
  assign cleared = cleared_q;
  assign clear   = req_clear_sync;

endmodule

// Frames between two hand-over points of the core, which a core reset
// discards. Each frame enters once and leaves once (up to LEAVES in a cycle),
// and the frames held at a reset are reported once it ends, with a count that
// a flush channel can take.
module flight_count #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              enter,
  input  logic [LEAVES-1:0] leave,
  output logic              lost_valid,
  output logic [11:0]       lost_frames
);

  // Neither count is reset: rst moves the frames in flight to the lost count,
  // which must survive until the reset ends and the counters take it.
  logic [11:0] count;
  logic [11:0] lost;
  logic        rst_q;

  initial begin
    count = '0;
    lost  = '0;
    rst_q = 1'b1;
  end

  logic [11:0] leaving;

  always_comb begin
    leaving = '0;
    for (int i = 0; i < LEAVES; i++) leaving += {11'd0, leave[i]};
  end

  // A frame can still enter in the first cycle of a reset, before the hold
  // reaches the unit that hands it over, so it goes straight to the lost count.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst) begin
      lost  <= lost + count + {11'd0, enter};
      count <= '0;
    end else begin
      count <= count + {11'd0, enter} - leaving;
      if (lost_valid) lost <= '0;
    end
  end

  assign lost_valid  = !rst && !rst_q && (lost != '0);
  assign lost_frames = lost;

endmodule
