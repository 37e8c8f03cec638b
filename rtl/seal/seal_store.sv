// Seal store: 12 KB frame buffer between the host receive port and the seal
// pipeline. Beats are written as they arrive, and at each frame's end its
// length and link status join a queue. A scheduler pairs that queue with the
// classifier results in frame order and sends every frame either to the
// reader or past it, so a dropped or link-bad frame is skipped in one cycle.
// Descriptors of forwarded frames leave on their own channel ahead of the
// beats, which lets the pipeline fetch keys and counters for the next frame.
module seal_store
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [3:0]  in_bytes,
  input  logic        in_error,
  input  logic        tap_ready,

  input  logic        res_valid,
  output logic        res_ready,
  input  frame_desc_t res,
  input  logic [1:0]  malformed_action,

  output logic        desc_valid,
  input  logic        desc_ready,
  output frame_desc_t desc,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [3:0]  out_bytes,
  output logic        out_error,

  output logic        xoff_request,

  output logic        ev_valid,
  output logic [6:0]  ev_index,
  output logic        ev_ecc_valid,
  output logic [6:0]  ev_ecc_index
);

  localparam int WORDS        = 1536;
  localparam int FRAME_LIMIT  = 32;
  localparam int XOFF_WORDS   = 128;
  localparam int XON_WORDS    = 256;
  localparam int XOFF_FRAMES  = 16;
  localparam int XON_FRAMES   = 8;

  function automatic logic [10:0] advance(logic [10:0] pointer, logic [10:0] step);
    logic [11:0] sum = {1'b0, pointer} + {1'b0, step};
    return (sum >= 12'(WORDS)) ? 11'(sum - 12'(WORDS)) : sum[10:0];
  endfunction

  // Ready and valid outputs are gated with rst itself, because a registered
  // valid still holds its old value in the first cycle of a reset.
  logic rst_delayed;
  logic alive;

  always_ff @(posedge clk) rst_delayed <= rst;
  assign alive = !rst && !rst_delayed;

  // ---------------------------------------------------------------------
  // Write side

  logic        accept;
  logic        in_frame;
  logic [10:0] wr_ptr;
  logic [9:0]  frame_words;
  logic [10:0] used;
  logic [10:0] released;
  logic [5:0]  frames_held;
  logic        frame_retired;
  logic        ended_full;

  // A frame starts only while the queue of ended frames has room for it. Only one frame is
  // written at a time, so that room is still there at the frame's end.
  assign in_ready = alive && tap_ready && used < 11'(WORDS) && frames_held < 6'(FRAME_LIMIT) &&
                    (in_frame || !ended_full);
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame    <= 1'b0;
      wr_ptr      <= '0;
      frame_words <= '0;
      used        <= '0;
      frames_held <= '0;
    end else begin
      if (accept) begin
        in_frame    <= !in_last;
        wr_ptr      <= advance(wr_ptr, 11'd1);
        frame_words <= in_frame ? frame_words + 10'd1 : 10'd1;
      end
      used        <= used + {10'd0, accept} - released;
      frames_held <= frames_held + {5'd0, accept && !in_frame} - {5'd0, frame_retired};
    end
  end

  logic [71:0] write_code;

  secded_encode #(.DATA_WIDTH(64)) u_encode (.data(in_data), .code(write_code));

  logic        ram_re;
  logic [10:0] rd_ptr;
  logic [71:0] read_code;

  ram_sdp #(.WIDTH(72), .DEPTH(WORDS), .OUTREG(1), .NO_RW_CHECK(1)) u_ram (
    .clk,
    .we(accept && !rst), .waddr(wr_ptr), .wdata(write_code),
    .re(ram_re), .raddr(rd_ptr), .rdata(read_code)
  );

  // Ended frames, with the longest IPv4 total length that each fits, without and with a VLAN
  // tag. The limits are formed here, where the frame ends, to keep two adders off the
  // scheduler's path from the classifier result.
  typedef struct packed {
    logic [9:0]  words;
    logic [3:0]  last_bytes;
    logic        bad;
    logic [13:0] limit_plain;
    logic [13:0] limit_tagged;
  } ended_t;

  ended_t ended_entry;
  ended_t ended_head;
  logic   ended_empty;
  logic   schedule;

  logic [12:0] frame_bytes;

  assign frame_bytes = in_frame ? {frame_words, 3'b000} + {9'd0, in_bytes} : {9'd0, in_bytes};

  assign ended_entry.words        = in_frame ? frame_words + 10'd1 : 10'd1;
  assign ended_entry.last_bytes   = in_bytes;
  assign ended_entry.bad          = in_error;
  assign ended_entry.limit_plain  = {1'b0, frame_bytes} - 14'd14;
  assign ended_entry.limit_tagged = {1'b0, frame_bytes} - 14'd18;

  classify_queue #(.WIDTH($bits(ended_t)), .DEPTH(16)) u_ended (
    .clk, .rst,
    .push(accept && in_last), .push_data(ended_entry),
    .pop(schedule), .head(ended_head),
    .empty(ended_empty), .full(ended_full)
  );

  // ---------------------------------------------------------------------
  // Scheduler

  typedef struct packed {
    logic [9:0] words;
    logic [3:0] last_bytes;
    logic       forward;
  } job_t;

  job_t        job_entry;
  job_t        job_head;
  logic        job_empty;
  logic        job_full;
  logic        job_pop;
  logic        desc_empty;
  logic        desc_full;
  frame_desc_t forwarded;
  logic        short_datagram;
  logic        forward;
  logic        counted;
  logic [6:0]  counted_index;
  logic        pair_valid;
  logic        pair_fire;
  logic [9:0]  pair_words;
  logic [3:0]  pair_last_bytes;
  logic        pair_bad;
  frame_desc_t pair_res;
  logic [13:0] pair_limit;

  // An ended frame and its classifier result are paired in registers, and
  // the frame is decided from those in the next cycle. That keeps the queue
  // reads off the length compare and the wide descriptor write.
  assign pair_fire = pair_valid && !job_full && !desc_full;
  assign schedule  = alive && !ended_empty && res_valid && (!pair_valid || pair_fire);
  assign res_ready = schedule;

  always_ff @(posedge clk) begin
    if (rst)            pair_valid <= 1'b0;
    else if (schedule)  pair_valid <= 1'b1;
    else if (pair_fire) pair_valid <= 1'b0;
    if (schedule) begin
      pair_words      <= ended_head.words;
      pair_last_bytes <= ended_head.last_bytes;
      pair_bad        <= ended_head.bad;
      pair_res        <= res;
      pair_limit      <= res.vlan ? ended_head.limit_tagged : ended_head.limit_plain;
    end
  end

  // the classifier cannot know the frame length when it answers early, so
  // the IPv4 total length is checked against the stored frame here
  assign short_datagram = pair_res.ihl != '0 &&
                          (pair_limit[13] || pair_res.ip_length > {3'd0, pair_limit[12:0]});

  always_comb begin
    forwarded     = pair_res;
    forward       = 1'b0;
    counted       = 1'b0;
    counted_index = pair_res.drop_index;
    if (pair_bad) begin
      forward = 1'b0;
    end else if (short_datagram) begin
      forwarded.drop       = 1'b0;
      forwarded.drop_index = '0;
      forwarded.action     = ACT_CLEAR;
      forwarded.ihl        = '0;
      case (malformed_action)
        ACT_CLEAR: forward = 1'b1;
        ACT_SEAL:  begin counted = 1'b1; counted_index = DROP_SEAL_NOT_UDP; end
        default:   begin counted = 1'b1; counted_index = DROP_SEAL_MALFORMED; end
      endcase
    end else if (pair_res.drop) begin
      counted = 1'b1;
    end else begin
      forward = 1'b1;
    end
  end

  assign job_entry.words      = pair_words;
  assign job_entry.last_bytes = pair_last_bytes;
  assign job_entry.forward    = forward;

  classify_queue #(.WIDTH($bits(job_t)), .DEPTH(16)) u_job (
    .clk, .rst,
    .push(pair_fire), .push_data(job_entry),
    .pop(job_pop), .head(job_head),
    .empty(job_empty), .full(job_full)
  );

  classify_queue #(.WIDTH($bits(frame_desc_t)), .DEPTH(16)) u_desc (
    .clk, .rst,
    .push(pair_fire && forward), .push_data(forwarded),
    .pop(desc_valid && desc_ready), .head(desc),
    .empty(desc_empty), .full(desc_full)
  );

  assign desc_valid = alive && !desc_empty;

  logic drop_event;

  always_ff @(posedge clk) begin
    if (rst) drop_event <= 1'b0;
    else     drop_event <= pair_fire && counted;
    ev_index <= counted_index;
  end

  assign ev_valid = drop_event && alive;

  // ---------------------------------------------------------------------
  // Reader

  // A word enters the output queue four cycles after its read: the block's
  // read latch, its output register, the syndrome register, then the
  // corrected word. Reads run ahead of the queue by up to OUT_DEPTH words,
  // which covers that latency, so a frame still streams one word a cycle.
  localparam int OUT_DEPTH = 8;
  localparam int FLIGHT    = 4;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [3:0]  bytes;
    logic        error;
  } beat_t;

  logic [9:0]        read_count;
  logic              read_last;
  logic [3:0]        outstanding;
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0] flight_last;
  logic [3:0]        flight_bytes [FLIGHT];
  logic              frame_bad;
  logic              ecc_seen;
  logic [63:0]       read_data;
  logic              read_corrected;
  logic              read_uncorrectable;
  logic [63:0]       beat_data;
  logic              beat_corrected;
  logic              beat_uncorrectable;
  beat_t             out_entry;
  beat_t             out_head;
  logic              out_empty;
  logic              out_full;
  logic              skip;
  logic              out_take;

  assign skip      = !job_empty && !job_head.forward;
  assign read_last = read_count == job_head.words - 10'd1;
  assign ram_re    = !job_empty && job_head.forward && outstanding < 4'(OUT_DEPTH);
  assign job_pop   = skip || (ram_re && read_last);
  assign out_take  = out_valid && out_ready;

  always_comb begin
    released = '0;
    if (skip)   released = {1'b0, job_head.words};
    if (ram_re) released = 11'd1;
  end

  assign frame_retired = job_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr       <= '0;
      read_count   <= '0;
      outstanding  <= '0;
      flight_valid <= '0;
    end else begin
      if (skip)   rd_ptr <= advance(rd_ptr, {1'b0, job_head.words});
      if (ram_re) begin
        rd_ptr     <= advance(rd_ptr, 11'd1);
        read_count <= read_last ? '0 : read_count + 10'd1;
      end
      outstanding  <= outstanding + {3'd0, ram_re} - {3'd0, out_take};
      flight_valid <= {flight_valid[FLIGHT-2:0], ram_re};
    end
    flight_last     <= {flight_last[FLIGHT-2:0], read_last};
    flight_bytes[0] <= read_last ? job_head.last_bytes : 4'd8;
    for (int i = 1; i < FLIGHT; i++) flight_bytes[i] <= flight_bytes[i-1];
  end

  // syndrome from the output register, then correction into registers
  secded_decode_split #(.DATA_WIDTH(64)) u_decode (
    .clk, .load(1'b1), .code(read_code), .data(read_data),
    .corrected(read_corrected), .uncorrectable(read_uncorrectable)
  );

  always_ff @(posedge clk) begin
    beat_data          <= read_data;
    beat_corrected     <= read_corrected;
    beat_uncorrectable <= read_uncorrectable;
  end

  // one uncorrectable count per frame; the frame leaves with error on its last beat
  assign frame_bad = ecc_seen || beat_uncorrectable;

  logic ecc_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_seen  <= 1'b0;
      ecc_event <= 1'b0;
    end else begin
      if (flight_valid[3]) ecc_seen <= frame_bad && !flight_last[3];
      ecc_event <= flight_valid[3] && (beat_corrected || (beat_uncorrectable && !ecc_seen));
    end
    ev_ecc_index <= beat_uncorrectable ? DROP_SEAL_STORE_ECC : COUNT_ECC_CORRECTED;
  end

  assign ev_ecc_valid = ecc_event && alive;

  assign out_entry.data  = beat_data;
  assign out_entry.last  = flight_last[3];
  assign out_entry.bytes = flight_bytes[3];
  assign out_entry.error = flight_last[3] && frame_bad;

  // reads stop at OUT_DEPTH words not yet taken, so this queue never holds more than 8
  classify_queue #(.WIDTH($bits(beat_t)), .DEPTH(16)) u_out (
    .clk, .rst,
    .push(flight_valid[3]), .push_data(out_entry),
    .pop(out_take), .head(out_head),
    .empty(out_empty), .full(out_full)
  );

  assign out_valid = alive && !out_empty;
  assign out_data  = out_head.data;
  assign out_last  = out_head.last;
  assign out_bytes = out_head.bytes;
  assign out_error = out_head.error;

  // ---------------------------------------------------------------------
  // Flow control

  logic [10:0] free_words;

  assign free_words = 11'(WORDS) - used;

  always_ff @(posedge clk) begin
    if (rst)
      xoff_request <= 1'b1;
    else if (free_words < 11'(XOFF_WORDS) || frames_held >= 6'(XOFF_FRAMES))
      xoff_request <= 1'b1;
    else if (free_words > 11'(XON_WORDS) && frames_held < 6'(XON_FRAMES))
      xoff_request <= 1'b0;
  end

  logic unused;
  assign unused = &{1'b0, out_full};

endmodule
