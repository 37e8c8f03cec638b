// AES-256-GCM for one direction, one 64-bit word per cycle.
// Each command starts a frame. Its counter blocks, J0 first, run through a fourteen-stage AES
// pipeline ahead of the data as far as the keystream buffer allows, while the payload words wait
// for their keystream in a delay line. GHASH takes the three AAD blocks, the ciphertext (our
// output when sealing, our input when opening) and the length block, and the tag leaves after
// the frame's last output word. Frames follow each other under any key without a gap.
module gcm_core #(
  parameter bit DECRYPT = 0,
  // rounds whose state S-boxes are block RAMs, bit r for round r (aes_round SBOX_RAM)
  parameter logic [14:1] SBOX_RAM = '0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_key,
  input  logic [127:0] cmd_h,
  input  logic [95:0]  cmd_iv,
  /* verilator lint_off UNUSEDSIGNAL */
  // bytes 39 to 47 are the zero padding of the last AAD block, which is rebuilt inside
  input  logic [383:0] cmd_aad,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  cmd_length,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  output logic         tag_valid,
  input  logic         tag_ready,
  output logic [127:0] tag
);

  localparam int KS_WORDS    = 64;
  localparam int FRAMES      = 8;
  localparam int DELAY_WORDS = 64;
  localparam int HASH_BLOCKS = 16;
  localparam int GH_PENDING  = 4;
  localparam int FRAME_BITS  = $clog2(FRAMES) + 1;

  localparam logic [63:0] AAD_BITS = 64'd312;

  function automatic logic [63:0] byte_mask(logic [2:0] bytes);
    return (bytes == 3'd0) ? '1 : ~(64'hFFFF_FFFF_FFFF_FFFF << {bytes, 3'b000});
  endfunction

  // H^2 in GCM's bit order (x^0 in the top bit of byte 0). Squaring is linear over GF(2), so it
  // costs XOR gates only.
  function automatic logic [127:0] gf_square(logic [127:0] h);
    logic [254:0] wide;
    logic [127:0] r;
    wide = '0;
    for (int k = 0; k < 128; k++) wide[2*k] = h[8*(k/8) + 7 - k%8];
    for (int k = 254; k >= 128; k--)
      if (wide[k]) wide[k-128 +: 8] ^= 8'h87;
    for (int k = 0; k < 128; k++) r[8*(k/8) + 7 - k%8] = wide[k];
    return r;
  endfunction

  // 64-bit big-endian value as a byte string
  function automatic logic [63:0] big_endian(logic [63:0] value);
    logic [63:0] r;
    for (int i = 0; i < 8; i++) r[8*i +: 8] = value[8*(7-i) +: 8];
    return r;
  endfunction

  // every ready and valid is held low during reset and in the cycle after it
  logic alive, live;
  always_ff @(posedge clk) alive <= !rst;
  assign live = alive && !rst;

