// Replay windows of the 4,096 host-allocated entries. Each entry is read,
// decoded, checked and rewritten by one operation at a time in a nine-cycle
// pipeline (read, block output register, bank select, syndrome, correction,
// compare, decide, encode, write), and the next request is taken only in the
// cycle after the write, so a sender that recurs back to back always meets
// its own last write. A waiting frame check goes ahead of a waiting host
// command, and the verdict comes in the cycle of the write. Host INIT and
// INVALIDATE go through the same pipeline and overwrite the entry.
module replay_tracker #(
  parameter int WINDOW = 64
) (
  input  logic         clk,
  input  logic         rst,

  // frame check
  input  logic         chk_valid,
  output logic         chk_ready,
  input  logic [11:0]  chk_index,
  input  logic [9:0]   chk_group,
  input  logic [47:0]  chk_sender,
  input  logic [47:0]  chk_sequence,
  output logic         rsp_valid,
  output logic [2:0]   rsp_verdict,

  // host
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [3:0]   host_op,
  input  logic [11:0]  host_index,
  input  logic [9:0]   host_group,
  input  logic [47:0]  host_sender,
  input  logic [47:0]  host_mark,
  output logic         host_done,
  output logic         host_rd_valid,
  output logic         host_rd_uncorrectable,
  output logic [9:0]   host_rd_group,
  output logic [47:0]  host_rd_sender,
  output logic [47:0]  host_rd_mark,
  output logic [127:0] host_rd_bitmap,

  output logic         ecc_corrected
);
  import tse_pkg::*;

  localparam int SHIFT = $clog2(WINDOW);
  localparam int WORDS = (107 + WINDOW + 63) / 64;
  localparam int DATA  = 64 * WORDS;
  localparam int CODE  = 72 * WORDS;

  localparam logic [2:0] ACCEPT        = 3'd0;
  localparam logic [2:0] MISMATCH      = 3'd1;
  localparam logic [2:0] BEHIND        = 3'd2;
  localparam logic [2:0] DUPLICATE     = 3'd3;
  localparam logic [2:0] UNCORRECTABLE = 3'd4;

  typedef enum logic [1:0] { OP_CHECK, OP_INIT, OP_INVALIDATE, OP_READ } op_t;

  // Request
  // step counts the edges since the request was taken; the table is read
  // at that edge and written at the edge that ends step 8
  logic        live;
  logic [3:0]  step;
  logic        take_check;
  logic        take_host;
  op_t         op;
  logic [11:0] index;
  logic [9:0]  group;
  logic [47:0] sender;
  logic [47:0] number;

  assign chk_ready  = live && !rst && step == '0;
  assign host_ready = live && !rst && step == '0 && !chk_valid;
  assign take_check = chk_valid && chk_ready;
  assign take_host  = host_valid && host_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      step <= '0;
    end else begin
      live <= 1'b1;
      if (take_check || take_host) step <= 4'd1;
      else if (step == 4'd8) step <= '0;
      else if (step != '0) step <= step + 1'b1;
    end

    if (take_check) begin
      op     <= OP_CHECK;
      index  <= chk_index;
      group  <= chk_group;
      sender <= chk_sender;
      number <= chk_sequence;
    end else if (take_host) begin
      case (host_op)
        RP_INIT:       op <= OP_INIT;
        RP_INVALIDATE: op <= OP_INVALIDATE;
        default:       op <= OP_READ;
      endcase
      index  <= host_index;
      group  <= host_group;
      sender <= host_sender;
      number <= host_mark;
    end
  end

  // Table
  // Two banks of 2,048 entries, so that the bank select is ours and gets a
  // register stage of its own. Both banks read in every idle cycle, which
  // keeps the request handshake off the clock enables of the blocks. The
  // data bits above the bitmap in the last word are always zero and are not
  // stored, which saves two blocks a bank.
  localparam int USED = 107 + WINDOW - 64 * (WORDS - 1);
  localparam logic [CODE-1:0] UNUSED_BITS = CODE'({64 - USED{1'b1}}) << (72 * (WORDS - 1) + USED);

  logic [1:0][CODE-1:0] bank_code;
  logic [CODE-1:0]      selected_code;
  logic [CODE-1:0]      write_code;
  logic                 write_enable;
  logic                 bank_q;
  logic [10:0]          read_address;

  assign read_address = chk_valid ? chk_index[10:0] : host_index[10:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ram_sdp #(.WIDTH(CODE), .DEPTH(2048), .OUTREG(1), .NO_RW_CHECK(1), .ZERO_BITS(UNUSED_BITS))
    u_entries (
      .clk,
      .we    (write_enable && index[11] == 1'(b) && !rst),
      .waddr (index[10:0]),
      .wdata (write_code),
      .re    (step == '0),
      .raddr (read_address),
      .rdata (bank_code[b])
    );
  end

  always_ff @(posedge clk) begin
    if (step == 4'd1) bank_q <= index[11];
    if (step == 4'd2) selected_code <= bank_code[bank_q];
  end

  // Decode
  // the syndrome takes one cycle after the bank select and the correction
  // the next
  /* verilator lint_off UNUSEDSIGNAL */
  // the last word is padded with zeros above the bitmap
  logic [DATA-1:0]   entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORDS-1:0]  word_corrected;
  logic [WORDS-1:0]  word_uncorrectable;

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    secded_decode_split #(.DATA_WIDTH(64)) u_decode (
      .clk,
      .load          (step == 4'd3),
      .code          (selected_code[72*w +: 72]),
      .data          (entry[64*w +: 64]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  logic [47:0]       mark_q;
  logic [47:0]       sender_q;
  logic [9:0]        group_q;
  logic              valid_q;
  logic [WINDOW-1:0] bitmap_q;
  logic              corrected_q;
  logic              uncorrectable_q;

  always_ff @(posedge clk) begin
    if (step == 4'd4) begin
      mark_q          <= entry[47:0];
      sender_q        <= entry[95:48];
      group_q         <= entry[105:96];
      valid_q         <= entry[106];
      bitmap_q        <= entry[106+WINDOW:107];
      corrected_q     <= |word_corrected;
      uncorrectable_q <= |word_uncorrectable;
    end
  end

  // Compare
  // The low SHIFT bits of S - M and M - S need only the low bits of S and
  // M, so the bitmap shift and the bit select start here, in parallel with
  // the full-width compares that decide whether they apply.
  logic [SHIFT-1:0]  ahead_low;
  logic [SHIFT-1:0]  behind_low;
  logic              match_q;
  logic              ahead_q;
  logic              far_ahead_q;
  logic              far_behind_q;
  logic [SHIFT-4:0]  shift_high_q;
  logic [WINDOW-1:0] shifted_low_q;
  logic [WINDOW-1:0] select_q;

  assign ahead_low  = number[SHIFT-1:0] - mark_q[SHIFT-1:0];
  assign behind_low = mark_q[SHIFT-1:0] - number[SHIFT-1:0];

  always_ff @(posedge clk) begin
    if (step == 4'd5) begin
      match_q       <= valid_q && group_q == group && sender_q == sender;
      ahead_q       <= number > mark_q;
      far_ahead_q   <= number - mark_q >= 48'(WINDOW);
      far_behind_q  <= mark_q - number >= 48'(WINDOW);
      shift_high_q  <= ahead_low[SHIFT-1:3];
      shifted_low_q <= bitmap_q << ahead_low[2:0];
      select_q      <= WINDOW'(1) << behind_low;
    end
  end

  // Decide
  logic [WINDOW-1:0] shifted;
  logic              seen;
  logic [2:0]        verdict;
  logic              writes;
  logic [WINDOW-1:0] next_bitmap;
  logic [47:0]       next_mark;
  logic              next_valid;

  assign shifted = shifted_low_q << {shift_high_q, 3'b000};
  assign seen    = |(bitmap_q & select_q);

  always_ff @(posedge clk) begin
    if (step == 4'd6) begin
      next_mark   <= mark_q;
      next_bitmap <= bitmap_q | select_q;
      next_valid  <= 1'b1;
      verdict     <= ACCEPT;
      writes      <= 1'b0;
      case (op)
        OP_CHECK:
          if (uncorrectable_q) verdict <= UNCORRECTABLE;
          else if (!match_q) verdict <= MISMATCH;
          else if (ahead_q) begin
            next_mark   <= number;
            next_bitmap <= far_ahead_q ? WINDOW'(1) : shifted | WINDOW'(1);
            writes      <= 1'b1;
          end else if (far_behind_q) verdict <= BEHIND;
          else if (seen) verdict <= DUPLICATE;
          else writes <= 1'b1;
        OP_INIT: begin
          next_mark   <= number;
          next_bitmap <= WINDOW'(1);
          writes      <= 1'b1;
        end
        OP_INVALIDATE: begin
          next_valid <= 1'b0;
          writes     <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Encode
  logic [DATA-1:0] next_entry;
  logic [CODE-1:0] next_code;

  assign next_entry = DATA'({next_bitmap, next_valid, group, sender, next_mark});

  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    secded_encode #(.DATA_WIDTH(64)) u_encode (
      .data (next_entry[64*w +: 64]), .code (next_code[72*w +: 72])
    );
  end

  always_ff @(posedge clk) if (step == 4'd7) write_code <= next_code;

  assign write_enable = step == 4'd8 && writes;

  // Answers
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid     <= 1'b0;
      host_done     <= 1'b0;
      ecc_corrected <= 1'b0;
    end else begin
      rsp_valid     <= step == 4'd8 && op == OP_CHECK;
      host_done     <= step == 4'd8 && op != OP_CHECK;
      ecc_corrected <= step == 4'd8 && (op == OP_CHECK || op == OP_READ) && corrected_q;
    end

    if (step == 4'd8) rsp_verdict <= verdict;
    if (step == 4'd8 && op == OP_READ) begin
      host_rd_valid         <= valid_q;
      host_rd_uncorrectable <= uncorrectable_q;
      host_rd_group         <= group_q;
      host_rd_sender        <= sender_q;
      host_rd_mark          <= mark_q;
      host_rd_bitmap        <= 128'(bitmap_q);
    end
  end

endmodule
