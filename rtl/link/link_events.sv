// Event merge of one link port onto a single channel. Frame verdicts from the
// receive core side go first; transmit aborts and the frames counted in the
// 150 MHz domains wait, since frames are several cycles apart on average.
module link_events
  import link_pkg::*;
#(
  parameter logic [6:0] EVENT_BASE = 7'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic [2:0]  rx_code,
  input  logic        tx_abort,
  input  logic [11:0] dropped_gray,
  input  logic [11:0] cut_gray,
  input  logic        flushing,
  output logic        ev_valid,
  output logic [6:0]  ev_index,
  output logic        ev_receive,
  output logic        flush_valid,
  output logic [11:0] flush_frames
);

  logic [11:0] dropped_sync_gray;
  logic [11:0] cut_sync_gray;

  for (genvar i = 0; i < 12; i++) begin : g_sync
    sync_bit u_dropped (.clk(clk), .arst(1'b0), .d(dropped_gray[i]), .q(dropped_sync_gray[i]));
    sync_bit u_cut     (.clk(clk), .arst(1'b0), .d(cut_gray[i]),     .q(cut_sync_gray[i]));
  end

  logic [11:0] dropped_now;
  logic [11:0] cut_now_gray;
  logic [11:0] dropped_seen;
  logic [11:0] cut_seen;
  logic [7:0]  aborts;
  logic        rst_q;

  // The seen counts follow counts that no reset clears, so they are not reset
  // either. Frames dropped or cut while the core is in reset are counted after it.
  initial begin
    dropped_now  = '0;
    cut_now_gray = '0;
    dropped_seen = '0;
    cut_seen     = '0;
  end

  always_ff @(posedge clk) begin
    dropped_now  <= from_gray(dropped_sync_gray);
    cut_now_gray <= cut_sync_gray;
    rst_q        <= rst;
  end

  // The decoder drops a frame that has no FIFO entry yet when a flush holds
  // it, and those drops are flushed frames rather than overflows. They reach
  // us a few cycles after the hold, so drops seen during a flush or within 15
  // cycles after it are taken together as a flush count.
  logic [3:0] flush_after;
  logic       flush_recent;

  initial flush_after = '0;

  always_ff @(posedge clk)
    if (flushing)               flush_after <= '1;
    else if (flush_after != '0) flush_after <= flush_after - 1'b1;

  assign flush_recent = flushing || (flush_after != '0);
  assign flush_valid  = !rst && !rst_q && flush_recent && (dropped_seen != dropped_now);
  assign flush_frames = dropped_now - dropped_seen;

  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      aborts     <= '0;
      ev_valid   <= 1'b0;
      ev_index   <= EVENT_BASE;
      ev_receive <= 1'b0;
    end else begin
      ev_valid   <= 1'b0;
      ev_receive <= 1'b0;
      aborts     <= aborts + {7'd0, tx_abort};
      if (rx_valid) begin
        ev_valid   <= 1'b1;
        ev_index   <= EVENT_BASE + {4'd0, rx_code};
        ev_receive <= 1'b1;
      end else if (aborts != 8'd0) begin
        ev_valid <= 1'b1;
        ev_index <= EVENT_BASE + {4'd0, EV_TX_ABORT};
        aborts   <= aborts - 1'b1 + {7'd0, tx_abort};
      end else if (to_gray(cut_seen) != cut_now_gray) begin
        ev_valid <= 1'b1;
        ev_index <= EVENT_BASE + {4'd0, EV_TX_ABORT};
        cut_seen <= cut_seen + 1'b1;
      end else if (dropped_seen != dropped_now && !flush_recent) begin
        ev_valid     <= 1'b1;
        ev_index     <= EVENT_BASE + {4'd0, EV_RX_OVERFLOW};
        dropped_seen <= dropped_seen + 1'b1;
      end
      if (flush_valid) dropped_seen <= dropped_now;
    end
  end

endmodule
