// Core side of the transmit FIFO. Beats are packed into entries and the
// CRC-32 is generated here, so that the FIFO RAM is covered by it. Beats pass
// an input register and a stage that computes the CRC term of their upper
// word, then a full beat is written and stepped through the CRC in one cycle.
// A shorter last beat is stepped one byte per cycle, and the CRC word follows
// it, inverted when the beat carries tx_error.
module link_tx_core
  import tse_pkg::*;
  import link_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold,

  // stream in
  input  logic                   tx_valid,
  output logic                   tx_ready,
  input  logic [63:0]            tx_data,
  input  logic                   tx_last,
  input  logic [3:0]             tx_bytes,
  input  logic                   tx_error,

  // FIFO write side
  output logic                   fifo_write,
  output logic                   fifo_frame,
  output logic [ENTRY_WIDTH-1:0] fifo_data,
  input  logic                   fifo_full,

  output logic                   ev_abort
);

  if (!CRC_SHARED_EXACT) begin : g_bad_terms
    $error("link_pkg CRC term tables do not match the CRC matrices");
  end

  typedef enum logic [1:0] {S_BEATS, S_TAIL, S_CRC} state_t;

  // input register
  logic        a_valid;
  logic [63:0] a_data;
  logic        a_last;
  logic [3:0]  a_bytes;
  logic        a_error;

  // data-term stage
  logic        b_valid;
  logic [63:0] b_data;
  logic [31:0] b_pre;
  logic        b_last;
  logic [3:0]  b_bytes;
  logic        b_error;

  // CRC and entry writer
  state_t      state;
  logic        enabled;
  logic        has_entry;
  logic        discard;
  logic [31:0] crc;
  logic [47:0] tail;
  logic [2:0]  left;
  logic        last_error;

  logic        b_move;
  logic        a_move;
  logic        b_write;
  logic [31:0] crc_word;
  logic [2:0]  b_type;
  logic [7:0]  tail_byte;
  logic        step8;

  // a beat count of 0 or above 8 is taken as a full beat
  logic [3:0] bytes_in;
  assign bytes_in = (tx_bytes == 4'd0 || tx_bytes > 4'd8) ? 4'd8 : tx_bytes;

  assign b_move   = b_valid && !hold && (state == S_BEATS) && (discard || !fifo_full);
  assign a_move   = a_valid && (!b_valid || b_move);
  assign tx_ready = enabled && !rst && !hold && (!a_valid || !b_valid || b_move);

  assign crc_word  = last_error ? crc : ~crc;
  assign b_type    = {1'b1, b_bytes[1:0] - 2'd1};
  assign b_write   = b_move && !discard;
  assign tail_byte = (state == S_BEATS) ? b_data[7:0] : tail[7:0];
  assign step8     = (state == S_BEATS) ? (b_move && !discard && b_last && b_bytes != 4'd8)
                                        : (state == S_TAIL && !hold);

  // Every beat is written as it passes, a last beat of four bytes or fewer
  // with an IDLE upper half, and the CRC word follows in an entry of its own.
  logic [2:0] b_type0;
  logic [2:0] b_type1;

  always_comb begin
    b_type0 = LINK_DATA;
    b_type1 = LINK_DATA;
    if (b_last) begin
      if (b_bytes > 4'd4) begin
        b_type1 = b_type;
      end else begin
        b_type0 = b_type;
        b_type1 = LINK_IDLE;
      end
    end
  end

  always_comb begin
    fifo_frame = !has_entry;
    // The upper word of a CRC entry is never sent, so it keeps the beat
    // data rather than taking a multiplexer of its own.
    if (state == S_CRC) begin
      fifo_write = !hold && !fifo_full;
      fifo_data  = {1'b0, LINK_IDLE, 1'b0, LINK_CRC, b_data[63:32], crc_word};
    end else begin
      fifo_write = b_write;
      fifo_data  = {1'b0, b_type1, 1'b0, b_type0, b_data};
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      a_data  <= tx_data;
      a_last  <= tx_last;
      a_bytes <= bytes_in;
      a_error <= tx_error;
    end
    if (a_move) begin
      b_data  <= a_data;
      b_pre   <= crc_reg32(a_data[63:32]);
      b_last  <= a_last;
      b_bytes <= a_bytes;
      b_error <= a_error;
    end
  end

  // CRC steps; the register returns to its initial value after each frame
  logic crc_restart;
  assign crc_restart = rst || (hold && has_entry) || (state == S_CRC && !hold && !fifo_full);

  // a full step and a byte step share the XOR of the data into the register
  logic        step64;
  logic [31:0] crc_in;

  assign step64 = (state == S_BEATS) && b_move && !discard && (b_bytes == 4'd8);
  assign crc_in = crc ^ {step64 ? b_data[31:8] : 24'd0, tail_byte};

  always_ff @(posedge clk) begin
    if (crc_restart)
      crc <= CRC_INIT;
    else if (step64)
      crc <= crc_reg64(crc_in) ^ b_pre;
    else if (step8)
      crc <= crc_reg8(crc_in);

    if (state == S_BEATS) begin
      tail       <= b_data[55:8];
      last_error <= b_error;
    end else if (step8) begin
      tail <= tail >> 8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid   <= 1'b0;
      b_valid   <= 1'b0;
      state     <= S_BEATS;
      enabled   <= 1'b0;
      has_entry <= 1'b0;
      discard   <= 1'b0;
      left      <= '0;
      ev_abort  <= 1'b0;
    end else begin
      enabled  <= 1'b1;
      ev_abort <= 1'b0;

      if (tx_valid && tx_ready) a_valid <= 1'b1;
      else if (a_move)          a_valid <= 1'b0;
      if (a_move)               b_valid <= 1'b1;
      else if (b_move)          b_valid <= 1'b0;

      if (hold) begin
        // A frame with entries in the FIFO is counted by the flush, so the
        // rest of it is discarded. A frame with nothing written yet is kept.
        if (has_entry) begin
          has_entry <= 1'b0;
              state     <= S_BEATS;
          discard   <= (state == S_BEATS);
        end
      end else begin
        case (state)
          S_BEATS:
            if (b_move) begin
              if (discard) begin
                if (b_last) discard <= 1'b0;
              end else begin
                if (b_write) has_entry <= 1'b1;
                if (b_last) begin
                  left  <= (b_bytes == 4'd8) ? 3'd0 : 3'(b_bytes - 4'd1);
                  state <= (b_bytes == 4'd8 || b_bytes == 4'd1) ? S_CRC : S_TAIL;
                end
              end
            end

          S_TAIL: begin
            left <= left - 1'b1;
            if (left == 3'd1) state <= S_CRC;
          end

          S_CRC:
            if (!fifo_full) begin
              state     <= S_BEATS;
                      has_entry <= 1'b0;
              ev_abort  <= last_error;
            end

          default: state <= S_BEATS;
        endcase
      end
    end
  end

endmodule