`ifndef SYNTHESIS
  // the flag copies are compared only after the first reset
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;
`endif

  logic cmd_take;
  assign cmd_take = cmd_valid && cmd_ready;

  // Frame shape for the input and output sides: empty, index of the last word, bytes in it
  logic [12:0] frame_shape, in_shape, out_shape;
  logic [FRAME_BITS-1:0] in_frames, out_frames;
  logic        in_frame_done, out_frame_pop;

  assign frame_shape = {cmd_length == 13'd0, 9'(((cmd_length + 13'd7) >> 3) - 13'd1), cmd_length[2:0]};

  gcm_fifo #(.WIDTH(13), .DEPTH(FRAMES)) in_shapes (
    .clk, .rst, .push(cmd_take), .push_data(frame_shape),
    .pop(in_frame_done), .skip(1'b0), .head(in_shape), .count(in_frames)
  );

  gcm_fifo #(.WIDTH(13), .DEPTH(FRAMES)) out_shapes (
    .clk, .rst, .push(cmd_take), .push_data(frame_shape),
    .pop(out_frame_pop), .skip(1'b0), .head(out_shape), .count(out_frames)
  );

  // Hash subkey, AAD and length wait here until GHASH reaches the frame. A frame's first
  // ciphertext block reaches GHASH about 53 cycles after its command, while a short frame hashes
  // in 8 to 12, so we keep four stages to carry GHASH through a run of short frames.
  localparam int PEND_BITS = 128 + 312 + 13;

  logic [GH_PENDING-1:0] pend_valid;
  logic [PEND_BITS-1:0]  pend_word [GH_PENDING + 1];
  logic                  work_valid, work_load, work_done;

  // A command's key and nonce wait here while the previous frame's counter blocks are issued.
  // The first stage adds the issue key in the cycle after the gap that follows a block, so a new
  // key may replace it only after that gap.
  logic         issue_busy, issue_gap, issue_start, next_valid;
  logic [255:0] next_key;
  logic [95:0]  next_iv;
  logic [8:0]   next_blocks;

  assign cmd_ready = live && !next_valid && !pend_valid[0] &&
                     in_frames < FRAME_BITS'(FRAMES) && out_frames < FRAME_BITS'(FRAMES);
  // Each round expands a frame's key in the two cycles after loading its first block, from
  // the key of the stage before. So a frame starts at least four cycles after the previous
  // frame's J0 was issued, which only holds back a frame that follows one of a single block.
  logic [1:0] j0_age;

  assign issue_start = next_valid && !issue_busy && !issue_gap && j0_age == 2'd3;

  always_ff @(posedge clk) begin
    if (rst)              next_valid <= 1'b0;
    else if (cmd_take)    next_valid <= 1'b1;
    else if (issue_start) next_valid <= 1'b0;
  end

  // The command registers load while they are empty, not on the handshake, because the
  // handshake would fan out to some 800 enables. Their 361 enables come from an inverted copy
  // of next_valid, which synthesis cannot merge with it, so that the flag itself can stay
  // beside the issue control.
  logic next_empty;

  always_ff @(posedge clk) begin
    if (rst)              next_empty <= 1'b1;
    else if (cmd_take)    next_empty <= 1'b0;
    else if (issue_start) next_empty <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (next_empty) begin
      next_key    <= cmd_key;
      next_iv     <= cmd_iv;
      next_blocks <= 9'((cmd_length + 13'd15) >> 4) + 9'd1;
    end
  end

  // Each stage moves on when the next is free. The stages are loaded only from the one before, so
  // the chain costs flip-flops and no multiplexers.
  logic [GH_PENDING-1:0] pend_move;

  for (genvar i = 0; i < GH_PENDING - 1; i++) begin : g_pend_move
    assign pend_move[i] = pend_valid[i] && !pend_valid[i+1];
  end
  assign pend_move[GH_PENDING-1] = work_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= '0;
    end else begin
      for (int i = 0; i < GH_PENDING; i++) begin
        if (i == 0 ? cmd_take : pend_move[i-1]) pend_valid[i] <= 1'b1;
        else if (pend_move[i])                 pend_valid[i] <= 1'b0;
      end
    end
  end

  // Each stage, and the GHASH work registers after the last one, loads from the stage before in
  // every cycle that it is empty, so the moves reach only the valid flags. The empty flag has a
  // copy for each group of 32 bits, which keeps the 453 enables of a stage off one net.
  logic [GH_PENDING:0] stage_filled, stage_fill, stage_drain;

  assign stage_filled = {work_valid, pend_valid};
  assign stage_fill   = {work_load, pend_move[GH_PENDING-2:0], cmd_take};
  assign stage_drain  = {work_done, pend_move};

  for (genvar i = 0; i <= GH_PENDING; i++) begin : g_pend_stage
    logic [PEND_BITS-1:0] source;

    if (i == 0) begin : g_command
      assign source = {cmd_h, cmd_aad[311:0], cmd_length};
    end else begin : g_previous
      assign source = pend_word[i-1];
    end

    for (genvar g = 0; g < (PEND_BITS + 31) / 32; g++) begin : g_group
      localparam int BITS = (PEND_BITS - 32*g < 32) ? PEND_BITS - 32*g : 32;
      logic empty;

      (* keep *) always_ff @(posedge clk) begin
        if (rst)                 empty <= 1'b1;
        else if (stage_fill[i])  empty <= 1'b0;
        else if (stage_drain[i]) empty <= 1'b1;
      end

      always_ff @(posedge clk) begin
        if (empty) pend_word[i][32*g +: BITS] <= source[32*g +: BITS];
      end

