// Core side of the receive FIFO. Entries become stream beats, and the CRC-32
// is checked here so that it covers the FIFO RAM. A full beat goes through
// the CRC in one cycle (the term of its upper word is computed as the entry
// is taken), a shorter last beat one byte per cycle. Each beat is held back
// until the next one arrives or the frame ends, and the cycle after the end
// compares the CRC word, so that the last beat carries the frame's verdict.
module link_rx_core
  import tse_pkg::*;
  import link_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold,
  input  logic                   drop_frames,

  // FIFO read side
  input  logic                   fifo_valid,
  input  logic [ENTRY_WIDTH-1:0] fifo_data,
  output logic                   fifo_take,
  output logic                   fifo_frame,

  // stream out
  output logic                   rx_valid,
  input  logic                   rx_ready,
  output logic [63:0]            rx_data,
  output logic                   rx_last,
  output logic [3:0]             rx_bytes,
  output logic                   rx_error,

  // one frame event
  output logic                   ev_valid,
  output logic [2:0]             ev_code
);

  if (!CRC_SHARED_EXACT) begin : g_bad_terms
    $error("link_pkg CRC term tables do not match the CRC matrices");
  end

  // entry fields
  logic [2:0]  type0;
  logic [2:0]  type1;
  logic [31:0] word0;
  logic [31:0] word1;

  assign word0 = fifo_data[31:0];
  assign word1 = fifo_data[63:32];
  assign type0 = fifo_data[66:64];
  assign type1 = fifo_data[70:68];

  // the upper bit of each word's framing code is not needed here
  logic unused_code;
  assign unused_code = &{1'b0, fifo_data[71], fifo_data[67]};

  // what the entry holds: data bytes, and how the frame ends
  logic [3:0]  beat_bytes;
  logic        ends;
  logic        aborted;
  logic [1:0]  abort_reason;
  logic [31:0] crc_word;

  always_comb begin
    beat_bytes   = 4'd0;
    ends         = 1'b0;
    aborted      = 1'b0;
    abort_reason = END_ABORT;
    crc_word     = word0;
    if (type0 == LINK_DATA) begin
      if (type1 == LINK_DATA) begin
        beat_bytes = 4'd8;
      end else if (type1[2]) begin
        beat_bytes = 4'd5 + {2'd0, type1[1:0]};
      end else begin
        beat_bytes   = 4'd4;
        ends         = 1'b1;
        aborted      = 1'b1;
        abort_reason = (type1 == LINK_ABORT) ? word1[1:0] : END_ABORT;
      end
    end else if (type0[2]) begin
      beat_bytes = 4'd1 + {2'd0, type0[1:0]};
      ends       = 1'b1;
      crc_word   = word1;
      if (type1 != LINK_CRC) begin
        aborted      = 1'b1;
        abort_reason = (type1 == LINK_ABORT) ? word1[1:0] : END_ABORT;
      end
    end else if (type0 == LINK_CRC) begin
      ends = 1'b1;
    end else begin
      ends         = 1'b1;
      aborted      = 1'b1;
      abort_reason = (type0 == LINK_ABORT) ? word0[1:0] : END_ABORT;
    end
  end

  // The bytes past the end are cleared where the held stage loads, from a
  // registered byte mask. Cleared at the entry stage, the mask became the
  // synchronous reset of the entry data, a long path from the FIFO block.
  logic [7:0] beat_mask;

  always_comb
    for (int b = 0; b < 8; b++)
      beat_mask[b] = 4'(b) < beat_bytes;

  // head entry as the entry stage's flags take it
  logic entry_small;
  logic entry_beat;

  assign entry_small = aborted || (beat_bytes == 4'd8) || (beat_bytes <= 4'd1);
  assign entry_beat  = (beat_bytes != 4'd0);

  // entry stage: the beat, its CRC work and how it ends the frame
  logic        e_valid;
  logic [63:0] e_data;
  logic [7:0]  e_mask;
  logic [3:0]  e_bytes;
  logic        e_ends;
  logic        e_aborted;
  logic [1:0]  e_reason;
  logic        e_dropping;
  logic        e_beat;
  logic [31:0] e_word;
  logic [31:0] e_pre;
  logic        e_full;
  logic [3:0]  e_left;
  logic [55:0] e_tail;

  // held beat and verdict stage
  logic        h_valid;
  logic [63:0] h_data;
  logic [3:0]  h_bytes;
  logic        h_last;
  logic        h_decided;
  logic        h_error;

  logic        v_valid;
  logic        v_aborted;
  logic [1:0]  v_reason;
  logic        v_dropping;
  logic        v_mark;
  logic [31:0] v_word;

  // The verdict's event is registered here and again on its way out, so
  // that its logic ends beside the CRC compare rather than at the event
  // counters of the port.
  logic        verdict_valid;
  logic [2:0]  verdict_code;

  // frame bookkeeping on the taking side
  logic        open;
  logic        open_dropping;
  logic        marked;
  logic        first;
  logic [31:0] crc;

  // The handshake runs on flags worked out a cycle ahead from the next
  // state of both stages. e_done is an entry on its last step with no beat,
  // e_busy an entry with CRC steps left, e_load a stage that is free or
  // finishing (its data then loads) and h_move a last step whose beat the
  // held stage takes. The wide loads use registered copies of e_load and
  // h_move, one per slice, so their enables come straight from a flip-flop.
  localparam int E_COPIES   = 4;
  localparam int H_COPIES   = 2;
  localparam int OUT_COPIES = 4;

  logic                  e_done;
  logic                  e_busy;
  logic [E_COPIES:0]     e_load;
  logic [H_COPIES:0]     h_move;
  logic [OUT_COPIES-1:0] s_valid;
  logic [OUT_COPIES-1:0] out_valid;

  // handshakes; the last copy of each flag is the handshake's own
  logic e_finish;
  logic take;
  logic h_send;
  logic crc_bad;
  logic v_error;

  assign e_finish = !hold && (e_done || h_move[H_COPIES]);
  assign take     = fifo_valid && !hold && e_load[E_COPIES];

  assign fifo_take  = take;
  assign fifo_frame = e_finish && e_ends;

  assign crc_bad = (crc != v_word);
  assign v_error = v_aborted || crc_bad;
  assign h_send  = h_valid && !s_valid[0] && (h_last ? (h_decided || v_valid) : (e_finish && e_beat));

  // Next state of the entry stage and of the held stage's flags, as the
  // registers below take it
  logic       e_valid_next;
  logic [3:0] e_left_next;
  logic       e_beat_next;
  logic       e_small_next;
  logic       h_valid_next;
  logic       h_last_next;
  logic       h_decided_next;
  logic       v_valid_next;
  logic       s_valid_next;
  logic       h_ok_next;

  always_comb begin
    e_valid_next = e_valid;
    e_left_next  = e_left;
    e_beat_next  = e_beat;
    e_small_next = e_valid && !hold && e_left != 4'd0 ? (e_left <= 4'd2) : (e_left <= 4'd1);
    if (e_valid && !hold && e_left != 4'd0) e_left_next = e_left - 1'b1;
    if (e_finish) e_valid_next = 1'b0;
    if (take) begin
      e_valid_next = 1'b1;
      e_left_next  = aborted ? 4'd0 : (beat_bytes == 4'd8) ? 4'd1 : beat_bytes;
      e_beat_next  = entry_beat && !(open ? open_dropping : drop_frames);
      e_small_next = entry_small;
    end
    if (hold) e_valid_next = 1'b0;
    if (rst) begin
      e_valid_next = 1'b0;
      e_left_next  = '0;
      e_small_next = 1'b1;
    end

    h_valid_next   = h_valid;
    h_last_next    = h_last;
    h_decided_next = h_decided;
    v_valid_next   = 1'b0;
    if (e_finish) begin
      if (e_beat) begin
        h_valid_next   = 1'b1;
        h_last_next    = e_ends;
        h_decided_next = 1'b0;
      end else if (e_ends && marked) begin
        h_last_next    = 1'b1;
        h_decided_next = 1'b0;
      end
      if (e_ends) v_valid_next = 1'b1;
    end
    if (h_send && !(e_finish && e_beat)) h_valid_next = 1'b0;
    if (v_valid && v_mark && !(e_finish && e_beat)) h_decided_next = 1'b1;
    if (hold && h_valid && !h_last) begin
      h_last_next    = 1'b1;
      h_decided_next = 1'b1;
    end

    if (!out_valid[0] || rx_ready) s_valid_next = 1'b0;
    else if (h_send)                s_valid_next = 1'b1;
    else                            s_valid_next = s_valid[0];

    if (rst) begin
      h_last_next    = h_last;
      h_decided_next = h_decided;
      h_valid_next   = 1'b0;
      v_valid_next   = 1'b0;
      s_valid_next   = 1'b0;
    end
    h_ok_next = !h_valid_next || (!s_valid_next && (!h_last_next || h_decided_next || v_valid_next));
  end

  logic load_next;
  logic move_next;

  assign load_next = !e_valid_next || (e_small_next && (!e_beat_next || h_ok_next));
  assign move_next = e_valid_next && e_small_next && e_beat_next && h_ok_next;

  always_ff @(posedge clk) begin
    e_done <= e_valid_next && e_small_next && !e_beat_next;
    e_busy <= e_valid_next && (e_left_next != 4'd0);
  end

  // Each copy is a flip-flop of its own, kept apart from its twins.
  for (genvar k = 0; k <= E_COPIES; k++) begin : g_load_flag
    logic load_copy;

    (* keep *)
    always_ff @(posedge clk) load_copy <= load_next;

    assign e_load[k] = load_copy;
  end

  for (genvar k = 0; k <= H_COPIES; k++) begin : g_move_flag
    logic move_copy;

    (* keep *)
    always_ff @(posedge clk) move_copy <= move_next;

    assign h_move[k] = move_copy;
  end

  // CRC, from the initial value at the first step of a frame. A full step
  // and a byte step share the XOR of the data into the register. The step
  // is not held back by a flush, since the flush also sets first.
  logic [31:0] crc_in;
  assign crc_in = (crc | {32{first}}) ^ {e_full ? e_tail[31:8] : 24'd0, e_tail[7:0]};

  always_ff @(posedge clk)
    if (e_busy) crc <= e_full ? (crc_reg64(crc_in) ^ e_pre) : crc_reg8(crc_in);

  // Entry data loads whenever the stage is free or finishing, whether an
  // entry is taken or not, because e_valid alone says if it holds one.
  localparam int E_WIDTH = 64 + 8 + 4 + 32 + 32 + 56;

  logic [E_WIDTH-1:0] e_flat;
  logic [E_WIDTH-1:0] e_next;
  logic [55:0]        e_shifted;

  assign e_next    = {fifo_data[63:0], beat_mask, beat_bytes, ~crc_word, crc_reg32(fifo_data[63:32]), fifo_data[55:0]};
  assign e_shifted = {8'd0, e_tail[55:8]};

  for (genvar k = 0; k < E_COPIES; k++) begin : g_entry
    localparam int LOW  = k * E_WIDTH / E_COPIES;
    localparam int HIGH = (k + 1) * E_WIDTH / E_COPIES;

    logic load;

    assign load = e_load[k];

    // The CRC tail shifts whenever it does not load. Outside e_busy it is
    // no longer read, so the shift needs no enable of its own.
    for (genvar i = LOW; i < HIGH; i++) begin : g_bit
      if (i < 56) begin : g_tail
        always_ff @(posedge clk) e_flat[i] <= load ? e_next[i] : e_shifted[i];
      end else begin : g_field
        always_ff @(posedge clk) if (load) e_flat[i] <= e_next[i];
      end
    end
  end

  assign {e_data, e_mask, e_bytes, e_word, e_pre, e_tail} = e_flat;

  // held beat data
  localparam int H_WIDTH = 64 + 4;

  logic [H_WIDTH-1:0] h_source;
  logic [H_WIDTH-1:0] h_flat_data;

  always_comb begin
    for (int b = 0; b < 8; b++)
      h_source[4 + 8*b +: 8] = e_mask[b] ? e_data[8*b +: 8] : 8'h00;
    h_source[3:0] = e_bytes;
  end

  for (genvar k = 0; k < H_COPIES; k++) begin : g_held
    localparam int LOW  = k * H_WIDTH / H_COPIES;
    localparam int HIGH = (k + 1) * H_WIDTH / H_COPIES;

    always_ff @(posedge clk)
      if (!hold && h_move[k]) h_flat_data[HIGH-1:LOW] <= h_source[HIGH-1:LOW];
  end

  assign {h_data, h_bytes} = h_flat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid       <= 1'b0;
      e_left        <= '0;
      open          <= 1'b0;
      open_dropping <= 1'b0;
      marked        <= 1'b0;
      first         <= 1'b1;
      h_valid       <= 1'b0;
      v_valid       <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= 1'b0;
      v_valid       <= 1'b0;

      // entry stage
      e_valid <= e_valid_next;
      e_left  <= e_left_next;
      if (e_valid && !hold && e_left != 4'd0) first <= 1'b0;
      if (take) begin
        e_ends     <= ends;
        e_aborted  <= aborted;
        e_reason   <= abort_reason;
        e_full     <= (beat_bytes == 4'd8);
        e_dropping <= open ? open_dropping : drop_frames;
        if (!open) open_dropping <= drop_frames;
        open <= !ends;
      end

      // the beat moves on, and an ending entry hands its frame to the verdict
      if (e_finish) begin
        if (e_beat) begin
          h_valid   <= 1'b1;
          h_last    <= e_ends;
          h_decided <= 1'b0;
          marked    <= !e_ends;
        end else if (e_ends && marked) begin
          h_last    <= 1'b1;
          h_decided <= 1'b0;
        end
        if (e_ends) begin
          v_valid    <= 1'b1;
          v_aborted  <= e_aborted;
          v_reason   <= e_reason;
          v_dropping <= e_dropping;
          v_mark     <= e_beat || marked;
          v_word     <= e_word;
          first      <= 1'b1;
          marked     <= 1'b0;
        end
      end

      // A sent beat leaves the held stage even while an entry without a beat
      // finishes, such as the first entry of a dropped frame.
      if (h_send && !(e_finish && e_beat)) h_valid <= 1'b0;

      // verdict, in the cycle after the frame's end; crc still holds it
      if (v_valid) begin
        if (v_mark && !(e_finish && e_beat)) begin
          h_decided <= 1'b1;
          h_error   <= v_error;
        end
        verdict_valid <= 1'b1;
        if (v_aborted)
          case (v_reason)
            END_OVERSIZE: verdict_code <= EV_RX_OVERSIZE;
            END_OVERFLOW: verdict_code <= EV_RX_OVERFLOW;
            default:      verdict_code <= EV_RX_ABORT;
          endcase
        else if (crc_bad)
          verdict_code <= EV_RX_CRC;
        else if (v_dropping)
          verdict_code <= EV_RX_SCRUB;
        else
          verdict_valid <= 1'b0;
      end

      // a flush ends the frame in progress, and its count covers the frame
      if (hold) begin
        open    <= 1'b0;
        first   <= 1'b1;
        marked  <= 1'b0;
        if (h_valid && !h_last) begin
          h_last    <= 1'b1;
          h_decided <= 1'b1;
          h_error   <= 1'b1;
        end
      end
    end
    e_beat <= e_beat_next;
  end

  always_ff @(posedge clk) begin
    ev_valid <= verdict_valid && !rst;
    ev_code  <= verdict_code;
  end

  // Output register and skid entry, one copy of their valid flags per slice.
  // The skid entry loads whenever it is empty, since it is only marked full
  // by a beat that arrives while the output is stalled.
  localparam int OUT_WIDTH = 64 + 4 + 1 + 1;

  logic                 h_out_error;
  logic [OUT_WIDTH-1:0] h_flat;
  logic [OUT_WIDTH-1:0] s_flat;
  logic [OUT_WIDTH-1:0] out_flat;

  assign h_out_error = h_last && (h_decided ? h_error : v_error);
  assign h_flat      = {h_out_error, h_last, h_bytes, h_data};

  for (genvar k = 0; k < OUT_COPIES; k++) begin : g_out
    localparam int LOW  = k * OUT_WIDTH / OUT_COPIES;
    localparam int HIGH = (k + 1) * OUT_WIDTH / OUT_COPIES;

    (* keep *)
    always_ff @(posedge clk)
      if (rst) begin
        s_valid[k]   <= 1'b0;
        out_valid[k] <= 1'b0;
      end else if (!out_valid[k] || rx_ready) begin
        if (s_valid[k]) begin
          out_valid[k] <= 1'b1;
          s_valid[k]   <= 1'b0;
        end else begin
          out_valid[k] <= h_send;
        end
      end else if (h_send) begin
        s_valid[k] <= 1'b1;
      end

    always_ff @(posedge clk) begin
      if (!out_valid[k] || rx_ready)
        out_flat[HIGH-1:LOW] <= s_valid[k] ? s_flat[HIGH-1:LOW] : h_flat[HIGH-1:LOW];
      if (!s_valid[k])
        s_flat[HIGH-1:LOW] <= h_flat[HIGH-1:LOW];
    end
  end

  assign rx_valid = out_valid[0];
  assign {rx_error, rx_last, rx_bytes, rx_data} = out_flat;

`ifndef SYNTHESIS
  // the decoded flags must match the state they stand for, from the first
  // reset on
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen && !rst) begin
      logic h_ok;
      h_ok = !h_valid || (!s_valid[0] && (!h_last || h_decided || v_valid));
      if (e_done != (e_valid && e_left <= 4'd1 && !e_beat) ||
          e_busy != (e_valid && e_left != 4'd0) ||
          e_load != {(E_COPIES + 1){!e_valid || (e_left <= 4'd1 && (!e_beat || h_ok))}} ||
          h_move != {(H_COPIES + 1){e_valid && e_left <= 4'd1 && e_beat && h_ok}} ||
          s_valid != {OUT_COPIES{s_valid[0]}} || out_valid != {OUT_COPIES{out_valid[0]}})
        $fatal(1, "link_rx_core: entry or output flags out of step");
    end
  end
`endif

endmodule
