// ghash_core with SPLIT_FANOUT 1 against 0: shared inputs, outputs equal on every cycle
module ghash_split_miter (
  input logic         clk,
  input logic         rst,
  input logic         blk_valid,
  input logic [127:0] blk_data,
  input logic [127:0] blk_h,
  input logic [127:0] blk_h_square,
  input logic         blk_last
);

  logic         single_ready, split_ready, single_valid, split_valid;
  logic [127:0] single_data, split_data;

  ghash_core #(.SPLIT_FANOUT(1'b0)) single (
    .clk, .rst, .blk_valid, .blk_ready(single_ready), .blk_data, .blk_h, .blk_h_square, .blk_last,
    .res_valid(single_valid), .res_data(single_data)
  );

  ghash_core #(.SPLIT_FANOUT(1'b1)) split (
    .clk, .rst, .blk_valid, .blk_ready(split_ready), .blk_data, .blk_h, .blk_h_square, .blk_last,
    .res_valid(split_valid), .res_data(split_data)
  );

  // Registers that both forms hold, and each copy of the split form against the term that it
  // stands for
  logic [15:0]  pairs;
  logic [6:0]   copies;
  logic [190:0] products;

  assign pairs = {
    single.phase == split.phase,
    {single.next_acc, single.used0, single.used1, single.feed0, single.feed1} ==
      {split.next_acc, split.used0, split.used1, split.feed0, split.feed1},
    {single.first_valid, single.first_acc, single.first_last, single.first_other} ==
      {split.first_valid, split.first_acc, split.first_last, split.first_other},
    {single.final_valid, single.final_acc, single.final_last, single.final_other} ==
      {split.final_valid, split.final_acc, split.final_last, split.final_other},
    single.res_valid == split.res_valid,
    single.high_half == split.high_half,
    single.multiplier_x64 == split.multiplier_x64,
    single.partial == split.partial,
    single.acc0 == split.acc0,
    single.acc1 == split.acc1,
    single.result == split.result,
    {single.g_digit_copy[0].copy, single.g_digit_copy[1].copy, single.g_digit_copy[2].copy,
     single.g_digit_copy[3].copy} ==
      {split.g_digit_copy[0].copy, split.g_digit_copy[1].copy, split.g_digit_copy[2].copy,
       split.g_digit_copy[3].copy},
    {single.g_digit_copy[4].copy, single.g_digit_copy[5].copy, single.g_digit_copy[6].copy,
     single.g_digit_copy[7].copy} ==
      {split.g_digit_copy[4].copy, split.g_digit_copy[5].copy, split.g_digit_copy[6].copy,
       split.g_digit_copy[7].copy},
    {single.g_operand_copy[0].copy, single.g_operand_copy[1].copy} ==
      {split.g_operand_copy[0].copy, split.g_operand_copy[1].copy},
    {single.g_operand_copy[2].copy, single.g_operand_copy[3].copy} ==
      {split.g_operand_copy[2].copy, split.g_operand_copy[3].copy},
    &products
  };

  for (genvar k = 0; k < 191; k++) begin : g_product
    assign products[k] = single.g_product[k].tops_q == split.g_product[k].tops_q;
  end

  assign copies = {
    split.g_split.phase_copy == {16{split.phase}},
    split.g_split.write0 == {4{!split.phase && split.final_valid && !split.final_acc}},
    split.g_split.write1 == {4{!split.phase && split.final_valid && split.final_acc}},
    split.g_split.write_result == {4{!split.phase && split.final_valid && split.final_last}},
    {split.g_split.feed0_copy, split.g_split.feed1_copy} == {{4{split.feed0}}, {4{split.feed1}}},
    split.g_split.final_acc_copy == {4{split.final_acc}},
    split.g_split.final_other_copy == {4{split.final_other}}
  };

  // Both forms come up in one state, with every copy equal to its master, as every flip-flop
  // of the device takes its configuration value, and the first cycle is a reset.
  logic start = 1'b1;
  always_ff @(posedge clk) start <= 1'b0;

  always_comb begin
    if (start) begin
      assume (rst);
      assume (&pairs);
      assume (&copies);
    end
  end

  always_comb begin
    assert (single_ready == split_ready);
    assert (single_valid == split_valid);
    assert (single_data == split_data);
  end

endmodule
