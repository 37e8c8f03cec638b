// Out-of-context harness of the receive fabric and the core-side events, without the I/O primitives
module link_rx_ooc (
  input  logic            ref_clk,
  input  logic            ref_rst,
  input  logic            rx_sclk,
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic [8:0][3:0] lane_bits,
  input  logic            rx_ready,
  input  logic            drop_frames,
  input  logic            tx_abort,
  input  logic [11:0]     cut_gray,
  output logic [8:0]      delay_loadn,
  output logic [8:0]      delay_move,
  output logic            delay_direction,
  output logic            rx_valid,
  output logic [63:0]     rx_data,
  output logic            rx_last,
  output logic [3:0]      rx_bytes,
  output logic            rx_error,
  output logic            ev_valid,
  output logic [6:0]      ev_index,
  output logic            flush_valid,
  output logic [11:0]     flush_frames,
  output logic            unwritten_valid,
  output logic [11:0]     unwritten_frames,
  output logic            ev_receive,
  output logic            eclk_stop,
  output logic            divider_reset,
  output logic [3:0]      status
);
  logic        rx_reset;
  logic [4:0]  rx_rst;
  logic        locked, partner_seen, partner_xoff, buffer_xoff;
  logic [31:0] word;
  logic [3:0]  code;
  logic        word_t, word_m;
  logic [11:0] dropped_gray;
  logic        wr_hold, wr_clear, wr_cleared, wr_en, wr_frame, wr_full;
  logic [71:0] wr_data, rd_data;
  logic [9:0]  wr_used;
  logic        rd_hold, rd_clear, rd_take, rd_frame, rd_valid, req_hold, req_clear;
  logic [11:0] rd_frames, rd_written;
  logic        core_ev_valid;
  logic [2:0]  core_ev_code;

  link_clock_monitor u_monitor (.ref_clk, .ref_rst, .rx_sclk, .rx_reset, .eclk_stop, .divider_reset);
  link_reset_copies #(.COPIES(5)) u_rx_reset (.clk(rx_sclk), .arst_in(rx_reset), .rst(rx_rst));

  link_rx_train #(.LOCK_DWELL(256)) u_train (.clk(rx_sclk), .rst(rx_rst[2:0]), .lane_bits, .delay_loadn, .delay_move,
    .delay_direction, .locked, .word, .code, .word_t, .word_m);
  link_rx_decode #(.MAX_BYTES(4136)) u_decode (.clk(rx_sclk), .rst(rx_rst[3]), .locked, .word, .code, .word_t, .word_m,
    .hold(wr_hold), .fifo_full(wr_full), .fifo_used(wr_used), .wr_en, .wr_frame, .wr_data, .partner_seen, .partner_xoff,
    .buffer_xoff, .dropped_gray);
  link_fifo #(.CORE_READS(1'b1)) u_fifo (.wr_clk(rx_sclk), .wr_hold(rx_rst[4]), .wr_clear, .wr_en, .wr_frame,
    .wr_data, .wr_full, .wr_used, .wr_frames(), .wr_taken(), .rd_clk(core_clk), .rd_hold, .rd_clear, .rd_take, .rd_frame,
    .rd_valid, .rd_data, .rd_frames, .rd_written);
  link_flush_peer #(.ASYNC_RESET(1'b1)) u_peer (.clk(rx_sclk), .rst(rx_rst[4]), .req_hold, .req_clear, .held(wr_hold),
    .clear(wr_clear), .cleared(wr_cleared));
  link_flush_ctrl #(.CORE_WRITES(1'b0)) u_ctrl (.clk(core_clk), .rst(core_rst), .peer_held(wr_hold),
    .peer_cleared(wr_cleared), .local_frames(rd_frames), .remote_frames(rd_written), .hold(rd_hold), .clear(rd_clear),
    .req_hold, .req_clear, .ev_valid(flush_valid), .ev_frames(flush_frames));
  link_rx_core u_core (.clk(core_clk), .rst(core_rst), .hold(rd_hold), .drop_frames, .fifo_valid(rd_valid),
    .fifo_data(rd_data), .fifo_take(rd_take), .fifo_frame(rd_frame), .rx_valid, .rx_ready, .rx_data, .rx_last,
    .rx_bytes, .rx_error, .ev_valid(core_ev_valid), .ev_code(core_ev_code));
  link_events #(.EVENT_BASE(7'd8)) u_events (.clk(core_clk), .rst(core_rst), .rx_valid(core_ev_valid),
    .rx_code(core_ev_code), .tx_abort, .dropped_gray, .cut_gray, .flushing(rd_hold), .ev_valid, .ev_index,
    .ev_receive, .flush_valid(unwritten_valid), .flush_frames(unwritten_frames));

  always_ff @(posedge rx_sclk) status <= {locked, partner_seen, partner_xoff, buffer_xoff};
endmodule
