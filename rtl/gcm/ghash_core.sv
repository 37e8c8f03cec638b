// GHASH in two accumulators, one block every two cycles.
// Blocks alternate between two accumulators. A block is added to its accumulator and multiplied
// by H^2, or by H if it is its frame's last, and the frame's hash is the sum of both accumulators
// after that. One 64 x 128 multiplier serves both, a digit a cycle, the lower half of the operand
// first, with a register after the third LUT level of its product tree, so that each accumulator
// closes its loop in four cycles.
module ghash_core (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic [127:0] blk_h,
  input  logic [127:0] blk_h_square,
  input  logic         blk_last,

  output logic         res_valid,
  output logic [127:0] res_data
);

  // bit k is the coefficient of x^k; GCM puts x^0 in the top bit of byte 0
  function automatic logic [127:0] to_poly(logic [127:0] bytes);
    logic [127:0] p;
    for (int k = 0; k < 128; k++) p[k] = bytes[8*(k/8) + 7 - k%8];
    return p;
  endfunction

  // x^128 = x^7 + x^2 + x + 1
  function automatic logic [127:0] reduce(logic [190:0] c);
    logic [127:0] r;
    r = c[127:0];
    for (int k = 128; k < 191; k++)
      if (c[k]) r = r ^ (128'h87 << (k - 128));
    return r;
  endfunction

  function automatic logic [127:0] times_x64(logic [127:0] v);
    logic [127:0] r;
    r = {v[63:0], 64'h0};
    for (int k = 0; k < 64; k++)
      if (v[64 + k]) r = r ^ (128'h87 << k);
    return r;
  endfunction

  // The digit is held eight times, copy q serving operand bits 16q to 16q + 15, and the operand
  // four times, copy p serving digit bits 16p to 16p + 15, so that no net drives more than 32
  // AND terms. Four digit copies would be enough on paper, but synthesis duplicates a few of the
  // single-term pairs and takes those nets to 34 loads. Both are loaded from registers a cycle
  // ahead, so the copies cost the loop nothing.
  localparam int DIGIT_COPIES   = 8;
  localparam int OPERAND_COPIES = 4;

  logic         phase, take;
  logic         next_acc, used0, used1, feed0, feed1;

  // slot in the tree (first digit) and in its last stage
  logic         first_valid, first_acc, first_last, first_other;
  logic         final_valid, final_acc, final_last, final_other;

  logic [63:0]  digit [DIGIT_COPIES];
  logic [127:0] operand [OPERAND_COPIES];
  logic [127:0] h_poly, square_poly, block, sum, multiplier, multiplier_x64;
  logic [127:0] acc0, acc1, other, partial, next_sum, operand_next;
  logic [63:0]  high_half, digit_next;
  logic [190:0] product;

  assign h_poly      = to_poly(blk_h);
  assign square_poly = to_poly(blk_h_square);
  assign block       = to_poly(blk_data);

  // A block is taken in the second cycle of a slot and enters the tree in the next one.
  assign blk_ready = phase;
  assign take      = phase && blk_valid;

  always_ff @(posedge clk) begin
    if (rst) phase <= 1'b0;
    else     phase <= !phase;
  end

  // The accumulators alternate across frames too, so a frame starts in the accumulator that its
  // predecessor's last block did not use. Each starts the frame from zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_acc <= 1'b0;
      used0    <= 1'b0;
      used1    <= 1'b0;
      feed0    <= 1'b0;
      feed1    <= 1'b0;
    end else if (take) begin
      next_acc <= !next_acc;
      used0 <= !blk_last && (used0 || !next_acc);
      used1 <= !blk_last && (used1 || next_acc);
      feed0 <= !blk_last && next_acc && used0;
      feed1 <= !blk_last && !next_acc && used1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      final_valid <= 1'b0;
      res_valid   <= 1'b0;
    end else begin
      res_valid <= !phase && final_valid && final_last;
      if (phase) begin
        first_valid <= take;
        final_valid <= first_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      first_acc   <= next_acc;
      first_last  <= blk_last;
      first_other <= next_acc ? used0 : used1;
      final_acc   <= first_acc;
      final_last  <= first_last;
      final_other <= first_other;
    end
  end

  // Operand and multiplier inputs. The lower digit meets H^2, or H for a frame's last block,
  // and the upper digit the same times x^64.
  assign sum = ({128{feed0}} & acc0) ^ ({128{feed1}} & acc1) ^ block;
  assign digit_next = phase ? sum[63:0] : high_half;
  assign multiplier = blk_last ? h_poly : square_poly;
  assign operand_next = phase ? multiplier : multiplier_x64;

  always_ff @(posedge clk) begin
    if (phase) begin
      high_half      <= sum[127:64];
      multiplier_x64 <= times_x64(multiplier);
    end
  end

  for (genvar q = 0; q < DIGIT_COPIES; q++) begin : g_digit_copy
    logic [63:0] copy;
    (* keep *) always_ff @(posedge clk) copy <= digit_next;
    assign digit[q] = copy;
  end

  for (genvar p = 0; p < OPERAND_COPIES; p++) begin : g_operand_copy
    logic [127:0] copy;
    (* keep *) always_ff @(posedge clk) copy <= operand_next;
    assign operand[p] = copy;
  end

  // Product tree. Each level is a kept net (two AND terms per LUT, then four and four), because
  // synthesis otherwise maps the 64 terms of a bit six levels deep. The third level is registered.
  for (genvar k = 0; k < 191; k++) begin : g_product
    localparam int FIRST = (k > 127) ? k - 127 : 0;
    localparam int LAST  = (k < 63) ? k : 63;
    localparam int PAIRS = (LAST - FIRST + 2) / 2;
    localparam int QUADS = (PAIRS + 3) / 4;
    localparam int TOPS  = (QUADS + 3) / 4;

    (* keep *) logic [PAIRS-1:0] pairs;
    (* keep *) logic [QUADS-1:0] quads;
    (* keep *) logic [TOPS-1:0]  tops;
    logic [TOPS-1:0] tops_q;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      localparam int I0 = FIRST + 2*p;
      localparam int I1 = I0 + 1;
      logic term0, term1;
      assign term0 = digit[(k - I0) / (128 / DIGIT_COPIES)][I0] &
                     operand[I0 / (64 / OPERAND_COPIES)][k - I0];
      if (I1 <= LAST) begin : g_second
        assign term1 = digit[(k - I1) / (128 / DIGIT_COPIES)][I1] &
                       operand[I1 / (64 / OPERAND_COPIES)][k - I1];
      end else begin : g_single
        assign term1 = 1'b0;
      end
      assign pairs[p] = term0 ^ term1;
    end

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      assign quads[q] = ^4'(pairs >> (4*q));
    end
    for (genvar r = 0; r < TOPS; r++) begin : g_top
      assign tops[r] = ^4'(quads >> (4*r));
    end

    always_ff @(posedge clk) tops_q <= tops;
    assign product[k] = ^tops_q;
  end

  // The lower digit's product is reduced in the first cycle after the tree, and the upper
  // digit's is added to it in the second, which writes the accumulator.
  assign next_sum = partial ^ reduce(product);
  assign other = (final_acc ? acc0 : acc1) & {128{final_other}};

  always_ff @(posedge clk) begin
    if (phase) partial <= reduce(product);
    if (!phase && final_valid) begin
      if (final_acc) acc1 <= next_sum;
      else           acc0 <= next_sum;
    end
  end

  // the frame's hash, in byte order
  logic [127:0] result;

  always_ff @(posedge clk) begin
    if (!phase && final_valid && final_last) result <= next_sum ^ other;
  end

  assign res_data = to_poly(result);

`ifndef SYNTHESIS
  // No block enters an accumulator whose previous product is still in the tree.
  logic [1:0] acc_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_busy <= '0;
    end else begin
      if (take && acc_busy[next_acc])
        $fatal(1, "ghash_core: block entered accumulator %0d while its product is in the tree", next_acc);
      if (take) acc_busy[next_acc] <= 1'b1;
      if (!phase && final_valid) acc_busy[final_acc] <= 1'b0;
    end
  end
`endif

endmodule
