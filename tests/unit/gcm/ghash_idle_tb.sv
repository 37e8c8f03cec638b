// ghash_core's check on its input contract: a non-zero blk_data while blk_valid is low must stop
// the simulation
module tb;
  logic clk = 0, rst = 1;
  logic ready, res_valid;
  logic [127:0] res;
  always #5 clk = ~clk;
  ghash_rtl g (.clk, .rst, .blk_valid(1'b0), .blk_ready(ready), .blk_data(128'h1), .blk_h(128'h0),
    .blk_last(1'b0), .res_valid, .res_data(res));
  initial begin
    repeat (3) @(posedge clk);
    rst <= 0;
    repeat (10) @(posedge clk);
    $display("NOT STOPPED ghash_core accepted non-zero blk_data while blk_valid was low");
    $finish;
  end
endmodule