`ifndef SYNTHESIS
      always @(posedge clk) begin
        if (reset_seen && !rst && empty == stage_filled[i])
          $error("gcm_core: stage %0d group %0d empty flag out of step", i, g);
      end
`endif
    end
  end

  // Counter block issue, J0 first
  logic [255:0] issue_key;
  logic [95:0]  issue_iv;
  logic [8:0]   issue_counter, issue_left;
  logic         issue_fire, issue_j0;
  logic [6:0]   ks_outstanding;
  logic [FRAME_BITS-1:0] j0_outstanding;
  logic         ks_pop, ks_skip, tag_load;

  // issue_j0 is issue_counter == 1, held as a flag: the counter is set to one when a frame starts
  // and only counts up in its gap cycles, to at most 259
  always_ff @(posedge clk) begin
    if (issue_start)    issue_j0 <= 1'b1;
    else if (issue_gap) issue_j0 <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)                          j0_age <= 2'd3;
    else if (issue_fire && issue_j0)  j0_age <= 2'd0;
    else if (j0_age != 2'd3)          j0_age <= j0_age + 2'd1;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && issue_busy && issue_j0 != (issue_counter == 9'd1))
      $error("gcm_core: J0 flag %b with issue counter %0d", issue_j0, issue_counter);
  end
`endif
  assign issue_fire = issue_busy && !issue_gap &&
                      (issue_j0 ? j0_outstanding < FRAME_BITS'(FRAMES) : ks_outstanding < 7'(KS_WORDS - 1));

  logic         stage_valid [15];
  logic         stage_first [15];
  logic [63:0]  stage_half [15];
  logic [255:0] stage_key [15];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy     <= 1'b0;
      issue_gap      <= 1'b0;
      stage_valid[0] <= 1'b0;
    end else begin
      issue_gap      <= issue_fire;
      stage_valid[0] <= issue_fire;
      if (issue_start) issue_busy <= 1'b1;
      else if (issue_fire && issue_left == 9'd1) issue_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_key     <= next_key;
      issue_iv      <= next_iv;
      issue_counter <= 9'd1;
      issue_left    <= next_blocks;
    end else begin
      if (issue_gap)  issue_counter <= issue_counter + 9'd1;
      if (issue_fire) issue_left    <= issue_left - 9'd1;
    end
  end

  // The counter block goes out in halves, the nonce first, the counter in the gap cycle. The
  // first flag is loaded in every cycle, without the issue enable, because the first stage
  // samples it only with a valid half.
  always_ff @(posedge clk) begin
    stage_first[0] <= issue_j0;
    stage_half[0] <= issue_gap ? {issue_counter[7:0], 7'd0, issue_counter[8], 16'd0, issue_iv[95:64]}
                               : issue_iv[63:0];
  end

  assign stage_key[0] = issue_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_outstanding <= '0;
      j0_outstanding <= '0;
    end else begin
      ks_outstanding <= ks_outstanding + {5'd0, issue_fire && !issue_j0, 1'b0} - 7'(ks_pop) - 7'(ks_skip);
      j0_outstanding <= j0_outstanding + FRAME_BITS'(issue_fire && issue_j0) - FRAME_BITS'(tag_load);
    end
  end

  // AES rounds
  for (genvar r = 1; r <= 14; r++) begin : g_round
    aes_round #(.ROUND(r), .SBOX_RAM(SBOX_RAM[r])) round (
      .clk, .rst,
      .in_valid(stage_valid[r-1]), .in_first(stage_first[r-1]),
      .in_half(stage_half[r-1]), .in_key(stage_key[r-1]),
      .out_valid(stage_valid[r]), .out_first(stage_first[r]),
      .out_half(stage_half[r]), .out_key(stage_key[r])
    );
  end

  // Keystream words and tag masks. The last stage leaves its own round key for us to add.
  logic [127:0] j0_mask;
  logic [63:0]  keystream, cipher_half, j0_low;
  // the issue side keeps its own count of the keystream words
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   ks_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FRAME_BITS-1:0] j0_count;
  logic         cipher_high, cipher_first, ks_valid;

  always_ff @(posedge clk) begin
    if (rst) cipher_high <= 1'b0;
    else     cipher_high <= stage_valid[14];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[14]) cipher_first <= stage_first[14];
    if (stage_valid[14] && stage_first[14]) j0_low <= cipher_half;
  end

  assign cipher_half = stage_half[14] ^ (cipher_high ? stage_key[14][127:64] : stage_key[14][63:0]);

  gcm_bram_fifo #(.WIDTH(64), .DEPTH(KS_WORDS)) keystream_fifo (
    .clk, .rst, .push(stage_valid[14] ? !stage_first[14] : cipher_high && !cipher_first),
    .push_data(cipher_half), .pop(ks_pop), .skip(ks_skip), .head(keystream), .head_valid(ks_valid),
    .count(ks_count)
  );

  gcm_fifo #(.WIDTH(128), .DEPTH(FRAMES)) j0_fifo (
    .clk, .rst, .push(cipher_high && cipher_first), .push_data({cipher_half, j0_low}),
    .pop(tag_load), .skip(1'b0), .head(j0_mask), .count(j0_count)
  );

  // Payload in. The frame being taken is held in registers, with its last-word flag ready
  // a cycle ahead, to keep the shape FIFO read off the data paths.
  logic [63:0]  delayed;
  logic [6:0]   delay_count;
  logic         delay_push, delay_pop, delayed_valid;
  logic [8:0]   in_word;
  logic         in_active, in_empty, in_last, in_next;
  // the input side needs the last word's byte count only when it hashes its input
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  in_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] hash_data;
  logic         hash_push, hash_store, hash_direct, hash_pop, hash_room, hash_empty;
  logic [4:0]   hash_count;
  logic [127:0] hash_head;

  // One hash block may be on its way into the FIFO. Room is registered from the next count, to
  // keep the compare off the load paths.
  always_ff @(posedge clk) begin
    if (rst) hash_room <= 1'b0;
    else     hash_room <= hash_count + 5'(hash_store) - 5'(hash_pop) < 5'(HASH_BLOCKS - 1);
  end

  assign in_ready = live && in_active && !in_empty && delay_count < 7'(DELAY_WORDS) &&
                    (!DECRYPT || hash_room);
  assign delay_push = in_valid && in_ready;
  assign in_next = !in_active || (delay_push && in_last) || in_empty;
  assign in_frame_done = in_next && in_frames != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_active <= 1'b0;
      in_word   <= '0;
    end else begin
      if (in_next) in_active <= in_frames != '0;
      if (delay_push) in_word <= in_last ? 9'd0 : in_word + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_frame_done) begin
      in_empty <= in_shape[12];
      in_frame <= in_shape[11:0];
      in_last  <= in_shape[11:3] == 9'd0;
    end else if (delay_push) begin
      in_last <= in_word + 9'd1 == in_frame[11:3];
    end
  end

  gcm_bram_fifo #(.WIDTH(64), .DEPTH(DELAY_WORDS)) delay_line (
    .clk, .rst, .push(delay_push), .push_data(in_data),
    .pop(delay_pop), .skip(1'b0), .head(delayed), .head_valid(delayed_valid), .count(delay_count)
  );

  // Payload out, organised like the input side
  logic [8:0]  out_word;
  logic        out_active, out_empty, out_last, out_next_frame;
  logic [11:0] out_frame;
  logic        out_load, out_is_last, out_zero_skip, out_held, out_room;
  logic [63:0] out_next, out_mask;
  logic [FRAME_BITS-1:0] out_done;

  assign out_mask = out_last ? byte_mask(out_frame[2:0]) : '1;
  assign out_next = (delayed ^ keystream) & out_mask;
  assign out_load = out_active && !out_empty && delayed_valid && ks_valid && out_room &&
                    (DECRYPT || hash_room);
  assign delay_pop = out_load;
  assign out_valid = out_held && live;
  // a frame that ends on the first half of a block drops the second half with its last word
  assign ks_pop  = out_load;
  assign ks_skip = out_load && out_last && !out_word[0];

  // zero-length frames pass only behind the previous frame's last word
  assign out_zero_skip = out_active && out_empty && !out_held;
  assign out_next_frame = !out_active || (out_load && out_last) || out_zero_skip;
  assign out_frame_pop = out_next_frame && out_frames != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_active <= 1'b0;
      out_word   <= '0;
    end else begin
      if (out_next_frame) out_active <= out_frames != '0;
      if (out_load) out_word <= out_last ? 9'd0 : out_word + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_frame_pop) begin
      out_empty <= out_shape[12];
      out_frame <= out_shape[11:0];
      out_last  <= out_shape[11:3] == 9'd0;
    end else if (out_load) begin
      out_last <= out_word + 9'd1 == out_frame[11:3];
    end
  end

  // The words leave through a two-entry buffer, so that the far out_ready stays off the
  // delay line, the keystream FIFO and the data enables.
  gcm_skid #(.WIDTH(65)) out_buffer (
    .clk, .rst, .push(out_load), .push_data({out_last, out_next}), .room(out_room),
    .valid(out_held), .ready(out_ready), .head({out_is_last, out_data})
  );

  // Ciphertext words for GHASH, registered once and paired into blocks
  logic        word_valid, word_odd, word_last;
  logic [63:0] word_data, hash_low;

  always_ff @(posedge clk) begin
    if (rst) word_valid <= 1'b0;
    else     word_valid <= DECRYPT ? delay_push : out_load;
  end

  if (DECRYPT) begin : g_hash_input
    always_ff @(posedge clk) begin
      word_odd   <= in_word[0];
      word_last  <= in_last;
      word_data  <= in_data & (in_last ? byte_mask(in_frame[2:0]) : '1);
    end
  end else begin : g_hash_output
    always_ff @(posedge clk) begin
      word_odd   <= out_word[0];
      word_last  <= out_last;
      word_data  <= out_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && !word_odd) hash_low <= word_data;
  end

  assign hash_push = word_valid && (word_odd || word_last);
  assign hash_data = word_odd ? {word_data, hash_low} : {64'h0, word_data};

  // A block that finds the FIFO empty goes straight to the GHASH feed, a cycle earlier, because
  // the tag waits for it.
  assign hash_store = hash_push && !hash_direct;
  assign hash_empty = hash_count == 5'd0;

  gcm_fifo #(.WIDTH(128), .DEPTH(HASH_BLOCKS)) hash_fifo (
    .clk, .rst, .push(hash_store), .push_data(hash_data),
    .pop(hash_pop), .skip(1'b0), .head(hash_head), .count(hash_count)
  );

  // GHASH block sequence: three AAD blocks, the ciphertext, the length block
  localparam logic [2:0] SEQ_AAD0 = 3'd0, SEQ_AAD1 = 3'd1, SEQ_AAD2 = 3'd2, SEQ_DATA = 3'd3,
                         SEQ_LENGTH = 3'd4;

  logic [127:0] work_h;
  logic [311:0] work_aad;
  logic [12:0]  work_length;

  assign {work_h, work_aad, work_length} = pend_word[GH_PENDING];
  logic [2:0]   work_step;
  logic [8:0]   work_left;

  logic         feed_valid, feed_ready, feed_last, feed_load;
  logic [127:0] feed_data, feed_h, feed_h_square, feed_next;
  logic [1:0]   s_outstanding;
  logic         feed_can;

  assign work_load = !work_valid && pend_valid[GH_PENDING-1];

  always_comb begin
    feed_can  = 1'b0;
    feed_next = '0;
    case (work_step)
      SEQ_AAD0: begin feed_can = 1'b1; feed_next = work_aad[127:0]; end
      SEQ_AAD1: begin feed_can = 1'b1; feed_next = work_aad[255:128]; end
      SEQ_AAD2: begin feed_can = 1'b1; feed_next = {72'h0, work_aad[311:256]}; end
      SEQ_DATA: begin feed_can = !hash_empty || hash_push; feed_next = hash_empty ? hash_data : hash_head; end
      default:  begin
        feed_can  = s_outstanding != 2'd2;
        feed_next = {big_endian({48'h0, work_length, 3'b000}), big_endian(AAD_BITS)};
      end
    endcase
  end

  assign feed_load = work_valid && !feed_valid && feed_can;
  assign work_done = feed_load && work_step == SEQ_LENGTH;
  assign hash_pop    = feed_load && work_step == SEQ_DATA && !hash_empty;
  assign hash_direct = feed_load && work_step == SEQ_DATA && hash_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      if (work_load) work_valid <= 1'b1;
      else if (work_done) work_valid <= 1'b0;
      if (feed_load) feed_valid <= 1'b1;
      else if (feed_ready) feed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (work_load) begin
      work_left   <= 9'((pend_word[GH_PENDING-1][12:0] + 13'd15) >> 4);
      work_step   <= SEQ_AAD0;
    end else if (feed_load) begin
      case (work_step)
        SEQ_AAD2: work_step <= (work_left == 9'd0) ? SEQ_LENGTH : SEQ_DATA;
        SEQ_DATA: begin
          work_left <= work_left - 9'd1;
          if (work_left == 9'd1) work_step <= SEQ_LENGTH;
        end
        default:  work_step <= work_step + 3'd1;
      endcase
    end
    if (!feed_valid) feed_last <= work_step == SEQ_LENGTH;
  end

  // The feed registers load in every cycle that the feed is empty, each group of 32 bits from
  // its own copy of the empty flag, so that feed_load and the hash FIFO state behind it reach
  // only the control and not the 384 enables.
  logic [383:0] feed_word, feed_word_next;

  assign feed_word_next = {gf_square(work_h), work_h, feed_next};
  assign {feed_h_square, feed_h, feed_data} = feed_word;

  for (genvar g = 0; g < 12; g++) begin : g_feed_group
    logic empty;

    (* keep *) always_ff @(posedge clk) begin
      if (rst)             empty <= 1'b1;
      else if (feed_load)  empty <= 1'b0;
      else if (feed_ready) empty <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (empty) feed_word[32*g +: 32] <= feed_word_next[32*g +: 32];
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (reset_seen && !rst && empty == feed_valid) $error("gcm_core: feed group %0d empty flag out of step", g);
    end
`endif
  end

  logic         hash_done;
  logic [127:0] hash_result, hash_sum;
  logic [1:0]   s_count;

  ghash_core ghash (
    .clk, .rst,
    .blk_valid(feed_valid), .blk_ready(feed_ready), .blk_data(feed_data),
    .blk_h(feed_h), .blk_h_square(feed_h_square), .blk_last(feed_last),
    .res_valid(hash_done), .res_data(hash_result)
  );

  // A hash sum that finds the FIFO empty may go to the tag in the cycle it is done
  logic         sum_waiting, sum_valid;
  logic [127:0] sum_next;

  assign sum_waiting = s_count != 2'd0;
  assign sum_valid = sum_waiting || hash_done;
  assign sum_next = sum_waiting ? hash_sum : hash_result;

  gcm_fifo #(.WIDTH(128), .DEPTH(2)) sum_fifo (
    .clk, .rst, .push(hash_done && (sum_waiting || !tag_load)), .push_data(hash_result),
    .pop(tag_load && sum_waiting), .skip(1'b0), .head(hash_sum), .count(s_count)
  );

  // Tag after the frame's last word has been taken
  logic out_frame_end, tag_held, tag_room, tag_release;
  assign tag_valid = tag_held && live;

  assign out_frame_end = (out_held && out_ready && out_is_last) || out_zero_skip;
  assign tag_load = tag_room && sum_valid && j0_count != '0 && out_done != '0 && tag_release;

  // When opening, the tag leaves exactly 13 cycles after the frame's last input word, a little
  // later than the longest path through GHASH, because the hash slot phase otherwise moves it by
  // up to two cycles.
  localparam int RELEASE_DELAY = 11;

  if (DECRYPT) begin : g_fixed_latency
    logic [RELEASE_DELAY-1:0] release_line;
    logic [FRAME_BITS-1:0]    release_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        release_line  <= '0;
        release_count <= '0;
      end else begin
        release_line  <= {release_line[RELEASE_DELAY-2:0], (delay_push && in_last) || (in_active && in_empty)};
        release_count <= release_count + FRAME_BITS'(release_line[RELEASE_DELAY-1]) - FRAME_BITS'(tag_load);
      end
    end

    assign tag_release = release_count != '0;
  end else begin : g_measured_latency
    assign tag_release = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_outstanding <= '0;
      out_done      <= '0;
    end else begin
      s_outstanding <= s_outstanding + 2'(feed_load && work_step == SEQ_LENGTH) - 2'(tag_load);
      out_done      <= out_done + FRAME_BITS'(out_frame_end) - FRAME_BITS'(tag_load);
    end
  end

  // tags leave through a buffer like the words, to keep tag_ready off the FIFO pops
  gcm_skid #(.WIDTH(128)) tag_buffer (
    .clk, .rst, .push(tag_load), .push_data(j0_mask ^ sum_next), .room(tag_room),
    .valid(tag_held), .ready(tag_ready), .head(tag)
  );

endmodule
