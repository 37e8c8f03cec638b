// Open side of the data path, from the line receive stream to the hold
// buffer. Received beats wait in a short queue while the classifier result
// and the key of their frame are fetched. The front stage then streams the
// ciphertext through the cipher as it arrives, the back stage writes the
// rebuilt frame into the hold buffer, and the verdict stage commits or drops
// it there once the tag, the receive policy and the replay window agree.
module open_pipe
  import tse_pkg::*;
  import open_pkg::*;
#(
  parameter int BEAT_DEPTH   = 64,
  parameter int HEADER_DEPTH = 64,
  // cipher rounds with their state S-boxes in block RAM (gcm_core SBOX_RAM)
  parameter logic [14:1] SBOX_RAM = '0
) (
  input  logic             clk,
  input  logic             rst,

  // line receive stream
  input  logic             rx_valid,
  output logic             rx_ready,
  input  logic [63:0]      rx_data,
  input  logic             rx_last,
  input  logic [3:0]       rx_bytes,
  input  logic             rx_error,

  // hold buffer write side
  output logic             hold_valid,
  input  logic             hold_ready,
  output logic [63:0]      hold_data,
  output logic             hold_last,
  output logic [3:0]       hold_bytes,
  output logic             commit_valid,
  output logic             commit_keep,

  // configuration
  input  logic [15:0]      sealed_port,
  input  logic [4:0]       field_mask,
  input  logic [3:0][11:0] default_action,

  // classifier table, host access
  input  logic             open_tbl_valid,
  input  logic             open_tbl_write,
  input  logic [8:0]       open_tbl_row,
  input  logic [103:0]     open_tbl_key,
  input  logic [12:0]      open_tbl_entry,
  output logic             open_tbl_done,
  output logic [103:0]     open_tbl_rd_key,
  output logic [12:0]      open_tbl_rd_entry,
  output logic             open_tbl_rd_uncorrectable,

  // key_epoch open port
  output logic             open_req_valid,
  input  logic             open_req_ready,
  output logic [9:0]       open_req_group,
  output logic             open_req_slot,
  input  logic             open_rsp_valid,
  input  logic [3:0]       open_rsp_state,
  input  logic [255:0]     open_rsp_key,
  input  logic [127:0]     open_rsp_h,
  input  logic             open_rsp_uncorrectable,

  // replay_tracker check port
  output logic             chk_valid,
  input  logic             chk_ready,
  output logic [11:0]      chk_index,
  output logic [9:0]       chk_group,
  output logic [47:0]      chk_sender,
  output logic [47:0]      chk_sequence,
  input  logic             rsp_valid,
  input  logic [2:0]       rsp_verdict,

  // per-group statistics
  output logic             stat_valid,
  output logic [10:0]      stat_word,

  // events: verdicts, drops ahead of the cipher, classifier ECC
  output logic             ev_valid,
  output logic [6:0]       ev_index,
  output logic             ev_early_valid,
  output logic [6:0]       ev_early_index,
  output logic             ev_class_valid,
  output logic [6:0]       ev_class_index
);

  localparam int TUPLE_DEPTH = 16;

  // Reset copies. Every stage takes its own register copy of rst, so all of
  // them leave reset together, one cycle after the ports. The ports are held
  // idle meanwhile with rst itself, which drives only these gates.
  localparam int RST_PORTS      = 0;
  localparam int RST_BEATS      = 1;
  localparam int RST_TUPLE      = 2;
  localparam int RST_CLASSIFIER = 3;
  localparam int RST_FETCH      = 4;
  localparam int RST_JOBS       = 5;
  localparam int RST_CIPHER     = 6;
  localparam int RST_FRONT      = 7;
  localparam int RST_HEADERS    = 8;
  localparam int RST_LAYOUTS    = 9;
  localparam int RST_VERDICTS   = 10;
  localparam int RST_BACK       = 11;
  localparam int RST_VERDICT    = 12;
  localparam int RST_CIPHER_IN  = 13;
  localparam int RST_CIPHER_OUT = 14;
  localparam int RESET_COPIES   = 15;

  logic [RESET_COPIES-1:0] stage_rst;

  for (genvar i = 0; i < RESET_COPIES; i++) begin : g_reset
    (* keep *) logic copy;
    (* keep *) always_ff @(posedge clk) copy <= rst;
    assign stage_rst[i] = copy;
  end

  // Inside, a stage may still act in the first cycle of rst, while the
  // ports are already idle. Its copy of the reset then clears what it did.
  logic live;

  assign live = !rst && !stage_rst[RST_PORTS];

  // input queue and classifier tap
  logic        tap_ready;
  logic        take;
  logic        seen;
  logic [$clog2(BEAT_DEPTH):0]  unused_beat_level;
  logic        beat_full;
  logic        beat_valid;
  logic        beat_pop;
  logic [69:0] beat_head;
  logic [$clog2(TUPLE_DEPTH):0] tuple_level;
  logic        tuple_valid;
  logic        tuple_pop;
  logic [127:0] tuple;

  // The tuple queue is pushed two cycles after its frame's capture beat, so
  // it keeps three entries spare.
  logic tuple_room;

  always_ff @(posedge clk)
    tuple_room <= tuple_level < ($clog2(TUPLE_DEPTH)+1)'(TUPLE_DEPTH - 3);

  assign take     = tap_ready && !beat_full && tuple_room;
  assign rx_ready = live && take;
  assign seen     = rx_valid && take;

  open_fifo #(.WIDTH(70), .DEPTH(BEAT_DEPTH), .LATE_WRITE(1'b1), .SLICES(3)) u_beats (
    .clk,
    .rst        (stage_rst[RST_BEATS]),
    .push       (seen),
    .push_data  ({rx_error, rx_last, rx_bytes, rx_data}),
    .level      (unused_beat_level),
    .full       (beat_full),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  (beat_head)
  );

  open_tuple #(.DEPTH(TUPLE_DEPTH)) u_tuple (
    .clk,
    .rst         (stage_rst[RST_TUPLE]),
    .beat_seen   (seen),
    .beat_data   (rx_data),
    .beat_last   (rx_last),
    .level       (tuple_level),
    .pop         (tuple_pop),
    .tuple_valid,
    .tuple
  );

  logic        res_valid;
  logic        res_ready;
  frame_desc_t res;
  logic        table_done;
  logic        class_event;

  classifier #(.OPEN_SIDE(1)) u_classifier (
    .clk,
    .rst                  (stage_rst[RST_CLASSIFIER]),
    .s_valid              (rx_valid),
    .s_ready              (take),
    .s_data               (rx_data),
    .s_last               (rx_last),
    .s_bytes              (rx_bytes),
    .s_error              (rx_error),
    .tap_ready,
    .sealed_port,
    .field_mask,
    .default_action,
    .tbl_valid            (open_tbl_valid),
    .tbl_write            (open_tbl_write),
    .tbl_row              (open_tbl_row),
    .tbl_key              (open_tbl_key),
    .tbl_entry            (open_tbl_entry),
    .tbl_done             (table_done),
    .tbl_rd_key           (open_tbl_rd_key),
    .tbl_rd_entry         (open_tbl_rd_entry),
    .tbl_rd_uncorrectable (open_tbl_rd_uncorrectable),
    .res_valid,
    .res_ready,
    .res,
    .ev_valid             (class_event),
    .ev_index             (ev_class_index)
  );

  assign open_tbl_done  = table_done && live;
  assign ev_class_valid = class_event && live;

  // key fetch and cipher command
  logic         request_valid;
  logic         command_valid;
  logic         cmd_ready;
  logic [255:0] cmd_key;
  logic [127:0] cmd_h;
  logic [95:0]  cmd_iv;
  logic [383:0] cmd_aad;
  logic [12:0]  cmd_length;
  logic         job_full;
  logic         job_push;
  job_t         job_in;
  logic         job_valid;
  logic         job_pop;
  job_t         job;
  logic [1:0]   unused_job_level;
  logic [1:0]   malformed_action;

  always_ff @(posedge clk) malformed_action <= default_action[1][11:10];

  open_fetch u_fetch (
    .clk,
    .rst            (stage_rst[RST_FETCH]),
    .res_valid,
    .res_ready,
    .res,
    .tuple_valid,
    .tuple_pop,
    .tuple,
    .malformed_action,
    .open_req_valid (request_valid),
    .open_req_ready,
    .open_req_group,
    .open_req_slot,
    .open_rsp_valid,
    .open_rsp_state,
    .open_rsp_key,
    .open_rsp_h,
    .open_rsp_uncorrectable,
    .cmd_valid      (command_valid),
    .cmd_ready,
    .cmd_key,
    .cmd_h,
    .cmd_iv,
    .cmd_aad,
    .cmd_length,
    .job_full,
    .job_push,
    .job            (job_in)
  );

  assign open_req_valid = request_valid && live;

  open_fifo #(.WIDTH($bits(job_t)), .DEPTH(2), .LATE_WRITE(1'b1), .SLICES(4)) u_jobs (
    .clk,
    .rst        (stage_rst[RST_JOBS]),
    .push       (job_push),
    .push_data  (job_in),
    .level      (unused_job_level),
    .full       (job_full),
    .pop        (job_pop),
    .head_valid (job_valid),
    .head_data  (job)
  );

  // cipher
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        tag_valid;
  logic        tag_ready;
  logic [127:0] tag;

  gcm_core #(.DECRYPT(1), .SBOX_RAM(SBOX_RAM)) u_gcm (
    .clk,
    .rst        (stage_rst[RST_CIPHER]),
    .cmd_valid  (command_valid),
    .cmd_ready,
    .cmd_key,
    .cmd_h,
    .cmd_iv,
    .cmd_aad,
    .cmd_length,
    .in_valid,
    .in_ready,
    .in_data,
    .out_valid,
    .out_ready,
    .out_data,
    .tag_valid,
    .tag_ready,
    .tag
  );

  // Short queues on both sides of the cipher, so that its ready never
  // reaches the front or back stage, and theirs never reaches into the
  // cipher. Each adds three cycles of latency and keeps one word per cycle.
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;
  logic        word_full;
  logic        plain_valid;
  logic        plain_ready;
  logic [63:0] plain;
  logic        plain_full;
  logic [2:0]  unused_word_level;
  logic [2:0]  unused_plain_level;

  assign word_ready = !word_full;
  assign out_ready  = !plain_full;

  open_fifo #(.WIDTH(64), .DEPTH(4), .LATE_WRITE(1'b1), .SLICES(2)) u_words (
    .clk,
    .rst        (stage_rst[RST_CIPHER_IN]),
    .push       (word_valid && word_ready),
    .push_data  (word),
    .level      (unused_word_level),
    .full       (word_full),
    .pop        (in_valid && in_ready),
    .head_valid (in_valid),
    .head_data  (in_data)
  );

  open_fifo #(.WIDTH(64), .DEPTH(4), .LATE_WRITE(1'b1), .SLICES(2)) u_plain (
    .clk,
    .rst        (stage_rst[RST_CIPHER_OUT]),
    .push       (out_valid && out_ready),
    .push_data  (out_data),
    .level      (unused_plain_level),
    .full       (plain_full),
    .pop        (plain_ready),
    .head_valid (plain_valid),
    .head_data  (plain)
  );

  // front stage and its queues
  logic     header_full;
  logic     header_push;
  beat_t    header_in;
  logic     header_valid;
  logic     header_pop;
  beat_t    header_beat;
  logic     layout_full;
  logic     layout_push;
  layout_t  layout_in;
  logic     layout_valid;
  logic     layout_pop;
  layout_t  layout;
  logic     verdict_full;
  logic     verdict_push;
  verdict_t verdict_in;
  logic     verdict_valid;
  logic     verdict_pop;
  verdict_t verdict;
  logic [$clog2(HEADER_DEPTH):0] unused_header_level;
  logic [4:0] unused_layout_level;
  logic [4:0] unused_verdict_level;
  logic       early_valid;

  open_front u_front (
    .clk,
    .rst          (stage_rst[RST_FRONT]),
    .job_valid,
    .job_head     (job),
    .job_pop,
    .beat_valid,
    .beat_data    (beat_head[63:0]),
    .beat_bytes   (beat_head[67:64]),
    .beat_last    (beat_head[68]),
    .beat_error   (beat_head[69]),
    .beat_pop,
    .header_full,
    .header_push,
    .header_beat  (header_in),
    .layout_full,
    .layout_push,
    .layout       (layout_in),
    .verdict_full,
    .verdict_push,
    .verdict      (verdict_in),
    .in_valid     (word_valid),
    .in_ready     (word_ready),
    .in_data      (word),
    .ev_valid     (early_valid),
    .ev_index     (ev_early_index)
  );

  assign ev_early_valid = early_valid && live;

  open_fifo #(.WIDTH($bits(beat_t)), .DEPTH(HEADER_DEPTH), .LATE_WRITE(1'b1), .SLICES(3)) u_headers (
    .clk,
    .rst        (stage_rst[RST_HEADERS]),
    .push       (header_push),
    .push_data  (header_in),
    .level      (unused_header_level),
    .full       (header_full),
    .pop        (header_pop),
    .head_valid (header_valid),
    .head_data  (header_beat)
  );

  open_fifo #(.WIDTH($bits(layout_t)), .DEPTH(16), .SLICES(2)) u_layouts (
    .clk,
    .rst        (stage_rst[RST_LAYOUTS]),
    .push       (layout_push),
    .push_data  (layout_in),
    .level      (unused_layout_level),
    .full       (layout_full),
    .pop        (layout_pop),
    .head_valid (layout_valid),
    .head_data  (layout)
  );

  open_fifo #(.WIDTH($bits(verdict_t)), .DEPTH(16), .LATE_WRITE(1'b1), .SLICES(5)) u_verdicts (
    .clk,
    .rst        (stage_rst[RST_VERDICTS]),
    .push       (verdict_push),
    .push_data  (verdict_in),
    .level      (unused_verdict_level),
    .full       (verdict_full),
    .pop        (verdict_pop),
    .head_valid (verdict_valid),
    .head_data  (verdict)
  );

  // back stage
  logic back_valid;

  open_back u_back (
    .clk,
    .rst          (stage_rst[RST_BACK]),
    .layout_valid,
    .layout,
    .layout_pop,
    .header_valid,
    .header_beat,
    .header_pop,
    .out_valid    (plain_valid),
    .out_data     (plain),
    .out_ready    (plain_ready),
    .hold_valid   (back_valid),
    .hold_ready,
    .hold_data,
    .hold_last,
    .hold_bytes
  );

  assign hold_valid = back_valid && live;

  // verdict stage
  logic check_valid;
  logic decided;
  logic stat_pulse;
  logic event_pulse;

  open_verdict u_verdict (
    .clk,
    .rst          (stage_rst[RST_VERDICT]),
    .verdict_valid,
    .verdict,
    .verdict_pop,
    .written      (back_valid && hold_ready && hold_last),
    .tag_valid,
    .tag,
    .tag_ready,
    .chk_valid    (check_valid),
    .chk_ready,
    .chk_index,
    .chk_group,
    .chk_sender,
    .chk_sequence,
    .rsp_valid,
    .rsp_verdict,
    .commit_valid (decided),
    .commit_keep,
    .stat_valid   (stat_pulse),
    .stat_word,
    .ev_valid     (event_pulse),
    .ev_index
  );

  assign chk_valid    = check_valid && live;
  assign commit_valid = decided && live;
  assign stat_valid   = stat_pulse && live;
  assign ev_valid     = event_pulse && live;

endmodule
