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

  logic [63:0] beat_data;

  always_comb
    for (int b = 0; b < 8; b++)
      beat_data[8*b +: 8] = (4'(b) < beat_bytes) ? fifo_data[8*b +: 8] : 8'h00;

  // entry stage: the beat, its CRC work and how it ends the frame
  logic        e_valid;
  logic [63:0] e_data;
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

  // output register with a skid entry, so that rx_ready reaches no further
  logic        s_valid;
  logic [63:0] s_data;
  logic [3:0]  s_bytes;
  logic        s_last;
  logic        s_error;

  // frame bookkeeping on the taking side
  logic        open;
  logic        open_dropping;
  logic        marked;
  logic        first;
  logic [31:0] crc;

  // handshakes
  logic        out_room;
  logic        h_ok;
  logic        e_finish;
  logic        take;
  logic        h_send;
  logic        crc_bad;
  logic        v_error;

  assign out_room = !s_valid;
  assign h_ok     = !h_valid || (out_room && (!h_last || h_decided || v_valid));
  assign e_finish = e_valid && !hold && (e_left <= 4'd1) && (!e_beat || h_ok);
  assign take     = fifo_valid && !hold && (!e_valid || e_finish);

  assign fifo_take  = take;
  assign fifo_frame = e_finish && e_ends;

  assign crc_bad = (crc != v_word);
  assign v_error = v_aborted || crc_bad;
  assign h_send  = h_valid && out_room &&
                   (h_last ? (h_decided || v_valid) : (e_finish && e_beat));

  // CRC, from the initial value at the first step of a frame. A full step
  // and a byte step share the XOR of the data into the register.
  logic [31:0] crc_in;
  assign crc_in = (crc | {32{first}}) ^ {e_full ? e_tail[31:8] : 24'd0, e_tail[7:0]};

  always_ff @(posedge clk) begin
    if (e_valid && !hold && e_left != 4'd0) begin
      crc    <= e_full ? (crc_reg64(crc_in) ^ e_pre) : crc_reg8(crc_in);
      e_tail <= e_tail >> 8;
    end
    if (take) begin
      e_data  <= beat_data;
      e_bytes <= beat_bytes;
      e_word  <= ~crc_word;
      e_pre   <= crc_reg32(fifo_data[63:32]);
      e_tail  <= fifo_data[55:0];
    end
  end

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
      s_valid       <= 1'b0;
      rx_valid      <= 1'b0;
      ev_valid      <= 1'b0;
    end else begin
      ev_valid <= 1'b0;
      v_valid  <= 1'b0;

      // entry stage
      if (e_valid && !hold && e_left != 4'd0) begin
        e_left <= e_left - 1'b1;
        first  <= 1'b0;
      end
      if (e_finish) e_valid <= 1'b0;
      if (take) begin
        e_valid    <= 1'b1;
        e_ends     <= ends;
        e_aborted  <= aborted;
        e_reason   <= abort_reason;
        e_full     <= (beat_bytes == 4'd8);
        e_left     <= aborted ? 4'd0 : (beat_bytes == 4'd8) ? 4'd1 : beat_bytes;
        e_dropping <= open ? open_dropping : drop_frames;
        e_beat     <= (beat_bytes != 4'd0) && !(open ? open_dropping : drop_frames);
        if (!open) open_dropping <= drop_frames;
        open <= !ends;
      end

      // the beat moves on, and an ending entry hands its frame to the verdict
      if (e_finish) begin
        if (e_beat) begin
          h_valid   <= 1'b1;
          h_data    <= e_data;
          h_bytes   <= e_bytes;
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
      end else if (h_send) begin
        h_valid <= 1'b0;
      end

      // verdict, in the cycle after the frame's end; crc still holds it
      if (v_valid) begin
        if (v_mark && !(e_finish && e_beat)) begin
          h_decided <= 1'b1;
          h_error   <= v_error;
        end
        ev_valid <= 1'b1;
        if (v_aborted)
          case (v_reason)
            END_OVERSIZE: ev_code <= EV_RX_OVERSIZE;
            END_OVERFLOW: ev_code <= EV_RX_OVERFLOW;
            default:      ev_code <= EV_RX_ABORT;
          endcase
        else if (crc_bad)
          ev_code <= EV_RX_CRC;
        else if (v_dropping)
          ev_code <= EV_RX_SCRUB;
        else
          ev_valid <= 1'b0;
      end

      // a flush ends the frame in progress, and its count covers the frame
      if (hold) begin
        e_valid <= 1'b0;
        open    <= 1'b0;
        first   <= 1'b1;
        marked  <= 1'b0;
        if (h_valid && !h_last) begin
          h_last    <= 1'b1;
          h_decided <= 1'b1;
          h_error   <= 1'b1;
        end
      end

      // output and skid
      if (!rx_valid || rx_ready) begin
        if (s_valid) begin
          rx_valid <= 1'b1;
          s_valid  <= 1'b0;
        end else begin
          rx_valid <= h_send;
        end
      end else if (h_send) begin
        s_valid <= 1'b1;
      end
    end
  end

  // output data, with the verdict of a last beat taken as it leaves
  logic h_out_error;
  assign h_out_error = h_last && (h_decided ? h_error : v_error);

  always_ff @(posedge clk) begin
    if (!rx_valid || rx_ready) begin
      if (s_valid) begin
        rx_data  <= s_data;
        rx_bytes <= s_bytes;
        rx_last  <= s_last;
        rx_error <= s_error;
      end else begin
        rx_data  <= h_data;
        rx_bytes <= h_bytes;
        rx_last  <= h_last;
        rx_error <= h_out_error;
      end
    end
    if (h_send && !(!rx_valid || rx_ready)) begin
      s_data  <= h_data;
      s_bytes <= h_bytes;
      s_last  <= h_last;
      s_error <= h_out_error;
    end
  end

endmodule
