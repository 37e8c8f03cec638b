// Logic S-box, both input bases, on every input byte against the S-box of FIPS 197
`timescale 1ns/1ps
module sbox_tb;

  function automatic logic [7:0] gf256_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] p;
    p = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return p;
  endfunction

  // FIPS 197, 5.1.1: the inverse, found here by search, then the affine map
  function automatic logic [7:0] reference(logic [7:0] a);
    logic [7:0] inverse, b;
    inverse = '0;
    for (int i = 1; i < 256; i++) begin
      b = 8'(i);
      if (gf256_mul(a, b) == 8'h01) inverse = b;
    end
    return inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]} ^
           {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
  endfunction

  logic [7:0] standard_in, tower_in, standard_out, tower_out;

`ifdef GATE
  sbox_gate_standard standard (.in(standard_in), .out(standard_out));
  sbox_gate_tower    tower    (.in(tower_in),    .out(tower_out));
  localparam string LEVEL = "gate";
`else
  aes_sbox #(.TOWER_INPUT(0)) standard (.in(standard_in), .out(standard_out));
  aes_sbox #(.TOWER_INPUT(1)) tower    (.in(tower_in),    .out(tower_out));
  localparam string LEVEL = "rtl";
`endif

  // entries of FIPS 197 figure 7, which anchor the computed table
  logic [7:0] anchor_in  [8] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h53, 8'hca, 8'hf0, 8'hff};
  logic [7:0] anchor_out [8] = '{8'h63, 8'h7c, 8'h77, 8'hca, 8'hed, 8'h74, 8'h8c, 8'h16};

  initial begin
    int anchor_errors, standard_errors, tower_errors;
    logic [7:0] want;
    anchor_errors = 0;
    standard_errors = 0;
    tower_errors = 0;

    for (int i = 0; i < 8; i++)
      if (reference(anchor_in[i]) !== anchor_out[i]) begin
        $display("ERROR reference S(%02h) = %02h, FIPS 197 gives %02h", anchor_in[i],
                 reference(anchor_in[i]), anchor_out[i]);
        anchor_errors++;
      end

    for (int i = 0; i < 256; i++) begin
      standard_in = 8'(i);
      tower_in = aes_pkg::to_tower(8'(i));
      want = reference(8'(i));
      #1;
      if (standard_out !== want) begin
        if (standard_errors < 4)
          $display("ERROR standard input %02h gives %02h, expected %02h", standard_in, standard_out, want);
        standard_errors++;
      end
      if (tower_out !== want) begin
        if (tower_errors < 4)
          $display("ERROR tower input %02h (byte %02h) gives %02h, expected %02h", tower_in, standard_in,
                   tower_out, want);
        tower_errors++;
      end
    end

    if (anchor_errors == 0 && standard_errors == 0)
      $display("PASS sbox_logic_%s_standard: 256 inputs", LEVEL);
    else
      $display("FAIL sbox_logic_%s_standard: %0d of 256 inputs wrong, %0d reference errors", LEVEL,
               standard_errors, anchor_errors);
    if (anchor_errors == 0 && tower_errors == 0)
      $display("PASS sbox_logic_%s_tower: 256 inputs", LEVEL);
    else
      $display("FAIL sbox_logic_%s_tower: %0d of 256 inputs wrong, %0d reference errors", LEVEL,
               tower_errors, anchor_errors);
    $finish;
  end

endmodule
