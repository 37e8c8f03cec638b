// GHASH accumulator, X = (X ^ B) * H over GF(2^128), one block every two cycles.
// The product is digit-serial: the upper 64 coefficients of X ^ B are multiplied by x^64 * H in
// the first cycle and the lower ones by H in the second, and only the upper half of the sum is
// reduced on the loop path, the lower half during the next cycle. A slot without a block
// multiplies by one, so X holds. In the slot after a last block the finished product goes to
// the result registers while the digits start again from the new block alone, so frames
// follow each other without an empty slot. Blocks are taken only in the second cycle of a
// slot (blk_ready high), and blk_data must be zero while blk_valid is low, so that no gate on
// the loop path waits for the handshake. The result is valid for one cycle, three cycles after
// the last block, and holds until the next frame's result.
module ghash_core (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic [127:0] blk_h,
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
  function automatic logic [127:0] reduce(logic [191:0] c);
    logic [127:0] r;
    r = c[127:0];
    for (int k = 128; k < 192; k++)
      if (c[k]) r = r ^ (128'h87 << (k - 128));
    return r;
  endfunction

  // lower half of the reduction of {overflow, upper half, low}
  function automatic logic [63:0] fold_low(logic [62:0] over, logic [63:0] low);
    logic [127:0] r;
    r = {64'h0, low};
    for (int k = 0; k < 63; k++)
      if (over[k]) r = r ^ (128'h87 << k);
    return r[63:0];
  endfunction

  localparam logic [127:0] ONE = 128'h1;
  localparam logic [127:0] X64 = 128'h1 << 64;

  // Each digit bit meets 128 bits of H and each bit of H 64 digit bits, which is too much fanout
  // for the loop path and too much wire for the router. The digit is held four times, copy q
  // serving H bits 32q to 32q + 31, and H four times, copy p serving digit bits 16p to
  // 16p + 15. Synthesis must not merge the copies. (Eight copies of H routed worse on the full
  // device, eight of the digit load the loop.)
  localparam int DIGIT_COPIES = 4;
  localparam int H_COPIES     = 4;

  logic         phase;
  logic [63:0]  digit [DIGIT_COPIES];
  logic [127:0] h_copy [H_COPIES];
  logic [63:0]  low_sum;
  logic [62:0]  overflow;
  logic [127:0] h_load, h_next;
  logic [190:0] partial;
  logic         last_pending, product_enable;
  logic [63:0]  result_low, result_high;
  logic [62:0]  result_overflow;

  logic [63:0]  high_next, low_folded, digit_next, low_plain;
  logic [127:0] h_poly, block;
  logic [190:0] product;
  logic [62:0]  overflow_plain;
  logic         take;

  // LUT4 tables, INIT[{D, C, B, A}]: (C & (A ^ B)) ^ D and (C & ~(A ^ B)) ^ D
  localparam logic [15:0] DIGIT_PLAIN  = 16'h9F60;
  localparam logic [15:0] DIGIT_FOLDED = 16'h6F90;

  // the digit input is (product_enable & tree) ^ select, so the tree ends in one LUT
  (* keep *) logic [127:64] early;
  (* keep *) logic [69:64]  late;
  (* keep *) logic [63:0]   select;

  assign blk_ready = phase;
  assign take = blk_ready && blk_valid;
  assign h_poly = to_poly(blk_h);
  // block is used only in the second cycle of a slot, where it is the taken block or zero
  assign block = to_poly(blk_data);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && !blk_valid && blk_data !== 128'h0)
      $fatal(1, "ghash_core: blk_data not zero while blk_valid is low");
`endif

  // The product of the digit and H is written out as XOR trees with kept nets at each level,
  // two AND terms per LUT, then four and four, because synthesis otherwise mapped the 64 terms
  // of a bit six levels deep. The last level and the digit mux then fit in two more LUTs.
  for (genvar k = 0; k < 191; k++) begin : g_product
    localparam int FIRST = (k > 127) ? k - 127 : 0;
    localparam int LAST  = (k < 63) ? k : 63;
    localparam int PAIRS = (LAST - FIRST + 2) / 2;
    localparam int QUADS = (PAIRS + 3) / 4;
    localparam int TOPS  = (QUADS + 3) / 4;

    (* keep *) logic [PAIRS-1:0] pairs;
    (* keep *) logic [QUADS-1:0] quads;
    (* keep *) logic [TOPS-1:0]  tops;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      localparam int I0 = FIRST + 2*p;
      localparam int I1 = I0 + 1;
      logic term0, term1;
      assign term0 = digit[(k - I0) / (128 / DIGIT_COPIES)][I0] & h_copy[I0 / (64 / H_COPIES)][k - I0];
      if (I1 <= LAST) begin : g_second
        assign term1 = digit[(k - I1) / (128 / DIGIT_COPIES)][I1] & h_copy[I1 / (64 / H_COPIES)][k - I1];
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
    assign product[k] = ^tops;

    // The digit bit is one LUT4 after the tops, or for the six bits with a folded term a LUT5 of
    // two LUT4 and the slice's PFUMX, with the folded term on the mux. Left to itself synthesis
    // takes the product bit, which it builds anyway, as an input, one LUT level more on the loop.
    if (k >= 64 && k < 70) begin : g_digit_fold
`ifdef SYNTHESIS
      logic plain, folded;
      (* keep *) LUT4 #(.INIT(DIGIT_PLAIN)) u_plain (
        .A(tops[0]), .B(tops[1]), .C(product_enable), .D(select[k - 64]), .Z(plain));
      (* keep *) LUT4 #(.INIT(DIGIT_FOLDED)) u_folded (
        .A(tops[0]), .B(tops[1]), .C(product_enable), .D(select[k - 64]), .Z(folded));
      (* keep *) PFUMX u_mux (.ALUT(folded), .BLUT(plain), .C0(late[k]), .Z(digit_next[k - 64]));
`else
      assign digit_next[k - 64] = (product_enable & (tops[0] ^ tops[1] ^ late[k])) ^ select[k - 64];
`endif
    end else if (k >= 70 && k < 128) begin : g_digit
`ifdef SYNTHESIS
      (* keep *) LUT4 #(.INIT(DIGIT_PLAIN)) u_digit (
        .A(tops[0]), .B(tops[1]), .C(product_enable), .D(select[k - 64]), .Z(digit_next[k - 64]));
`else
      assign digit_next[k - 64] = (product_enable & (tops[0] ^ tops[1])) ^ select[k - 64];
`endif
    end
  end

  // Upper half of the reduced sum of partial and product. Only bits 190 to 185 reach it through
  // x^128 = x^7 + x^2 + x + 1, and those product bits have few terms, so they join the last level
  // in one kept net.

  for (genvar k = 64; k < 128; k++) begin : g_high
    if (k == 64) begin : g_fold_two
      assign early[k] = partial[k] ^ block[k] ^ partial[k + 121] ^ partial[k + 126];
      assign late[k]  = product[k + 121] ^ product[k + 126];
    end else if (k < 70) begin : g_fold_one
      assign early[k] = partial[k] ^ block[k] ^ partial[k + 121];
      assign late[k]  = product[k + 121];
    end else begin : g_no_fold
      assign early[k] = partial[k] ^ block[k];
    end
  end

  assign high_next = {product[127:70] ^ early[127:70], product[69:64] ^ early[69:64] ^ late};
  assign low_folded = fold_low(overflow, low_sum);
  assign low_plain = partial[63:0] ^ product[63:0];
  assign overflow_plain = partial[190:128] ^ product[190:128];

  // upper digit from the sum, from the new block alone after a last block, or the folded lower half
  assign select = !phase ? low_folded : last_pending ? block[127:64] : early[127:64];

  // H for the upper digit in the first cycle of a slot, H for the lower one in the second
  assign h_load = !phase ? h_next : take ? reduce({h_poly, 64'h0}) : X64;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= 1'b0;
      low_sum      <= '0;
      overflow     <= '0;
      h_next       <= ONE;
      last_pending   <= 1'b0;
      product_enable <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      phase          <= !phase;
      res_valid      <= phase && last_pending;
      product_enable <= !phase && !last_pending;
      if (phase) begin
        low_sum  <= (last_pending ? 64'h0 : low_plain) ^ block[63:0];
        overflow <= last_pending ? 63'h0 : overflow_plain;
        h_next   <= take ? h_poly : ONE;
        last_pending   <= take && blk_last;
      end
    end
  end

  for (genvar p = 0; p < H_COPIES; p++) begin : g_h_copy
    logic [127:0] copy;
    (* keep *) always_ff @(posedge clk) begin
      if (rst) copy <= X64;
      else     copy <= h_load;
    end
    assign h_copy[p] = copy;
  end

  // the finished product of the last block, taken in the slot after it
  always_ff @(posedge clk) begin
    if (phase && last_pending) begin
      result_high     <= high_next ^ block[127:64];
      result_low      <= low_plain;
      result_overflow <= overflow_plain;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) partial <= product;
  end

  for (genvar q = 0; q < DIGIT_COPIES; q++) begin : g_digit_copy
    logic [63:0] copy;
    (* keep *) always_ff @(posedge clk) begin
      if (rst) copy <= '0;
      else     copy <= digit_next;
    end
    assign digit[q] = copy;
  end

  // result back in byte order, with its lower half folded
  logic [63:0] result_folded;
  assign result_folded = fold_low(result_overflow, result_low);

  always_comb
    for (int k = 0; k < 128; k++)
      res_data[8*(k/8) + 7 - k%8] = (k < 64) ? result_folded[k] : result_high[k-64];

endmodule

`ifdef SYNTHESIS
// Yosys replaces this declaration with its own PFUMX cell (LUT4 is declared in aes_sbox.sv).
(* blackbox *)
module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
endmodule
`endif
