// One LVDS link: receive and transmit gearing, training in both directions,
// the lost-clock monitor, both FIFOs with their flush handshakes and the
// CRC on the core side. The receive domain runs on the divided forwarded
// clock and the transmit domain on the divided clock of its own PLL.
module link_port
  import tse_pkg::*;
  import link_pkg::*;
#(
  parameter int MAX_BYTES     = 4096,
  parameter int EVENT_BASE    = 0,
  parameter int LOCK_DWELL    = 256,
  parameter int RETURN_CYCLES = 250
) (
  input  logic        ref_clk,
  input  logic        ref_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_eclk,
  input  logic        tx_lock,

  // pads
  input  logic        rx_clk_pad,
  input  logic [7:0]  rx_data_pad,
  input  logic        rx_frame_pad,
  output logic        tx_clk_pad,
  output logic [7:0]  tx_data_pad,
  output logic        tx_frame_pad,

  // received frames
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_last,
  output logic [3:0]  rx_bytes,
  output logic        rx_error,

  // frames to send
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  input  logic [3:0]  tx_bytes,
  input  logic        tx_error,

  // control and status
  input  logic        xoff_request,
  input  logic        drop_frames,
  output logic        rx_locked,
  output logic        partner_locked,

  // events
  output logic        ev_valid,
  output logic [6:0]  ev_index,
  output logic        ev_flush_valid,
  output logic [11:0] ev_flush_frames,
  output logic        ev_tx_flush_valid,
  output logic [11:0] ev_tx_flush_frames
);

  // receive gearing and clock monitor
  logic            rx_sclk;
  logic [4:0]      rx_rst;
  logic            rx_reset_request;
  logic            rx_eclk_stop;
  logic            rx_divider_reset;
  logic [8:0][3:0] rx_lane_bits;
  logic [8:0]      delay_loadn;
  logic [8:0]      delay_move;
  logic            delay_direction;

  link_clock_monitor #(.RETURN_CYCLES(RETURN_CYCLES)) u_monitor (
    .ref_clk       (ref_clk),
    .ref_rst       (ref_rst),
    .rx_sclk       (rx_sclk),
    .rx_reset      (rx_reset_request),
    .eclk_stop     (rx_eclk_stop),
    .divider_reset (rx_divider_reset)
  );

  link_rx_io u_rx_io (
    .clk_pad         (rx_clk_pad),
    .lane_pad        ({rx_frame_pad, rx_data_pad}),
    .eclk_stop       (rx_eclk_stop),
    .divider_reset   (rx_divider_reset),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .sclk            (rx_sclk),
    .lane_bits       (rx_lane_bits)
  );

  // The receive reset comes in copies: three for the training, one for the
  // decoder and one for the FIFO write side and its flush.
  link_reset_copies #(.COPIES(5)) u_rx_reset (.clk(rx_sclk), .arst_in(rx_reset_request), .rst(rx_rst));

  // receive training and decode
  logic        rx_lock;
  logic [31:0] rx_word;
  logic [3:0]  rx_code;
  logic        rx_word_t;
  logic        rx_word_m;
  logic        partner_seen;
  logic        partner_xoff;
  logic        buffer_xoff;
  logic [11:0] dropped_gray;

  link_rx_train #(.LOCK_DWELL(LOCK_DWELL)) u_train (
    .clk             (rx_sclk),
    .rst             (rx_rst[2:0]),
    .lane_bits       (rx_lane_bits),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .locked          (rx_lock),
    .word            (rx_word),
    .code            (rx_code),
    .word_t          (rx_word_t),
    .word_m          (rx_word_m)
  );

  logic                   rxf_wr_hold;
  logic                   rxf_wr_clear;
  logic                   rxf_wr_cleared;
  logic                   rxf_wr_en;
  logic                   rxf_wr_frame;
  logic [ENTRY_WIDTH-1:0] rxf_wr_data;
  logic                   rxf_wr_full;
  logic [9:0]             rxf_wr_used;

  link_rx_decode #(.MAX_BYTES(MAX_BYTES)) u_decode (
    .clk          (rx_sclk),
    .rst          (rx_rst[3]),
    .locked       (rx_lock),
    .word         (rx_word),
    .code         (rx_code),
    .word_t       (rx_word_t),
    .word_m       (rx_word_m),
    .hold         (rxf_wr_hold),
    .fifo_full    (rxf_wr_full),
    .fifo_used    (rxf_wr_used),
    .wr_en        (rxf_wr_en),
    .wr_frame     (rxf_wr_frame),
    .wr_data      (rxf_wr_data),
    .partner_seen (partner_seen),
    .partner_xoff (partner_xoff),
    .buffer_xoff  (buffer_xoff),
    .dropped_gray (dropped_gray)
  );

  // receive FIFO and its flush
  logic                   rxf_rd_hold;
  logic                   rxf_rd_clear;
  logic                   rxf_rd_take;
  logic                   rxf_rd_frame;
  logic                   rxf_rd_valid;
  logic [ENTRY_WIDTH-1:0] rxf_rd_data;
  logic [11:0]            rxf_rd_frames;
  logic [11:0]            rxf_rd_written;
  logic                   rx_req_hold;
  logic                   rx_req_clear;
  logic                   rx_flush_valid;
  logic [11:0]            rx_flush_frames;

  // The decoder gates its registered write with the flush hold it saw, so
  // the hold is not applied again here. Doing so would drop a write that the
  // decoder has already counted as a frame in the FIFO.
  link_fifo #(.CORE_READS(1'b1)) u_rx_fifo (
    .wr_clk     (rx_sclk),
    .wr_hold    (rx_rst[4]),
    .wr_clear   (rxf_wr_clear),
    .wr_en      (rxf_wr_en),
    .wr_frame   (rxf_wr_frame),
    .wr_data    (rxf_wr_data),
    .wr_full    (rxf_wr_full),
    .wr_used    (rxf_wr_used),
    .wr_frames  (),
    .wr_taken   (),
    .rd_clk     (core_clk),
    .rd_hold    (rxf_rd_hold),
    .rd_clear   (rxf_rd_clear),
    .rd_take    (rxf_rd_take),
    .rd_frame   (rxf_rd_frame),
    .rd_valid   (rxf_rd_valid),
    .rd_data    (rxf_rd_data),
    .rd_frames  (rxf_rd_frames),
    .rd_written (rxf_rd_written)
  );

  link_flush_peer #(.ASYNC_RESET(1'b1)) u_rx_flush_peer (
    .clk       (rx_sclk),
    .rst       (rx_rst[4]),
    .req_hold  (rx_req_hold),
    .req_clear (rx_req_clear),
    .held      (rxf_wr_hold),
    .clear     (rxf_wr_clear),
    .cleared   (rxf_wr_cleared)
  );

  link_flush_ctrl #(.CORE_WRITES(1'b0)) u_rx_flush (
    .clk           (core_clk),
    .rst           (core_rst),
    .peer_held     (rxf_wr_hold),
    .peer_cleared  (rxf_wr_cleared),
    .local_frames  (rxf_rd_frames),
    .remote_frames (rxf_rd_written),
    .hold          (rxf_rd_hold),
    .clear         (rxf_rd_clear),
    .req_hold      (rx_req_hold),
    .req_clear     (rx_req_clear),
    .ev_valid      (rx_flush_valid),
    .ev_frames     (rx_flush_frames)
  );

  // receive core side
  logic       rx_ev_valid;
  logic [2:0] rx_ev_code;

  link_rx_core u_rx_core (
    .clk         (core_clk),
    .rst         (core_rst),
    .hold        (rxf_rd_hold),
    .drop_frames (drop_frames),
    .fifo_valid  (rxf_rd_valid),
    .fifo_data   (rxf_rd_data),
    .fifo_take   (rxf_rd_take),
    .fifo_frame  (rxf_rd_frame),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_bytes    (rx_bytes),
    .rx_error    (rx_error),
    .ev_valid    (rx_ev_valid),
    .ev_code     (rx_ev_code)
  );

  // transmit core side
  logic                   txf_wr_hold;
  logic                   txf_wr_clear;
  logic                   txf_wr_en;
  logic                   txf_wr_frame;
  logic [ENTRY_WIDTH-1:0] txf_wr_data;
  logic                   txf_wr_full;
  logic [11:0]            txf_wr_frames;
  logic [11:0]            txf_wr_taken;
  logic                   tx_abort;

  link_tx_core u_tx_core (
    .clk        (core_clk),
    .rst        (core_rst),
    .hold       (txf_wr_hold),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_last    (tx_last),
    .tx_bytes   (tx_bytes),
    .tx_error   (tx_error),
    .fifo_write (txf_wr_en),
    .fifo_frame (txf_wr_frame),
    .fifo_data  (txf_wr_data),
    .fifo_full  (txf_wr_full),
    .ev_abort   (tx_abort)
  );

  // transmit gearing
  logic            tx_sclk;
  logic            tx_rst;
  logic            tx_reset_request;
  logic            tx_eclk_stop;
  logic            tx_divider_reset;
  logic [8:0][3:0] tx_lane_bits;
  logic [31:0]     tx_word;
  logic [3:0]      tx_code;

  link_tx_clocking u_tx_clocking (
    .ref_clk       (ref_clk),
    .ref_rst       (ref_rst),
    .tx_lock       (tx_lock),
    .tx_reset      (tx_reset_request),
    .eclk_stop     (tx_eclk_stop),
    .divider_reset (tx_divider_reset)
  );

  always_comb
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) tx_lane_bits[i][t] = tx_word[8*t+i];
      tx_lane_bits[8][t] = tx_code[t];
    end

  link_tx_io u_tx_io (
    .eclk_in       (tx_eclk),
    .eclk_stop     (tx_eclk_stop),
    .divider_reset (tx_divider_reset),
    .lane_bits     (tx_lane_bits),
    .sclk          (tx_sclk),
    .lane_pad      ({tx_frame_pad, tx_data_pad}),
    .clk_pad       (tx_clk_pad)
  );

  reset_sync u_tx_reset (.clk(tx_sclk), .rst_in(tx_reset_request), .rst(tx_rst));

  // transmit FIFO and its flush
  logic                   txf_rd_hold;
  logic                   txf_rd_clear;
  logic                   txf_rd_cleared;
  logic                   txf_rd_take;
  logic                   txf_rd_frame;
  logic                   txf_rd_valid;
  logic [ENTRY_WIDTH-1:0] txf_rd_data;
  logic                   tx_req_hold;
  logic                   tx_req_clear;
  logic                   tx_flush_valid;
  logic [11:0]            tx_flush_frames;

  link_fifo #(.CORE_READS(1'b0)) u_tx_fifo (
    .wr_clk     (core_clk),
    .wr_hold    (txf_wr_hold || core_rst),
    .wr_clear   (txf_wr_clear),
    .wr_en      (txf_wr_en),
    .wr_frame   (txf_wr_frame),
    .wr_data    (txf_wr_data),
    .wr_full    (txf_wr_full),
    .wr_used    (),
    .wr_frames  (txf_wr_frames),
    .wr_taken   (txf_wr_taken),
    .rd_clk     (tx_sclk),
    .rd_hold    (txf_rd_hold),
    .rd_clear   (txf_rd_clear),
    .rd_take    (txf_rd_take),
    .rd_frame   (txf_rd_frame),
    .rd_valid   (txf_rd_valid),
    .rd_data    (txf_rd_data),
    .rd_frames  (),
    .rd_written ()
  );

  link_flush_ctrl #(.CORE_WRITES(1'b1)) u_tx_flush (
    .clk           (core_clk),
    .rst           (core_rst),
    .peer_held     (txf_rd_hold),
    .peer_cleared  (txf_rd_cleared),
    .local_frames  (txf_wr_frames),
    .remote_frames (txf_wr_taken),
    .hold          (txf_wr_hold),
    .clear         (txf_wr_clear),
    .req_hold      (tx_req_hold),
    .req_clear     (tx_req_clear),
    .ev_valid      (tx_flush_valid),
    .ev_frames     (tx_flush_frames)
  );

  link_flush_peer #(.ASYNC_RESET(1'b0)) u_tx_flush_peer (
    .clk       (tx_sclk),
    .rst       (tx_rst),
    .req_hold  (tx_req_hold),
    .req_clear (tx_req_clear),
    .held      (txf_rd_hold),
    .clear     (txf_rd_clear),
    .cleared   (txf_rd_cleared)
  );

  // status into the transmit domain
  logic        tx_rx_locked;
  logic        tx_partner_locked;
  logic [11:0] cut_gray;
  logic        tx_partner_xoff;
  logic        tx_buffer_xoff;
  logic        tx_xoff_request;
  logic        rx_xoff;

  // XOFF terms are merged in their own domains before they cross
  logic core_xoff;

  // The receive clock can stop, so the merged term is preset with the
  // receive reset as the hold it merges is.
  always_ff @(posedge rx_sclk or posedge rx_rst[4])
    if (rx_rst[4]) rx_xoff <= 1'b1;
    else           rx_xoff <= buffer_xoff || rxf_wr_hold;
  always_ff @(posedge core_clk) core_xoff <= xoff_request;

  sync_bit u_tx_lock    (.clk(tx_sclk), .arst(1'b0), .d(rx_lock),      .q(tx_rx_locked));
  sync_bit u_tx_partner (.clk(tx_sclk), .arst(1'b0), .d(partner_seen), .q(tx_partner_locked));
  sync_bit #(.RESET_VALUE(1'b1)) u_tx_pause (.clk(tx_sclk), .arst(1'b0), .d(partner_xoff), .q(tx_partner_xoff));
  sync_bit u_tx_buffer  (.clk(tx_sclk), .arst(1'b0), .d(rx_xoff),      .q(tx_buffer_xoff));
  sync_bit u_tx_request (.clk(tx_sclk), .arst(1'b0), .d(core_xoff),    .q(tx_xoff_request));

  link_tx_serial u_tx_serial (
    .clk            (tx_sclk),
    .rst            (tx_rst),
    .hold           (txf_rd_hold),
    .rx_locked      (tx_rx_locked),
    .partner_locked (tx_partner_locked),
    .partner_xoff   (tx_partner_xoff),
    .xoff           (tx_buffer_xoff || tx_xoff_request),
    .fifo_valid     (txf_rd_valid),
    .fifo_data      (txf_rd_data),
    .fifo_take      (txf_rd_take),
    .fifo_frame     (txf_rd_frame),
    .word           (tx_word),
    .code           (tx_code),
    .cut_gray       (cut_gray)
  );

  // status into the core domain
  sync_bit u_core_lock    (.clk(core_clk), .arst(1'b0), .d(rx_lock),      .q(rx_locked));
  sync_bit u_core_partner (.clk(core_clk), .arst(1'b0), .d(partner_seen), .q(partner_locked));

  // events
  logic        rx_ev_counted;
  logic        rx_unwritten_valid;
  logic [11:0] rx_unwritten_frames;

  link_events #(.EVENT_BASE(7'(EVENT_BASE))) u_events (
    .clk          (core_clk),
    .rst          (core_rst),
    .rx_valid     (rx_ev_valid),
    .rx_code      (rx_ev_code),
    .tx_abort     (tx_abort),
    .dropped_gray (dropped_gray),
    .cut_gray     (cut_gray),
    .flushing     (rxf_rd_hold),
    .ev_valid     (ev_valid),
    .ev_index     (ev_index),
    .ev_receive   (rx_ev_counted),
    .flush_valid  (rx_unwritten_valid),
    .flush_frames (rx_unwritten_frames)
  );

  // frames lost in the core-side pipelines at a core reset
  logic        rx_taken;
  logic        rx_passed;
  logic        rx_lost_valid;
  logic [11:0] rx_lost_frames;

  // A frame whose end has left the receive FIFO is no longer in the flush
  // count. It is in the core's hands once its good last beat is taken or its
  // drop event has reached the counters.
  assign rx_taken  = rxf_rd_frame && !rxf_rd_clear;
  assign rx_passed = rx_valid && rx_ready && rx_last && !rx_error;

  flight_count #(.LEAVES(2)) u_rx_flight (
    .clk         (core_clk),
    .rst         (core_rst),
    .enter       (rx_taken),
    .leave       ({rx_ev_counted, rx_passed}),
    .lost_valid  (rx_lost_valid),
    .lost_frames (rx_lost_frames)
  );

  assign ev_flush_valid  = rx_flush_valid || rx_lost_valid || rx_unwritten_valid;
  assign ev_flush_frames = (rx_flush_valid ? rx_flush_frames : 12'd0) +
                           (rx_lost_valid ? rx_lost_frames : 12'd0) +
                           (rx_unwritten_valid ? rx_unwritten_frames : 12'd0);

  // A frame that the transmit core side has taken joins the flush count with
  // its first FIFO entry.
  logic        tx_started;
  logic        tx_entered;
  logic        tx_in_frame;
  logic        tx_lost_valid;
  logic [11:0] tx_lost_frames;

  assign tx_started = tx_valid && tx_ready && !tx_in_frame;
  assign tx_entered = txf_wr_en && txf_wr_frame && !txf_wr_hold && !core_rst && !txf_wr_clear;

  always_ff @(posedge core_clk)
    if (core_rst)                  tx_in_frame <= 1'b0;
    else if (tx_valid && tx_ready) tx_in_frame <= !tx_last;

  flight_count #(.LEAVES(1)) u_tx_flight (
    .clk         (core_clk),
    .rst         (core_rst),
    .enter       (tx_started),
    .leave       (tx_entered),
    .lost_valid  (tx_lost_valid),
    .lost_frames (tx_lost_frames)
  );

  assign ev_tx_flush_valid  = tx_flush_valid || tx_lost_valid;
  assign ev_tx_flush_frames = (tx_flush_valid ? tx_flush_frames : 12'd0) +
                              (tx_lost_valid ? tx_lost_frames : 12'd0);

endmodule
