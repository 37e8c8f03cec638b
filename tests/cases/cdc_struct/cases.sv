// Small designs for flow/cdc_struct_selftest.sh, one per CASE
module cases #(
  parameter int CASE = 0
) (
  input  logic       ref_clk,
  input  logic       host_tx_clk,
  input  logic       enable,
  input  logic [2:0] step,
  output logic [3:0] seen
);

  logic core_clk, core_lock, gated_clk, eclk, sclk;

  EHXPLLL #(.CLKI_DIV(4), .CLKFB_DIV(15), .CLKOP_DIV(8)) u_core_pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .CLKOP(core_clk), .LOCK(core_lock)
  );

  ECLKSYNCB u_eclk (.ECLKI(host_tx_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF u_divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  assign gated_clk = core_clk & enable;

  case_link #(.CASE(CASE)) u_host_link (
    .core_clk (CASE == 3 ? gated_clk : core_clk), .core_lock, .tx_sclk(sclk), .ref_clk, .step, .seen
  );

endmodule

module case_link #(
  parameter int CASE = 0
) (
  input  logic       core_clk,
  input  logic       core_lock,
  input  logic       tx_sclk,
  input  logic       ref_clk,
  input  logic [2:0] step,
  output logic [3:0] seen
);

  logic [2:0] state;
  logic       req_hold;
  logic [2:0] count;
  logic [2:0] count_gray;
  logic       flag;
  logic       ref_flag;
  logic       tx_rst;

  // core side
  always_ff @(posedge core_clk) begin
    state <= step;
    count <= count + 3'd1;
    flag  <= step[0];
  end

  if (CASE == 1) begin : g_decoded
    assign req_hold = (state != 3'd0) && (state != 3'd5);
  end else begin : g_registered
    always_ff @(posedge core_clk) req_hold <= (state != 3'd0) && (state != 3'd5);
  end

  if (CASE == 2) begin : g_binary
    assign count_gray = count ^ (count >> 1);
  end else begin : g_gray
    always_ff @(posedge core_clk) count_gray <= count ^ (count >> 1);
  end

  always_ff @(posedge ref_clk) ref_flag <= step[1];

  // receive side
  case_peer u_tx_flush_peer (.clk(tx_sclk), .req_hold, .held(seen[0]));

  case_fifo u_tx_fifo (.rd_clk(tx_sclk), .wr_ptr_gray(count_gray), .parity(seen[1]));

  if (CASE == 4) begin : g_bare
    logic taken;
    always_ff @(posedge tx_sclk) taken <= flag;
    assign seen[2] = taken;
  end else begin : g_none
    assign seen[2] = 1'b0;
  end

  reset_sync u_tx_reset (.clk(tx_sclk), .rst_in(CASE == 5 ? ref_flag || !core_lock : ref_flag), .rst(tx_rst));
  assign seen[3] = tx_rst;

endmodule

module case_peer (
  input  logic clk,
  input  logic req_hold,
  output logic held
);

  sync_bit u_hold (.clk(clk), .arst(1'b0), .d(req_hold), .q(held));

endmodule

module case_fifo (
  input  logic       rd_clk,
  input  logic [2:0] wr_ptr_gray,
  output logic       parity
);

  logic [2:0] wr_ptr_gray_sync;

  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_bit u_wr_ptr (.clk(rd_clk), .arst(1'b0), .d(wr_ptr_gray[i]), .q(wr_ptr_gray_sync[i]));
  end

  assign parity = ^wr_ptr_gray_sync;

endmodule
