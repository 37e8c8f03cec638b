// ghash_core with its LUT4 and PFUMX instances against the same file as plain RTL, cycle by cycle,
// on random blocks, frame lengths, H values and gaps
module tb;
  logic clk = 0, rst = 1;
  logic blk_valid = 0, blk_last = 0;
  logic [127:0] blk_data = 0, blk_h = 0;
  logic g_ready, n_ready, g_res_valid, n_res_valid;
  logic [127:0] g_res, n_res;
  int errors = 0, checks = 0, results = 0;
  always #5 clk = ~clk;
  ghash_rtl g (.clk, .rst, .blk_valid, .blk_ready(g_ready), .blk_data, .blk_h, .blk_last,
    .res_valid(g_res_valid), .res_data(g_res));
  ghash_core n (.clk, .rst, .blk_valid, .blk_ready(n_ready), .blk_data, .blk_h, .blk_last,
    .res_valid(n_res_valid), .res_data(n_res));
  int blocks;
  logic [127:0] h;
  initial begin
    repeat (3) @(posedge clk);
    rst <= 0;
    for (int frame = 0; frame < 160; frame++) begin
      blocks = 1 + $urandom_range(0, frame % 4 == 0 ? 40 : 6);
      h = {$urandom, $urandom, $urandom, $urandom};
      if (frame % 7 == 0) h = 128'h1 << $urandom_range(0, 127);
      for (int b = 0; b < blocks; b++) begin
        blk_valid <= 1;
        blk_h <= h;
        blk_last <= (b == blocks - 1);
        blk_data <= {$urandom, $urandom, $urandom, $urandom};
        @(posedge clk);
        while (!g_ready) @(posedge clk);
        blk_valid <= 0;
        blk_data <= 0;
        blk_last <= 0;
        if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 5)) @(posedge clk);
      end
    end
    repeat (20) @(posedge clk);
    $display("%s ghash_core gate against RTL: %0d checks, %0d results, %0d errors",
             errors == 0 && checks > 0 && results > 150 ? "PASS" : "FAIL", checks, results, errors);
    $finish;
  end
  always @(negedge clk) if (!rst) begin
    checks++;
    if (g_res_valid) results++;
    if ({g_ready, g_res_valid, g_res} !== {n_ready, n_res_valid, n_res}) begin
      errors++;
      if (errors < 5) $display("mismatch at %0t: %b %b %h / %b %b %h", $time, g_ready, g_res_valid, g_res,
                               n_ready, n_res_valid, n_res);
    end
  end
endmodule
