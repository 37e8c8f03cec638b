// Transport-security engine on the LFE5U-85F. The host link feeds the seal
// classifier and seal store, whose frames are sealed and sent to the line
// link; the line link feeds the open pipeline, whose verified frames leave
// through the hold buffer to the host link. Keys, epochs, counters, replay
// entries and statistics are shared, and the SPI register bus controls all.
module tse_top
  import tse_pkg::*;
#(
  parameter int WINDOW = 64,
  parameter int LOCK_DWELL = 256
) (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,

  input  logic       host_rx_clk,
  input  logic [7:0] host_rx_data,
  input  logic       host_rx_frame,
  output logic       host_tx_clk,
  output logic [7:0] host_tx_data,
  output logic       host_tx_frame,

  input  logic       line_rx_clk,
  input  logic [7:0] line_rx_data,
  input  logic       line_rx_frame,
  output logic       line_tx_clk,
  output logic [7:0] line_tx_data,
  output logic       line_tx_frame
);

  // Cipher rounds whose state S-boxes are block RAMs, two S-boxes a block and four blocks a
  // round: the first rounds of each cipher, as many as the block RAMs left by the replay tracker
  // allow. Consecutive rounds keep the stages that use block RAM together along one block-RAM
  // row. At window 64 each cipher has seven. At window 128 the 16 blocks that the replay tracker
  // gains all come from the seal cipher, which keeps three, because the open cipher's units led
  // router2's overuse when both ciphers kept five (run 14).
  localparam logic [14:1] SEAL_SBOX_RAM = (WINDOW == 64) ? 14'b00_0000_0111_1111 : 14'b00_0000_0000_0111;
  localparam logic [14:1] OPEN_SBOX_RAM = 14'b00_0000_0111_1111;

  // clocks and resets
  logic ref_rst;
  logic core_clk;
  logic core_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_lock;    // core_rst already follows it
  /* verilator lint_on UNUSEDSIGNAL */
  logic host_tx_eclk;
  logic host_tx_lock;
  logic line_tx_eclk;
  logic line_tx_lock;

  tse_clocks u_clocks (
    .ref_clk, .rst_n, .ref_rst, .core_clk, .core_lock, .core_rst,
    .host_tx_eclk, .host_tx_lock, .line_tx_eclk, .line_tx_lock
  );

  logic clk;
  assign clk = core_clk;

  // Core reset tree. Each unit takes its own register copy of core_rst, so that no reset net
  // spans the die. Every core-domain user takes a copy, so the whole core sees the reset one
  // cycle after core_rst and in the same cycle. The copies are kept apart in synthesis.
  // The open pipe copies its reset once more for each of its sub-units, so its inside
  // sees the reset a cycle later still, while its ports stay idle through both cycles.
  localparam int RST_HOST_LINK       = 0;
  localparam int RST_LINE_LINK       = 1;
  localparam int RST_SEAL_CLASSIFIER = 2;
  localparam int RST_SEAL_STORE      = 3;
  localparam int RST_SEAL_PIPE       = 4;
  localparam int RST_OPEN_PIPE       = 5;
  localparam int RST_HOLD_BUFFER     = 6;
  localparam int RST_KEY_EPOCH       = 7;
  localparam int RST_SEND_COUNTERS   = 8;
  localparam int RST_REPLAY          = 9;
  localparam int RST_STATISTICS      = 10;
  localparam int RST_EVENTS          = 11;
  localparam int RST_SPI             = 12;
  localparam int RST_REG_BUS         = 13;
  localparam int RESET_COPIES        = 14;

  logic [RESET_COPIES-1:0] unit_rst;

  for (genvar i = 0; i < RESET_COPIES; i++) begin : g_reset
    logic copy;
    (* keep *) always_ff @(posedge clk) copy <= core_rst;
    assign unit_rst[i] = copy;
  end

  // Unit boundaries
  // Every bus between two units has a register stage where it leaves and one
  // where it arrives, and a bus whose ends lie 60 columns or more apart on the
  // floorplan has a third in the middle. Valid-ready buses get skid buffers,
  // valid-only buses and levels plain delays. No requester depends on the
  // latency, and the stages of the frame ledgers are matched below.
  localparam int NEAR = 2;
  localparam int FAR  = 3;

  // register bus outputs
  logic [15:0]      sealed_port;
  logic [4:0]       seal_mask;
  logic [4:0]       open_mask;
  logic [3:0][11:0] seal_default;
  logic [3:0][11:0] open_default;
  logic             transmit_enable;
  logic [47:0]      sender_id;
  logic             scrub_busy;
  logic             any_slot_valid;

  // copies beside their units
  logic [15:0]      seal_class_port, seal_pipe_port, open_pipe_port;
  logic             seal_transmit_enable;
  logic [1:0]       store_malformed_action;
  logic             host_drop_frames, line_drop_frames, bus_scrub_busy, bus_any_slot_valid;

  level_stage #(.WIDTH (16), .STAGES (FAR), .RESET (1'b1)) u_port_seal_class (
    .clk, .core_rst, .in_data (sealed_port), .out_data (seal_class_port)
  );
  level_stage #(.WIDTH (16), .STAGES (FAR), .RESET (1'b1)) u_port_seal_pipe (
    .clk, .core_rst, .in_data (sealed_port), .out_data (seal_pipe_port)
  );
  level_stage #(.WIDTH (16), .STAGES (FAR), .RESET (1'b1)) u_port_open_pipe (
    .clk, .core_rst, .in_data (sealed_port), .out_data (open_pipe_port)
  );
  level_stage #(.WIDTH (1), .STAGES (FAR), .RESET (1'b1)) u_transmit_enable (
    .clk, .core_rst, .in_data (transmit_enable), .out_data (seal_transmit_enable)
  );
  level_stage #(.WIDTH (2), .STAGES (NEAR), .RESET (1'b1)) u_malformed_action (
    .clk, .core_rst, .in_data (seal_default[1][11:10]), .out_data (store_malformed_action)
  );

  // The scrub level resets to busy, so no port takes a frame in the cycles
  // before the key store's own level has come through.
  level_stage #(.WIDTH (1), .STAGES (FAR), .RESET (1'b1), .RESET_VALUE (1'b1)) u_scrub_host (
    .clk, .core_rst, .in_data (scrub_busy), .out_data (host_drop_frames)
  );
  level_stage #(.WIDTH (1), .STAGES (FAR), .RESET (1'b1), .RESET_VALUE (1'b1)) u_scrub_line (
    .clk, .core_rst, .in_data (scrub_busy), .out_data (line_drop_frames)
  );
  level_stage #(.WIDTH (2), .STAGES (FAR), .RESET (1'b1), .RESET_VALUE (2'b01)) u_scrub_bus (
    .clk, .core_rst, .in_data ({any_slot_valid, scrub_busy}), .out_data ({bus_any_slot_valid, bus_scrub_busy})
  );

  // stream signals, link side
  logic        host_rx_valid, host_rx_ready, host_rx_last, host_rx_error;
  logic [63:0] host_rx_data_w;
  logic [3:0]  host_rx_bytes;
  logic        host_tx_valid, host_tx_ready, host_tx_last, host_tx_error;
  logic [63:0] host_tx_data_w;
  logic [3:0]  host_tx_bytes;
  logic        line_rx_valid, line_rx_ready, line_rx_last, line_rx_error;
  logic [63:0] line_rx_data_w;
  logic [3:0]  line_rx_bytes;
  logic        line_tx_valid, line_tx_ready, line_tx_last, line_tx_error;
  logic [63:0] line_tx_data_w;
  logic [3:0]  line_tx_bytes;

  // link status and events
  logic        host_rx_locked, host_partner_locked, line_rx_locked, line_partner_locked;
  logic        host_xoff, line_xoff, host_xoff_q, line_xoff_q;
  logic        host_ev_valid, line_ev_valid;
  logic [6:0]  host_ev_index, line_ev_index;
  logic        host_rx_flush_valid, host_tx_flush_valid, line_rx_flush_valid, line_tx_flush_valid;
  logic [11:0] host_rx_flush_frames, host_tx_flush_frames, line_rx_flush_frames, line_tx_flush_frames;

  level_stage #(.WIDTH (1), .STAGES (NEAR), .RESET (1'b1)) u_host_xoff (
    .clk, .core_rst, .in_data (host_xoff), .out_data (host_xoff_q)
  );
  level_stage #(.WIDTH (1), .STAGES (FAR), .RESET (1'b1)) u_line_xoff (
    .clk, .core_rst, .in_data (line_xoff), .out_data (line_xoff_q)
  );

  link_port #(
    .MAX_BYTES (HOST_MAX_BYTES), .EVENT_BASE (0), .LOCK_DWELL (LOCK_DWELL)
  ) u_host_link (
    .ref_clk, .ref_rst, .core_clk, .core_rst (unit_rst[RST_HOST_LINK]),
    .tx_eclk (host_tx_eclk), .tx_lock (host_tx_lock),
    .rx_clk_pad (host_rx_clk), .rx_data_pad (host_rx_data), .rx_frame_pad (host_rx_frame),
    .tx_clk_pad (host_tx_clk), .tx_data_pad (host_tx_data), .tx_frame_pad (host_tx_frame),
    .rx_valid (host_rx_valid), .rx_ready (host_rx_ready), .rx_data (host_rx_data_w),
    .rx_last (host_rx_last), .rx_bytes (host_rx_bytes), .rx_error (host_rx_error),
    .tx_valid (host_tx_valid), .tx_ready (host_tx_ready), .tx_data (host_tx_data_w),
    .tx_last (host_tx_last), .tx_bytes (host_tx_bytes), .tx_error (host_tx_error),
    .xoff_request (host_xoff_q || host_drop_frames), .drop_frames (host_drop_frames),
    .rx_locked (host_rx_locked), .partner_locked (host_partner_locked),
    .ev_valid (host_ev_valid), .ev_index (host_ev_index),
    .ev_flush_valid (host_rx_flush_valid), .ev_flush_frames (host_rx_flush_frames),
    .ev_tx_flush_valid (host_tx_flush_valid), .ev_tx_flush_frames (host_tx_flush_frames)
  );

  link_port #(
    .MAX_BYTES (LINE_MAX_BYTES), .EVENT_BASE (8), .LOCK_DWELL (LOCK_DWELL)
  ) u_line_link (
    .ref_clk, .ref_rst, .core_clk, .core_rst (unit_rst[RST_LINE_LINK]),
    .tx_eclk (line_tx_eclk), .tx_lock (line_tx_lock),
    .rx_clk_pad (line_rx_clk), .rx_data_pad (line_rx_data), .rx_frame_pad (line_rx_frame),
    .tx_clk_pad (line_tx_clk), .tx_data_pad (line_tx_data), .tx_frame_pad (line_tx_frame),
    .rx_valid (line_rx_valid), .rx_ready (line_rx_ready), .rx_data (line_rx_data_w),
    .rx_last (line_rx_last), .rx_bytes (line_rx_bytes), .rx_error (line_rx_error),
    .tx_valid (line_tx_valid), .tx_ready (line_tx_ready), .tx_data (line_tx_data_w),
    .tx_last (line_tx_last), .tx_bytes (line_tx_bytes), .tx_error (line_tx_error),
    .xoff_request (line_xoff_q || line_drop_frames), .drop_frames (line_drop_frames),
    .rx_locked (line_rx_locked), .partner_locked (line_partner_locked),
    .ev_valid (line_ev_valid), .ev_index (line_ev_index),
    .ev_flush_valid (line_rx_flush_valid), .ev_flush_frames (line_rx_flush_frames),
    .ev_tx_flush_valid (line_tx_flush_valid), .ev_tx_flush_frames (line_tx_flush_frames)
  );

  // host receive stream into the seal classifier and store
  logic        seal_in_valid, seal_in_ready, seal_in_last, seal_in_error;
  logic [63:0] seal_in_data;
  logic [3:0]  seal_in_bytes;

  bus_stage #(.WIDTH (70), .STAGES (NEAR), .READY (1'b1)) u_host_rx_stage (
    .clk, .core_rst,
    .in_valid (host_rx_valid), .in_ready (host_rx_ready),
    .in_data ({host_rx_data_w, host_rx_bytes, host_rx_last, host_rx_error}),
    .out_valid (seal_in_valid), .out_ready (seal_in_ready),
    .out_data ({seal_in_data, seal_in_bytes, seal_in_last, seal_in_error})
  );

  // seal classifier, tapping the seal store's input
  logic        seal_tap_ready;
  logic        seal_res_valid, seal_res_ready, store_res_valid, store_res_ready;
  frame_desc_t seal_res, store_res;
  logic        seal_tbl_valid, seal_tbl_write, seal_tbl_done, seal_tbl_rd_uncorrectable;
  logic [8:0]  seal_tbl_row;
  logic [103:0] seal_tbl_key, seal_tbl_rd_key;
  logic [12:0] seal_tbl_entry, seal_tbl_rd_entry;
  logic        seal_class_ev_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  seal_class_ev_index;      // always the corrected count
  /* verilator lint_on UNUSEDSIGNAL */

  classifier #(.OPEN_SIDE (1'b0)) u_seal_classifier (
    .clk, .rst (unit_rst[RST_SEAL_CLASSIFIER]),
    .s_valid (seal_in_valid), .s_ready (seal_in_ready), .s_data (seal_in_data),
    .s_last (seal_in_last), .s_bytes (seal_in_bytes), .s_error (seal_in_error),
    .tap_ready (seal_tap_ready),
    .sealed_port (seal_class_port), .field_mask (seal_mask), .default_action (seal_default),
    .tbl_valid (seal_tbl_valid), .tbl_write (seal_tbl_write), .tbl_row (seal_tbl_row),
    .tbl_key (seal_tbl_key), .tbl_entry (seal_tbl_entry), .tbl_done (seal_tbl_done),
    .tbl_rd_key (seal_tbl_rd_key), .tbl_rd_entry (seal_tbl_rd_entry),
    .tbl_rd_uncorrectable (seal_tbl_rd_uncorrectable),
    .res_valid (seal_res_valid), .res_ready (seal_res_ready), .res (seal_res),
    .ev_valid (seal_class_ev_valid), .ev_index (seal_class_ev_index)
  );

  bus_stage #(.WIDTH ($bits(frame_desc_t)), .STAGES (NEAR), .READY (1'b1)) u_seal_res_stage (
    .clk, .core_rst,
    .in_valid (seal_res_valid), .in_ready (seal_res_ready), .in_data (seal_res),
    .out_valid (store_res_valid), .out_ready (store_res_ready), .out_data (store_res)
  );

  // seal store
  logic        store_desc_valid, store_desc_ready, pipe_desc_valid, pipe_desc_ready;
  frame_desc_t store_desc, pipe_desc;
  logic        store_valid, store_ready, store_last, store_error;
  logic [63:0] store_data;
  logic [3:0]  store_bytes;
  logic        pipe_in_valid, pipe_in_ready, pipe_in_last, pipe_in_error;
  logic [63:0] pipe_in_data;
  logic [3:0]  pipe_in_bytes;
  logic        store_ev_valid, store_ecc_ev_valid;
  logic [6:0]  store_ev_index, store_ecc_ev_index;

  seal_store u_seal_store (
    .clk, .rst (unit_rst[RST_SEAL_STORE]),
    .in_valid (seal_in_valid), .in_ready (seal_in_ready), .in_data (seal_in_data),
    .in_last (seal_in_last), .in_bytes (seal_in_bytes), .in_error (seal_in_error),
    .tap_ready (seal_tap_ready),
    .res_valid (store_res_valid), .res_ready (store_res_ready), .res (store_res),
    .malformed_action (store_malformed_action),
    .desc_valid (store_desc_valid), .desc_ready (store_desc_ready), .desc (store_desc),
    .out_valid (store_valid), .out_ready (store_ready), .out_data (store_data),
    .out_last (store_last), .out_bytes (store_bytes), .out_error (store_error),
    .xoff_request (host_xoff),
    .ev_valid (store_ev_valid), .ev_index (store_ev_index),
    .ev_ecc_valid (store_ecc_ev_valid), .ev_ecc_index (store_ecc_ev_index)
  );

  bus_stage #(.WIDTH ($bits(frame_desc_t)), .STAGES (NEAR), .READY (1'b1)) u_desc_stage (
    .clk, .core_rst,
    .in_valid (store_desc_valid), .in_ready (store_desc_ready), .in_data (store_desc),
    .out_valid (pipe_desc_valid), .out_ready (pipe_desc_ready), .out_data (pipe_desc)
  );

  bus_stage #(.WIDTH (70), .STAGES (NEAR), .READY (1'b1)) u_store_stage (
    .clk, .core_rst,
    .in_valid (store_valid), .in_ready (store_ready),
    .in_data ({store_data, store_bytes, store_last, store_error}),
    .out_valid (pipe_in_valid), .out_ready (pipe_in_ready),
    .out_data ({pipe_in_data, pipe_in_bytes, pipe_in_last, pipe_in_error})
  );

  // seal pipeline
  logic         seal_req_valid, seal_req_ready, seal_rsp_valid, seal_rsp_uncorrectable;
  logic [9:0]   seal_req_group;
  logic [3:0]   seal_rsp_state;
  logic [255:0] seal_rsp_key;
  logic [127:0] seal_rsp_h;
  logic         seq_req_valid, seq_req_ready, seq_rsp_valid;
  logic [9:0]   seq_req_group;
  logic [47:0]  seq_rsp_sequence;
  logic [11:0]  seq_rsp_index;
  logic [1:0]   seq_rsp_status;
  logic         seal_stat_valid;
  logic [10:0]  seal_stat_word;
  logic         seal_ev_valid, seal_ev2_valid;
  logic [6:0]   seal_ev_index, seal_ev2_index;
  logic         seal_out_valid, seal_out_ready, seal_out_last, seal_out_error;
  logic [63:0]  seal_out_data;
  logic [3:0]   seal_out_bytes;

  // the same buses at the key store and the send counters
  logic         ke_seal_req_valid, ke_seal_req_ready, ke_seal_rsp_valid, ke_seal_rsp_uncorrectable;
  logic [9:0]   ke_seal_req_group;
  logic [3:0]   ke_seal_rsp_state;
  logic [255:0] ke_seal_rsp_key;
  logic [127:0] ke_seal_rsp_h;
  logic         sc_req_valid, sc_req_ready, sc_rsp_valid;
  logic [9:0]   sc_req_group;
  logic [47:0]  sc_rsp_sequence;
  logic [11:0]  sc_rsp_index;
  logic [1:0]   sc_rsp_status;

  seal_pipe #(.SBOX_RAM(SEAL_SBOX_RAM)) u_seal_pipe (
    .clk, .rst (unit_rst[RST_SEAL_PIPE]),
    .transmit_enable (seal_transmit_enable), .sender_id, .sealed_port (seal_pipe_port),
    .desc_valid (pipe_desc_valid), .desc_ready (pipe_desc_ready), .desc (pipe_desc),
    .in_valid (pipe_in_valid), .in_ready (pipe_in_ready), .in_data (pipe_in_data),
    .in_last (pipe_in_last), .in_bytes (pipe_in_bytes), .in_error (pipe_in_error),
    .seal_req_valid, .seal_req_ready, .seal_req_group,
    .seal_rsp_valid, .seal_rsp_state, .seal_rsp_key, .seal_rsp_h, .seal_rsp_uncorrectable,
    .seq_req_valid, .seq_req_ready, .seq_req_group,
    .seq_rsp_valid, .seq_rsp_sequence, .seq_rsp_index, .seq_rsp_status,
    .tx_valid (seal_out_valid), .tx_ready (seal_out_ready), .tx_data (seal_out_data),
    .tx_last (seal_out_last), .tx_bytes (seal_out_bytes), .tx_error (seal_out_error),
    .stat_valid (seal_stat_valid), .stat_word (seal_stat_word),
    .ev_valid (seal_ev_valid), .ev_index (seal_ev_index),
    .ev2_valid (seal_ev2_valid), .ev2_index (seal_ev2_index)
  );

  bus_stage #(.WIDTH (70), .STAGES (NEAR), .READY (1'b1)) u_line_tx_stage (
    .clk, .core_rst,
    .in_valid (seal_out_valid), .in_ready (seal_out_ready),
    .in_data ({seal_out_data, seal_out_bytes, seal_out_last, seal_out_error}),
    .out_valid (line_tx_valid), .out_ready (line_tx_ready),
    .out_data ({line_tx_data_w, line_tx_bytes, line_tx_last, line_tx_error})
  );

  // key and H rows between the centre and the left end of the upper row
  bus_stage #(.WIDTH (10), .STAGES (FAR), .READY (1'b1)) u_seal_req_stage (
    .clk, .core_rst,
    .in_valid (seal_req_valid), .in_ready (seal_req_ready), .in_data (seal_req_group),
    .out_valid (ke_seal_req_valid), .out_ready (ke_seal_req_ready), .out_data (ke_seal_req_group)
  );

  bus_stage #(.WIDTH (389), .STAGES (FAR)) u_seal_rsp_stage (
    .clk, .core_rst,
    .in_valid (ke_seal_rsp_valid), .in_ready (),
    .in_data ({ke_seal_rsp_state, ke_seal_rsp_key, ke_seal_rsp_h, ke_seal_rsp_uncorrectable}),
    .out_valid (seal_rsp_valid), .out_ready (1'b1),
    .out_data ({seal_rsp_state, seal_rsp_key, seal_rsp_h, seal_rsp_uncorrectable})
  );

  bus_stage #(.WIDTH (10), .STAGES (NEAR), .READY (1'b1)) u_seq_req_stage (
    .clk, .core_rst,
    .in_valid (seq_req_valid), .in_ready (seq_req_ready), .in_data (seq_req_group),
    .out_valid (sc_req_valid), .out_ready (sc_req_ready), .out_data (sc_req_group)
  );

  bus_stage #(.WIDTH (62), .STAGES (NEAR)) u_seq_rsp_stage (
    .clk, .core_rst,
    .in_valid (sc_rsp_valid), .in_ready (),
    .in_data ({sc_rsp_sequence, sc_rsp_index, sc_rsp_status}),
    .out_valid (seq_rsp_valid), .out_ready (1'b1),
    .out_data ({seq_rsp_sequence, seq_rsp_index, seq_rsp_status})
  );

  // open pipeline
  logic         open_in_valid, open_in_ready, open_in_last, open_in_error;
  logic [63:0]  open_in_data;
  logic [3:0]   open_in_bytes;
  logic         hold_valid, hold_ready, hold_last, commit_valid, commit_keep;
  logic [63:0]  hold_data;
  logic [3:0]   hold_bytes;
  logic         hold_in_valid, hold_in_ready, hold_in_last, hold_commit_valid, hold_commit_keep;
  logic [63:0]  hold_in_data;
  logic [3:0]   hold_in_bytes;
  logic         open_tbl_valid, open_tbl_write, open_tbl_done, open_tbl_rd_uncorrectable;
  logic [8:0]   open_tbl_row;
  logic [103:0] open_tbl_key, open_tbl_rd_key;
  logic [12:0]  open_tbl_entry, open_tbl_rd_entry;
  logic         open_req_valid, open_req_ready, open_req_slot, open_rsp_valid, open_rsp_uncorrectable;
  logic [9:0]   open_req_group;
  logic [3:0]   open_rsp_state;
  logic [255:0] open_rsp_key;
  logic [127:0] open_rsp_h;
  logic         ke_open_req_valid, ke_open_req_ready, ke_open_req_slot, ke_open_rsp_valid;
  logic         ke_open_rsp_uncorrectable;
  logic [9:0]   ke_open_req_group;
  logic [3:0]   ke_open_rsp_state;
  logic [255:0] ke_open_rsp_key;
  logic [127:0] ke_open_rsp_h;
  logic         chk_valid, chk_ready, chk_rsp_valid;
  logic [11:0]  chk_index;
  logic [9:0]   chk_group;
  logic [47:0]  chk_sender, chk_sequence;
  logic [2:0]   chk_rsp_verdict;
  logic         rp_chk_valid, rp_chk_ready, rp_rsp_valid;
  logic [11:0]  rp_chk_index;
  logic [9:0]   rp_chk_group;
  logic [47:0]  rp_chk_sender, rp_chk_sequence;
  logic [2:0]   rp_rsp_verdict;
  logic         open_stat_valid;
  logic [10:0]  open_stat_word;
  logic         open_ev_valid, open_early_ev_valid, open_class_ev_valid;
  logic [6:0]   open_ev_index, open_early_ev_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   open_class_ev_index;     // always the corrected count
  /* verilator lint_on UNUSEDSIGNAL */

  bus_stage #(.WIDTH (70), .STAGES (NEAR), .READY (1'b1)) u_line_rx_stage (
    .clk, .core_rst,
    .in_valid (line_rx_valid), .in_ready (line_rx_ready),
    .in_data ({line_rx_data_w, line_rx_bytes, line_rx_last, line_rx_error}),
    .out_valid (open_in_valid), .out_ready (open_in_ready),
    .out_data ({open_in_data, open_in_bytes, open_in_last, open_in_error})
  );

  open_pipe #(.SBOX_RAM(OPEN_SBOX_RAM)) u_open_pipe (
    .clk, .rst (unit_rst[RST_OPEN_PIPE]),
    .rx_valid (open_in_valid), .rx_ready (open_in_ready), .rx_data (open_in_data),
    .rx_last (open_in_last), .rx_bytes (open_in_bytes), .rx_error (open_in_error),
    .hold_valid, .hold_ready, .hold_data, .hold_last, .hold_bytes, .commit_valid, .commit_keep,
    .sealed_port (open_pipe_port), .field_mask (open_mask), .default_action (open_default),
    .open_tbl_valid, .open_tbl_write, .open_tbl_row, .open_tbl_key, .open_tbl_entry,
    .open_tbl_done, .open_tbl_rd_key, .open_tbl_rd_entry, .open_tbl_rd_uncorrectable,
    .open_req_valid, .open_req_ready, .open_req_group, .open_req_slot,
    .open_rsp_valid, .open_rsp_state, .open_rsp_key, .open_rsp_h, .open_rsp_uncorrectable,
    .chk_valid, .chk_ready, .chk_index, .chk_group, .chk_sender, .chk_sequence,
    .rsp_valid (chk_rsp_valid), .rsp_verdict (chk_rsp_verdict),
    .stat_valid (open_stat_valid), .stat_word (open_stat_word),
    .ev_valid (open_ev_valid), .ev_index (open_ev_index),
    .ev_early_valid (open_early_ev_valid), .ev_early_index (open_early_ev_index),
    .ev_class_valid (open_class_ev_valid), .ev_class_index (open_class_ev_index)
  );

  // key and H rows between the centre and the left end of the lowest row
  bus_stage #(.WIDTH (11), .STAGES (FAR), .READY (1'b1)) u_open_req_stage (
    .clk, .core_rst,
    .in_valid (open_req_valid), .in_ready (open_req_ready), .in_data ({open_req_group, open_req_slot}),
    .out_valid (ke_open_req_valid), .out_ready (ke_open_req_ready),
    .out_data ({ke_open_req_group, ke_open_req_slot})
  );

  bus_stage #(.WIDTH (389), .STAGES (FAR)) u_open_rsp_stage (
    .clk, .core_rst,
    .in_valid (ke_open_rsp_valid), .in_ready (),
    .in_data ({ke_open_rsp_state, ke_open_rsp_key, ke_open_rsp_h, ke_open_rsp_uncorrectable}),
    .out_valid (open_rsp_valid), .out_ready (1'b1),
    .out_data ({open_rsp_state, open_rsp_key, open_rsp_h, open_rsp_uncorrectable})
  );

  // replay checks, both ends on the right
  bus_stage #(.WIDTH (118), .STAGES (NEAR), .READY (1'b1)) u_chk_stage (
    .clk, .core_rst,
    .in_valid (chk_valid), .in_ready (chk_ready),
    .in_data ({chk_index, chk_group, chk_sender, chk_sequence}),
    .out_valid (rp_chk_valid), .out_ready (rp_chk_ready),
    .out_data ({rp_chk_index, rp_chk_group, rp_chk_sender, rp_chk_sequence})
  );

  bus_stage #(.WIDTH (3), .STAGES (NEAR)) u_chk_rsp_stage (
    .clk, .core_rst,
    .in_valid (rp_rsp_valid), .in_ready (), .in_data (rp_rsp_verdict),
    .out_valid (chk_rsp_valid), .out_ready (1'b1), .out_data (chk_rsp_verdict)
  );

  // Opened frames and their verdicts cross from the right end of the lowest
  // row to the hold buffer on the left. Verdicts come in frame order and may
  // come before or after the frame's last word, so the two buses need not
  // stay in step.
  bus_stage #(.WIDTH (69), .STAGES (FAR), .READY (1'b1)) u_hold_stage (
    .clk, .core_rst,
    .in_valid (hold_valid), .in_ready (hold_ready), .in_data ({hold_data, hold_bytes, hold_last}),
    .out_valid (hold_in_valid), .out_ready (hold_in_ready),
    .out_data ({hold_in_data, hold_in_bytes, hold_in_last})
  );

  bus_stage #(.WIDTH (1), .STAGES (FAR)) u_commit_stage (
    .clk, .core_rst,
    .in_valid (commit_valid), .in_ready (), .in_data (commit_keep),
    .out_valid (hold_commit_valid), .out_ready (1'b1), .out_data (hold_commit_keep)
  );

  // hold buffer
  logic        hold_ev_valid, hold_corrected_ev_valid;
  logic [6:0]  hold_ev_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  hold_corrected_ev_index;  // always the corrected count
  /* verilator lint_on UNUSEDSIGNAL */
  logic        hold_out_valid, hold_out_ready, hold_out_last, hold_out_error;
  logic [63:0] hold_out_data;
  logic [3:0]  hold_out_bytes;

  hold_buffer u_hold_buffer (
    .clk, .rst (unit_rst[RST_HOLD_BUFFER]),
    .in_valid (hold_in_valid), .in_ready (hold_in_ready), .in_data (hold_in_data),
    .in_last (hold_in_last), .in_bytes (hold_in_bytes),
    .commit_valid (hold_commit_valid), .commit_keep (hold_commit_keep),
    .tx_valid (hold_out_valid), .tx_ready (hold_out_ready), .tx_data (hold_out_data),
    .tx_last (hold_out_last), .tx_bytes (hold_out_bytes), .tx_error (hold_out_error),
    .xoff_request (line_xoff),
    .ev_valid (hold_ev_valid), .ev_index (hold_ev_index),
    .ev_corrected_valid (hold_corrected_ev_valid), .ev_corrected_index (hold_corrected_ev_index)
  );

  bus_stage #(.WIDTH (70), .STAGES (NEAR), .READY (1'b1)) u_host_tx_stage (
    .clk, .core_rst,
    .in_valid (hold_out_valid), .in_ready (hold_out_ready),
    .in_data ({hold_out_data, hold_out_bytes, hold_out_last, hold_out_error}),
    .out_valid (host_tx_valid), .out_ready (host_tx_ready),
    .out_data ({host_tx_data_w, host_tx_bytes, host_tx_last, host_tx_error})
  );

  // key store and epoch state
  logic         ke_cmd_valid, ke_cmd_ready, ke_cmd_slot, ke_cmd_done, ke_cmd_refused;
  logic [3:0]   ke_cmd_op, ke_cmd_state;
  logic [9:0]   ke_cmd_group;
  logic [255:0] ke_cmd_key;
  logic [127:0] ke_cmd_h;
  logic         tx_off_valid, ke_tx_off_valid;
  logic [9:0]   tx_off_group, ke_tx_off_group;
  logic         key_corrected;

  key_epoch u_key_epoch (
    .clk, .rst (unit_rst[RST_KEY_EPOCH]),
    .seal_req_valid (ke_seal_req_valid), .seal_req_ready (ke_seal_req_ready),
    .seal_req_group (ke_seal_req_group),
    .seal_rsp_valid (ke_seal_rsp_valid), .seal_rsp_state (ke_seal_rsp_state),
    .seal_rsp_key (ke_seal_rsp_key), .seal_rsp_h (ke_seal_rsp_h),
    .seal_rsp_uncorrectable (ke_seal_rsp_uncorrectable),
    .open_req_valid (ke_open_req_valid), .open_req_ready (ke_open_req_ready),
    .open_req_group (ke_open_req_group), .open_req_slot (ke_open_req_slot),
    .open_rsp_valid (ke_open_rsp_valid), .open_rsp_state (ke_open_rsp_state),
    .open_rsp_key (ke_open_rsp_key), .open_rsp_h (ke_open_rsp_h),
    .open_rsp_uncorrectable (ke_open_rsp_uncorrectable),
    .cmd_valid (ke_cmd_valid), .cmd_ready (ke_cmd_ready), .cmd_op (ke_cmd_op),
    .cmd_group (ke_cmd_group), .cmd_slot (ke_cmd_slot), .cmd_key (ke_cmd_key), .cmd_h (ke_cmd_h),
    .cmd_done (ke_cmd_done), .cmd_refused (ke_cmd_refused), .cmd_state (ke_cmd_state),
    .tx_off_valid (ke_tx_off_valid), .tx_off_group (ke_tx_off_group),
    .scrub_busy, .any_slot_valid,
    .ecc_corrected (key_corrected)
  );

  bus_stage #(.WIDTH (10), .STAGES (NEAR)) u_tx_off_stage (
    .clk, .core_rst,
    .in_valid (tx_off_valid), .in_ready (), .in_data (tx_off_group),
    .out_valid (ke_tx_off_valid), .out_ready (1'b1), .out_data (ke_tx_off_group)
  );

  // send counters
  logic        seq_host_valid, seq_host_ready, seq_host_done, seq_host_rd_uncorrectable;
  logic [3:0]  seq_host_op;
  logic [9:0]  seq_host_group;
  logic [47:0] seq_host_value, seq_host_rd_value;
  logic [11:0] seq_host_index, seq_host_rd_index;
  logic        counter_corrected, counter_alarm, counter_exhausted;

  send_counters u_send_counters (
    .clk, .rst (unit_rst[RST_SEND_COUNTERS]),
    .req_valid (sc_req_valid), .req_ready (sc_req_ready), .req_group (sc_req_group),
    .rsp_valid (sc_rsp_valid), .rsp_sequence (sc_rsp_sequence), .rsp_index (sc_rsp_index),
    .rsp_status (sc_rsp_status),
    .host_valid (seq_host_valid), .host_ready (seq_host_ready), .host_op (seq_host_op),
    .host_group (seq_host_group), .host_value (seq_host_value), .host_index (seq_host_index),
    .host_done (seq_host_done), .host_rd_value (seq_host_rd_value), .host_rd_index (seq_host_rd_index),
    .host_rd_uncorrectable (seq_host_rd_uncorrectable),
    .tx_off_valid, .tx_off_group,
    .ecc_corrected (counter_corrected), .ecc_alarm (counter_alarm), .exhausted (counter_exhausted)
  );

  // replay tracker
  logic         rp_host_valid, rp_host_ready, rp_host_done, rp_host_rd_valid, rp_host_rd_uncorrectable;
  logic [3:0]   rp_host_op;
  logic [11:0]  rp_host_index;
  logic [9:0]   rp_host_group, rp_host_rd_group;
  logic [47:0]  rp_host_sender, rp_host_mark, rp_host_rd_sender, rp_host_rd_mark;
  logic [127:0] rp_host_rd_bitmap;
  logic         replay_corrected;

  replay_tracker #(.WINDOW (WINDOW)) u_replay_tracker (
    .clk, .rst (unit_rst[RST_REPLAY]),
    .chk_valid (rp_chk_valid), .chk_ready (rp_chk_ready), .chk_index (rp_chk_index),
    .chk_group (rp_chk_group), .chk_sender (rp_chk_sender), .chk_sequence (rp_chk_sequence),
    .rsp_valid (rp_rsp_valid), .rsp_verdict (rp_rsp_verdict),
    .host_valid (rp_host_valid), .host_ready (rp_host_ready), .host_op (rp_host_op),
    .host_index (rp_host_index), .host_group (rp_host_group), .host_sender (rp_host_sender),
    .host_mark (rp_host_mark), .host_done (rp_host_done), .host_rd_valid (rp_host_rd_valid),
    .host_rd_uncorrectable (rp_host_rd_uncorrectable), .host_rd_group (rp_host_rd_group),
    .host_rd_sender (rp_host_rd_sender), .host_rd_mark (rp_host_rd_mark),
    .host_rd_bitmap (rp_host_rd_bitmap),
    .ecc_corrected (replay_corrected)
  );

  // statistics, fed from the far ends of both cipher rows
  logic        stat_rd_valid, stat_rd_done;
  logic [10:0] stat_rd_word;
  logic [63:0] stat_rd_count;
  logic        stat_corrected, stat_alarm;
  logic        seal_inc_valid, open_inc_valid;
  logic [10:0] seal_inc_word, open_inc_word;

  // The increments travel without a reset, because their frames are already counted and the
  // statistics queue takes them during a core reset; a stage that cleared on the reset lost the
  // increments of the last three cycles before it.
  level_stage #(.WIDTH (12), .STAGES (FAR)) u_seal_stat_stage (
    .clk, .core_rst,
    .in_data ({seal_stat_valid, seal_stat_word}), .out_data ({seal_inc_valid, seal_inc_word})
  );

  level_stage #(.WIDTH (12), .STAGES (FAR)) u_open_stat_stage (
    .clk, .core_rst,
    .in_data ({open_stat_valid, open_stat_word}), .out_data ({open_inc_valid, open_inc_word})
  );

  statistics u_statistics (
    .clk, .rst (unit_rst[RST_STATISTICS]),
    .seal_inc_valid, .seal_inc_word, .open_inc_valid, .open_inc_word,
    .rd_valid (stat_rd_valid), .rd_word (stat_rd_word), .rd_done (stat_rd_done), .rd_count (stat_rd_count),
    .ecc_corrected (stat_corrected), .ecc_alarm (stat_alarm)
  );

  // Event counts
  // Each unit's events are counted in a tally beside it, whose additions
  // reach the register bus through FAR stages. Corrected-ECC strobes, alarms,
  // flush counts and the ledger strobes take the same FAR stages without a
  // reset, so nothing raised before a core reset is lost on the way, and the
  // counters gate their writes with the reset delayed to match.
  localparam int CHANNELS    = 6;
  localparam int CORRECTED   = 8;
  localparam int AMOUNT      = 7;
  localparam int EVENT_DELAY = FAR + 1;

  localparam logic [63:0] HOST_MASK  = 64'h0000_0000_0000_006F;
  localparam logic [63:0] LINE_MASK  = 64'h0000_0000_0000_6F00;
  localparam logic [63:0] STORE_MASK = 64'h0000_0000_023F_0000;
  localparam logic [63:0] SEAL_MASK  = 64'h000A_0000_01C0_0000;
  localparam logic [63:0] OPEN_MASK  = 64'h0014_7FFF_0000_0000;
  localparam logic [63:0] HOLD_MASK  = 64'h0000_8000_0000_0000;

  // channel c owns the counters whose bits are set in word c
  localparam logic [16*64-1:0] EVENT_MASK = {
    {10{64'h0}}, HOLD_MASK, OPEN_MASK, SEAL_MASK, STORE_MASK, LINE_MASK, HOST_MASK
  };

  typedef struct packed {
    logic              valid;
    logic [5:0]        index;
    logic [AMOUNT-1:0] amount;
  } addition_t;

  addition_t [CHANNELS-1:0] tally_out;
  addition_t [CHANNELS-1:0] tally_in;
  logic                     store_ecc_is_drop;

  assign store_ecc_is_drop = store_ecc_ev_index != COUNT_ECC_CORRECTED;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_tally
    localparam logic [63:0] MASK   = EVENT_MASK[64*c +: 64];
    localparam int          INPUTS = (c >= 2 && c <= 4) ? 2 : 1;
    localparam int          WIDTH  = $clog2(2 * INPUTS * $countones(MASK) + 1);

    logic [INPUTS-1:0]      valid;
    logic [INPUTS-1:0][6:0] index;
    logic [WIDTH-1:0]       amount;

    if (c == 0) begin : g_host
      assign valid = host_ev_valid;
      assign index = host_ev_index;
    end else if (c == 1) begin : g_line
      assign valid = line_ev_valid;
      assign index = line_ev_index;
    end else if (c == 2) begin : g_store
      assign valid = {store_ecc_ev_valid && store_ecc_is_drop, store_ev_valid};
      assign index = {store_ecc_ev_index, store_ev_index};
    end else if (c == 3) begin : g_seal
      assign valid = {seal_ev2_valid, seal_ev_valid};
      assign index = {seal_ev2_index, seal_ev_index};
    end else if (c == 4) begin : g_open
      assign valid = {open_early_ev_valid, open_ev_valid};
      assign index = {open_early_ev_index, open_ev_index};
    end else begin : g_hold
      assign valid = hold_ev_valid;
      assign index = hold_ev_index;
    end

    event_tally #(.INPUTS (INPUTS), .MASK (MASK)) u_tally (
      .clk, .core_rst,
      .ev_valid (valid), .ev_index (index),
      .out_valid (tally_out[c].valid), .out_index (tally_out[c].index), .out_amount (amount)
    );

    assign tally_out[c].amount = AMOUNT'(amount);

    level_stage #(.WIDTH ($bits(addition_t)), .STAGES (FAR)) u_stage (
      .clk, .core_rst, .in_data (tally_out[c]), .out_data (tally_in[c])
    );
  end

  logic [CHANNELS-1:0]             ev_valid;
  logic [CHANNELS-1:0][6:0]        ev_index;
  logic [CHANNELS-1:0][AMOUNT-1:0] ev_amount;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign ev_valid[c]  = tally_in[c].valid;
    assign ev_index[c]  = {1'b0, tally_in[c].index};
    assign ev_amount[c] = tally_in[c].amount;
  end

  // corrected-ECC strobes, one stage chain from each memory
  logic [CORRECTED-1:0] corrected_at_source;
  logic [CORRECTED-1:0] ecc_corrected;

  assign corrected_at_source = {
    store_ecc_ev_valid && !store_ecc_is_drop,
    seal_class_ev_valid,
    open_class_ev_valid,
    hold_corrected_ev_valid,
    key_corrected,
    counter_corrected,
    replay_corrected,
    stat_corrected
  };

  for (genvar i = 0; i < CORRECTED; i++) begin : g_corrected
    level_stage #(.WIDTH (1), .STAGES (FAR)) u_stage (
      .clk, .core_rst, .in_data (corrected_at_source[i]), .out_data (ecc_corrected[i])
    );
  end

  // alarms and link status
  logic bus_stat_alarm, bus_counter_alarm, bus_exhausted;
  logic bus_host_rx_locked, bus_host_partner_locked, bus_line_rx_locked, bus_line_partner_locked;

  level_stage #(.WIDTH (1), .STAGES (FAR)) u_stat_alarm (
    .clk, .core_rst, .in_data (stat_alarm), .out_data (bus_stat_alarm)
  );
  level_stage #(.WIDTH (2), .STAGES (FAR)) u_counter_alarm (
    .clk, .core_rst, .in_data ({counter_alarm, counter_exhausted}), .out_data ({bus_counter_alarm, bus_exhausted})
  );
  level_stage #(.WIDTH (2), .STAGES (FAR)) u_host_status (
    .clk, .core_rst, .in_data ({host_rx_locked, host_partner_locked}),
    .out_data ({bus_host_rx_locked, bus_host_partner_locked})
  );
  level_stage #(.WIDTH (2), .STAGES (FAR)) u_line_status (
    .clk, .core_rst, .in_data ({line_rx_locked, line_partner_locked}),
    .out_data ({bus_line_rx_locked, bus_line_partner_locked})
  );

  // Frame ledgers
  // A core reset discards the good frames that a receive port has handed to
  // the core and that are neither counted as dropped nor started on the
  // transmit port. We count them as flushed, on the transmit side once they
  // are counted as forwarded and on the receive side before, so that the drop
  // counters still balance against the frames offered. The ledgers sit beside
  // the register bus. Each strobe is formed at its source and reaches them
  // through FAR stages, and their reset is delayed by as many, so they see
  // exactly what an undelayed ledger would, FAR cycles later.
  logic seal_started_now, seal_in_frame, open_started_now, open_in_frame;
  logic seal_entered, seal_store_drop, seal_pipe_drop, seal_forwarded, seal_started;
  logic open_entered, open_drop, open_early_drop, open_forwarded, open_started;
  logic ledger_rst;

  always_ff @(posedge clk) begin
    if (unit_rst[RST_LINE_LINK]) seal_in_frame <= 1'b0;
    else if (line_tx_valid && line_tx_ready) seal_in_frame <= !line_tx_last;
    if (unit_rst[RST_HOST_LINK]) open_in_frame <= 1'b0;
    else if (host_tx_valid && host_tx_ready) open_in_frame <= !host_tx_last;
  end

  assign seal_started_now = line_tx_valid && line_tx_ready && !seal_in_frame;
  assign open_started_now = host_tx_valid && host_tx_ready && !open_in_frame;

  level_stage #(.WIDTH (1), .STAGES (FAR)) u_seal_enter (
    .clk, .core_rst, .in_data (host_rx_valid && host_rx_ready && host_rx_last && !host_rx_error),
    .out_data (seal_entered)
  );
  level_stage #(.WIDTH (1), .STAGES (FAR)) u_seal_store_drop (
    .clk, .core_rst, .in_data (store_ev_valid), .out_data (seal_store_drop)
  );
  level_stage #(.WIDTH (2), .STAGES (FAR)) u_seal_pipe_events (
    .clk, .core_rst, .in_data ({seal_ev_valid, seal_ev2_valid}), .out_data ({seal_pipe_drop, seal_forwarded})
  );
  level_stage #(.WIDTH (1), .STAGES (FAR)) u_seal_start (
    .clk, .core_rst, .in_data (seal_started_now), .out_data (seal_started)
  );
  level_stage #(.WIDTH (1), .STAGES (FAR)) u_open_enter (
    .clk, .core_rst, .in_data (line_rx_valid && line_rx_ready && line_rx_last && !line_rx_error),
    .out_data (open_entered)
  );
  level_stage #(.WIDTH (3), .STAGES (FAR)) u_open_events (
    .clk, .core_rst,
    .in_data ({open_ev_valid && open_ev_index >= DROP_OPEN_NONIP && open_ev_index <= DROP_OPEN_REPLAY_DUP,
               open_early_ev_valid && open_early_ev_index >= DROP_OPEN_NONIP &&
                 open_early_ev_index <= DROP_OPEN_REPLAY_DUP,
               open_ev_valid && (open_ev_index == COUNT_OPENED || open_ev_index == COUNT_OPEN_CLEAR)}),
    .out_data ({open_drop, open_early_drop, open_forwarded})
  );
  level_stage #(.WIDTH (1), .STAGES (FAR)) u_open_start (
    .clk, .core_rst, .in_data (open_started_now), .out_data (open_started)
  );
  level_stage #(.WIDTH (1), .STAGES (FAR), .RESET_VALUE (1'b1)) u_ledger_reset (
    .clk, .core_rst, .in_data (unit_rst[RST_EVENTS]), .out_data (ledger_rst)
  );

  logic        seal_rx_lost_valid, seal_tx_lost_valid, open_rx_lost_valid, open_tx_lost_valid;
  logic [11:0] seal_rx_lost_frames, seal_tx_lost_frames, open_rx_lost_frames, open_tx_lost_frames;

  // A frame with an uncorrectable store or hold-buffer word is counted and
  // still sent (aborted), so it leaves when it starts, not on its ECC event.
  core_flight #(.DROPS(2)) u_seal_flight (
    .clk, .rst (ledger_rst),
    .enter          (seal_entered),
    .drop           ({seal_pipe_drop, seal_store_drop}),
    .forward        (seal_forwarded),
    .start          (seal_started),
    .rx_lost_valid  (seal_rx_lost_valid),
    .rx_lost_frames (seal_rx_lost_frames),
    .tx_lost_valid  (seal_tx_lost_valid),
    .tx_lost_frames (seal_tx_lost_frames)
  );

  core_flight #(.DROPS(2)) u_open_flight (
    .clk, .rst (ledger_rst),
    .enter          (open_entered),
    .drop           ({open_drop, open_early_drop}),
    .forward        (open_forwarded),
    .start          (open_started),
    .rx_lost_valid  (open_rx_lost_valid),
    .rx_lost_frames (open_rx_lost_frames),
    .tx_lost_valid  (open_tx_lost_valid),
    .tx_lost_frames (open_tx_lost_frames)
  );

  // flush channels, each the sum of its link port's count and ours
  typedef struct packed {
    logic        valid;
    logic [11:0] frames;
  } flush_t;

  flush_t [3:0]     link_flush;
  logic [3:0]       flush_valid;
  logic [3:0][11:0] flush_frames;

  level_stage #(.WIDTH (13), .STAGES (FAR)) u_host_rx_flush (
    .clk, .core_rst, .in_data ({host_rx_flush_valid, host_rx_flush_frames}), .out_data (link_flush[0])
  );
  level_stage #(.WIDTH (13), .STAGES (FAR)) u_host_tx_flush (
    .clk, .core_rst, .in_data ({host_tx_flush_valid, host_tx_flush_frames}), .out_data (link_flush[1])
  );
  level_stage #(.WIDTH (13), .STAGES (FAR)) u_line_rx_flush (
    .clk, .core_rst, .in_data ({line_rx_flush_valid, line_rx_flush_frames}), .out_data (link_flush[2])
  );
  level_stage #(.WIDTH (13), .STAGES (FAR)) u_line_tx_flush (
    .clk, .core_rst, .in_data ({line_tx_flush_valid, line_tx_flush_frames}), .out_data (link_flush[3])
  );

  assign flush_valid = {
    link_flush[3].valid || seal_tx_lost_valid,
    link_flush[2].valid || open_rx_lost_valid,
    link_flush[1].valid || open_tx_lost_valid,
    link_flush[0].valid || seal_rx_lost_valid
  };
  assign flush_frames = {
    (link_flush[3].valid ? link_flush[3].frames : 12'd0) + (seal_tx_lost_valid ? seal_tx_lost_frames : 12'd0),
    (link_flush[2].valid ? link_flush[2].frames : 12'd0) + (open_rx_lost_valid ? open_rx_lost_frames : 12'd0),
    (link_flush[1].valid ? link_flush[1].frames : 12'd0) + (open_tx_lost_valid ? open_tx_lost_frames : 12'd0),
    (link_flush[0].valid ? link_flush[0].frames : 12'd0) + (seal_rx_lost_valid ? seal_rx_lost_frames : 12'd0)
  };

  // SPI and register bus
  logic        bus_valid, bus_write, bus_rdone, bus_rvalid, bus_refused, bus_busy;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata, bus_rdata;
  logic        miso, miso_oe;

  spi_port u_spi (
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso (miso), .spi_miso_oe (miso_oe),
    .core_clk, .core_rst (unit_rst[RST_SPI]),
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_rdone, .bus_rvalid, .bus_rdata, .bus_refused, .bus_busy
  );

  assign spi_miso = miso_oe ? miso : 1'bz;

  reg_bus #(
    .WINDOW (WINDOW), .CHANNELS (CHANNELS), .CORRECTED (CORRECTED), .ALARMS (2),
    .EVENT_MASK (EVENT_MASK), .AMOUNT (AMOUNT), .STAGES (FAR), .EVENT_DELAY (EVENT_DELAY)
  ) u_reg_bus (
    .clk, .rst (unit_rst[RST_REG_BUS]),
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_rdone, .bus_rvalid, .bus_rdata, .bus_refused, .bus_busy,
    .scrub_busy (bus_scrub_busy), .any_slot_valid (bus_any_slot_valid),
    .host_rx_locked (bus_host_rx_locked), .host_partner_locked (bus_host_partner_locked),
    .line_rx_locked (bus_line_rx_locked), .line_partner_locked (bus_line_partner_locked),
    .ecc_alarm ({bus_stat_alarm, bus_counter_alarm}), .exhausted (bus_exhausted), .irq_n,
    .sealed_port, .seal_mask, .open_mask, .seal_default, .open_default,
    .transmit_enable, .sender_id,
    .ke_cmd_valid, .ke_cmd_ready, .ke_cmd_op, .ke_cmd_group, .ke_cmd_slot, .ke_cmd_key, .ke_cmd_h,
    .ke_cmd_done, .ke_cmd_refused, .ke_cmd_state,
    .seq_host_valid, .seq_host_ready, .seq_host_op, .seq_host_group, .seq_host_value, .seq_host_index,
    .seq_host_done, .seq_host_rd_value, .seq_host_rd_index, .seq_host_rd_uncorrectable,
    .rp_host_valid, .rp_host_ready, .rp_host_op, .rp_host_index, .rp_host_group, .rp_host_sender,
    .rp_host_mark, .rp_host_done, .rp_host_rd_valid, .rp_host_rd_uncorrectable, .rp_host_rd_group,
    .rp_host_rd_sender, .rp_host_rd_mark, .rp_host_rd_bitmap,
    .seal_tbl_valid, .seal_tbl_write, .seal_tbl_row, .seal_tbl_key, .seal_tbl_entry,
    .seal_tbl_done, .seal_tbl_rd_key, .seal_tbl_rd_entry, .seal_tbl_rd_uncorrectable,
    .open_tbl_valid, .open_tbl_write, .open_tbl_row, .open_tbl_key, .open_tbl_entry,
    .open_tbl_done, .open_tbl_rd_key, .open_tbl_rd_entry, .open_tbl_rd_uncorrectable,
    .stat_rd_valid, .stat_rd_word, .stat_rd_done, .stat_rd_count,
    .ev_valid, .ev_index, .ev_amount,
    .flush_valid,
    .flush_index ({DROP_LINE_TX_FLUSH, DROP_LINE_RX_FLUSH, DROP_HOST_TX_FLUSH, DROP_HOST_RX_FLUSH}),
    .flush_frames,
    .ecc_corrected
  );

endmodule
