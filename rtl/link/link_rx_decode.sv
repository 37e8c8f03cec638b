// Receive word decoder. It applies the frame rules of the link format to the
// deskewed words, cuts frames at MAX_BYTES and packs two words per FIFO entry
// with every frame starting in word0. A frame that the FIFO cannot take is
// ended with an ABORT entry as soon as there is room, or counted as dropped
// when none of it was written.
module link_rx_decode
  import tse_pkg::*;
  import link_pkg::*;
#(
  parameter int MAX_BYTES = 4096,
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   locked,
  input  logic [31:0]            word,
  input  logic [3:0]             code,
  input  logic                   word_t,
  input  logic                   word_m,
  input  logic                   hold,
  input  logic                   fifo_full,
  input  logic [AW:0]            fifo_used,
  output logic                   wr_en,
  output logic                   wr_frame,
  output logic [ENTRY_WIDTH-1:0] wr_data,
  output logic                   partner_seen,
  output logic                   partner_xoff,
  output logic                   buffer_xoff,
  output logic [11:0]            dropped_gray
);

  localparam int MAX_WORDS = MAX_BYTES / 4;
  localparam int XOFF_ON   = DEPTH - 128;
  localparam int XOFF_OFF  = DEPTH - 256;

  // The cut compares whole words, which is exact only for a limit that is a
  // multiple of four bytes, since every word before LAST carries four.
  if (MAX_BYTES % 4 != 0) begin : g_bad_limit
    $error("MAX_BYTES must be a multiple of 4");
  end

  // classify
  logic        in_valid;
  logic [31:0] in_word;
  logic [3:0]  in_code;
  logic        in_t;
  logic        in_m;

  // Only the valid bits take the reset, which keeps the reset's fan-out down.
  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= locked;

  always_ff @(posedge clk) begin
    in_word <= word;
    in_code <= code;
  end

  // the training compares come from the lane training, a cycle after word
  assign in_t = word_t;
  assign in_m = word_m;

  // Word kinds are registered one stage ahead of the frame state, together
  // with the flush hold and FIFO full flag, so the frame state acts on both
  // one cycle late. The FIFO raises full early enough to cover that cycle,
  // and a flush waits far longer than it before it reads the frame counts.
  // Training follows its own rule: an M word is training only right after
  // training.
  logic        last_training;
  logic        b_valid;
  logic [31:0] b_word;
  logic [3:0]  b_code;
  logic        b_t;
  logic        training;
  logic        is_data;
  logic        is_crc;
  logic        is_stop;
  logic        in_training;
  logic        held;
  logic        full;

  logic        in_data;
  logic        in_stop;

  assign in_training = in_t || (in_m && last_training);
  assign in_data     = in_valid && !in_training && ((in_code[2:0] == LINK_DATA) || in_code[2]);
  assign in_stop     = in_valid && (in_training || (in_code[2:0] == LINK_ABORT) || (in_code[2:0] == LINK_CRC));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_training <= 1'b0;
      b_valid       <= 1'b0;
      b_t           <= 1'b0;
      training      <= 1'b0;
      is_data       <= 1'b0;
      is_crc        <= 1'b0;
      is_stop       <= 1'b0;
      held          <= 1'b1;
      full          <= 1'b0;
    end else begin
      if (in_valid) last_training <= in_training;
      b_valid  <= in_valid;
      b_t      <= in_t;
      training <= in_valid && in_training;
      is_data  <= in_data;
      is_crc   <= in_valid && (in_code[2:0] == LINK_CRC);
      is_stop  <= in_stop;
      held     <= hold;
      full     <= fifo_full;
    end

  always_ff @(posedge clk) begin
    b_word <= in_word;
    b_code <= in_code;
  end

  // Next frame state for every current state, worked out a cycle ahead from
  // the word, the hold and full. The loop then only selects one with the
  // state and the bookkeeping bit that matters in that state, which keeps it
  // a few LUT levels deep however synthesis trades depth for area.
  typedef enum logic [1:0] {S_IDLE, S_FRAME, S_LAST, S_DISCARD} state_t;

  state_t pre_idle;
  state_t pre_idle_owed;
  state_t pre_frame;
  state_t pre_frame_half;
  state_t pre_frame_limit;
  state_t pre_last;
  state_t pre_last_entry;
  state_t pre_discard;
  logic   go_data;
  logic   go_stop;
  logic   put_data;
  logic   put_stop;
  logic   put_marker;

  state_t opened;

  assign opened = in_code[2] ? S_LAST : S_FRAME;

  always_ff @(posedge clk) begin
    pre_idle        <= !in_data ? S_IDLE : hold ? S_DISCARD : opened;
    pre_idle_owed   <= !in_data ? S_IDLE : (hold || fifo_full) ? S_DISCARD : opened;
    // A stop word ends the frame even when the hold comes with it; the flush
    // counts that frame. Taken into the discard instead, the stop would be
    // spent and the next frame swallowed without a count.
    pre_frame       <= in_stop ? S_IDLE : hold ? S_DISCARD : in_data ? opened : S_FRAME;
    pre_frame_half  <= in_stop ? S_IDLE : hold ? S_DISCARD : in_data ? (fifo_full ? S_DISCARD : opened) : S_FRAME;
    pre_frame_limit <= in_stop ? S_IDLE : hold ? S_DISCARD : in_data ? S_DISCARD : S_FRAME;
    pre_last        <= in_stop ? S_IDLE : hold ? S_DISCARD : in_data ? opened : S_LAST;
    pre_last_entry  <= in_stop ? S_IDLE : hold ? S_DISCARD : in_data ? (fifo_full ? S_DISCARD : opened) : S_LAST;
    pre_discard     <= in_stop ? S_IDLE : S_DISCARD;

    // the same word gated by the hold, and by room for a write
    go_data    <= in_data && !hold;
    go_stop    <= in_stop && !hold;
    put_data   <= in_data && !hold && !fifo_full;
    put_stop   <= in_stop && !hold && !fifo_full;
    put_marker <= !hold && !fifo_full;
  end

  // The state keeps its two-bit encoding. Recoded to one-hot it put the
  // frame rules deeper and missed 200 MHz out of context.
  (* fsm_encoding = "none" *) state_t state;
  logic [10:0] word_count;
  logic        at_limit;
  logic        has_entry;
  logic        half_valid;
  logic [35:0] half;
  logic        need_abort;
  logic [1:0]  abort_reason;
  logic        drop_frame;

  // An ABORT entry is owed only in S_IDLE or S_DISCARD, since every overflow
  // that owes one leaves the frame. The rules below rely on that.
  logic        in_frame;
  logic        start;
  logic        more;

  assign in_frame = (state == S_FRAME) || (state == S_LAST);
  assign start    = go_data && ((state == S_IDLE) || (state == S_LAST));
  assign more     = go_data && (state == S_FRAME) && !at_limit;

  // packing: the ending word first, then the word of a new or continuing
  // frame. The choice is registered here and the entry is assembled in the
  // next stage, which keeps the 72-bit multiplexer off the frame state.
  typedef enum logic [1:0] {P_TERM_HALF, P_TERM, P_MORE, P_MARKER} pack_t;

  logic        p_write;
  logic        p_frame;
  pack_t       p_kind;
  logic        p_crc;
  logic [1:0]  p_reason;
  logic [35:0] p_half;
  logic [31:0] p_word;
  logic [3:0]  p_code;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      p_write <= 1'b0;
      wr_en   <= 1'b0;
    end else begin
      case (state)
        S_FRAME: p_write <= put_stop || (put_data && (at_limit || half_valid));
        S_LAST:  p_write <= put_stop || put_data;
        default: p_write <= put_marker && need_abort;
      endcase
      wr_en   <= p_write;
    end

  // only the values that go with a write matter here
  always_ff @(posedge clk) begin
    p_frame  <= in_frame && !has_entry;
    p_kind   <= !in_frame ? P_MARKER :
                ((state == S_FRAME) && !is_stop && !at_limit) ? P_MORE :
                half_valid ? P_TERM_HALF : P_TERM;
    p_crc    <= (state == S_LAST) && is_crc;
    p_reason <= !in_frame ? abort_reason : ((state == S_FRAME) && is_data && at_limit) ? END_OVERSIZE : END_ABORT;
    p_half   <= half;
    p_word   <= b_word;
    p_code   <= b_code & 4'b0111;
  end

  // The write is registered twice to keep the FIFO pointers off the decode
  // path. The FIFO raises full eight entries early, which covers both.
  logic [3:0]  term_code;
  logic [31:0] term_word;

  assign term_code = {1'b0, p_crc ? LINK_CRC : LINK_ABORT};
  assign term_word = p_crc ? p_word : {30'd0, p_reason};

  always_ff @(posedge clk) begin
    wr_frame <= p_frame;
    case (p_kind)
      P_TERM_HALF: wr_data <= {term_code, p_half[35:32], term_word, p_half[31:0]};
      P_TERM:      wr_data <= {1'b0, LINK_IDLE, term_code, 32'd0, term_word};
      P_MORE:      wr_data <= {p_code, p_half[35:32], p_word, p_half[31:0]};
      default:     wr_data <= {1'b0, LINK_IDLE, 1'b0, LINK_ABORT, 32'd0, 30'd0, p_reason};
    endcase
  end

  // frame state
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= S_IDLE;
    else
      case (state)
        S_IDLE:  state <= need_abort ? pre_idle_owed : pre_idle;
        S_FRAME: state <= at_limit ? pre_frame_limit : half_valid ? pre_frame_half : pre_frame;
        S_LAST:  state <= has_entry ? pre_last_entry : pre_last;
        default: state <= pre_discard;
      endcase

  // length, counted from the start word
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_count <= '0;
      at_limit   <= 1'b0;
    end else if (start) begin
      word_count <= 11'd1;
      at_limit   <= (MAX_WORDS == 1);
    end else if (more) begin
      word_count <= word_count + 1'b1;
      at_limit   <= (word_count + 1'b1 == 11'(MAX_WORDS));
    end

  always_ff @(posedge clk)
    if (start || more) half <= {b_code & 4'b0111, b_word};

  // Half entry, frame bookkeeping and overflow, state by state. On overflow
  // the port ends what was written with an owed ABORT entry, or drops the
  // frame whole when none of it was written.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      has_entry    <= 1'b0;
      half_valid   <= 1'b0;
      need_abort   <= 1'b0;
      abort_reason <= END_ABORT;
      drop_frame   <= 1'b0;
    end else if (held) begin
      // the flush counts every frame that has an entry in the FIFO
      drop_frame <= (in_frame && !has_entry && half_valid) || (is_data && (state != S_FRAME) && (state != S_DISCARD));
      half_valid <= 1'b0;
      need_abort <= 1'b0;
      has_entry  <= 1'b0;
    end else begin
      drop_frame <= 1'b0;
      case (state)
        S_IDLE: begin
          if (go_data) begin
            has_entry  <= 1'b0;
            half_valid <= !(need_abort && full);
            drop_frame <= need_abort && full;
          end
          if (need_abort && !full) need_abort <= 1'b0;
        end

        S_FRAME: begin
          if (go_stop || (go_data && at_limit)) begin
            has_entry  <= 1'b0;
            half_valid <= 1'b0;
          end else if (go_data) begin
            half_valid <= !half_valid;
            if (half_valid) has_entry <= 1'b1;
          end
          if (full && (go_stop || (go_data && (at_limit || half_valid)))) begin
            need_abort   <= has_entry;
            drop_frame   <= !has_entry;
            abort_reason <= go_stop ? END_ABORT : at_limit ? END_OVERSIZE : END_OVERFLOW;
          end
        end

        S_LAST: begin
          if (go_stop || go_data) begin
            has_entry  <= 1'b0;
            half_valid <= go_data && !(full && has_entry);
          end
          if (full && (go_stop || go_data)) begin
            need_abort   <= has_entry;
            drop_frame   <= !has_entry || go_data;
            abort_reason <= is_crc ? END_OVERFLOW : END_ABORT;
          end
        end

        default:
          if (need_abort && !full) need_abort <= 1'b0;
      endcase
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (need_abort && in_frame)
      $fatal(1, "link_rx_decode: ABORT entry owed inside a frame");
`endif

  // Dropped frames are counted in gray code for the core side, which takes
  // the difference. The count survives a domain reset on purpose.
  logic [11:0] dropped;
  logic [11:0] dropped_gray_q;
  initial dropped = '0;
  initial dropped_gray_q = '0;
  always_ff @(posedge clk) begin
    dropped        <= dropped + {11'd0, drop_frame};
    dropped_gray_q <= to_gray(dropped);
  end
  assign dropped_gray = dropped_gray_q;

  // partner lock and XOFF
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      partner_seen <= 1'b0;
      partner_xoff <= 1'b1;
      buffer_xoff  <= 1'b0;
    end else begin
      if (!b_valid) begin
        partner_seen <= 1'b0;
        partner_xoff <= 1'b1;
      end else if (b_t) begin
        partner_seen <= b_code[3];
        partner_xoff <= 1'b1;
      end else if (training) begin
        partner_xoff <= 1'b1;
      end else begin
        partner_seen <= 1'b1;
        partner_xoff <= b_code[3];
      end

      if (fifo_used >= (AW+1)'(XOFF_ON))       buffer_xoff <= 1'b1;
      else if (fifo_used < (AW+1)'(XOFF_OFF))  buffer_xoff <= 1'b0;
    end

endmodule
