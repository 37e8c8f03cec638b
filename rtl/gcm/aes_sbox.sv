// aes_sbox is written by flow/gen_sbox.py, aes_sbox_rom below it by hand

// AES S-box as a fixed network of 4-input LUTs (TOWER_INPUT=0 64 LUT4 in 7 levels, TOWER_INPUT=1 64 LUT4 in 6 levels).
// ABC mapped each variant from the inverse in a tower field GF((2^4)^2), GF(16) modulo
// x^4 + x + 1, followed by the affine map. The standard-basis variant uses y^2 + y + 8
// internally and the tower-basis one the field of aes_pkg::to_tower. Synthesis takes the
// LUT4 instances as they are and simulation reads the same tables, so the gate-level check
// of the netlist covers both.
module aes_sbox #(
  parameter bit TOWER_INPUT = 0
) (
  input  logic [7:0] in,
  output logic [7:0] out
);

  function automatic logic lut4(logic [15:0] table_bits, logic [3:0] select);
    return table_bits[select];
  endfunction

  if (TOWER_INPUT) begin : g_tower_input
    logic [63:0] node;

`ifdef SYNTHESIS
    (* keep *) LUT4 #(.INIT(16'h8777)) lut_0 (.A(in[2]), .B(in[7]), .C(in[3]), .D(in[6]), .Z(node[0]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_1 (.A(in[0]), .B(in[3]), .C(in[5]), .D(1'b0), .Z(node[1]));
    (* keep *) LUT4 #(.INIT(16'ha9fc)) lut_2 (.A(in[2]), .B(in[3]), .C(in[4]), .D(in[5]), .Z(node[2]));
    (* keep *) LUT4 #(.INIT(16'ha9fc)) lut_3 (.A(in[1]), .B(in[2]), .C(in[6]), .D(in[7]), .Z(node[3]));
    (* keep *) LUT4 #(.INIT(16'hd222)) lut_4 (.A(in[0]), .B(in[4]), .C(in[3]), .D(in[5]), .Z(node[4]));
    (* keep *) LUT4 #(.INIT(16'hc095)) lut_5 (.A(in[1]), .B(in[2]), .C(in[4]), .D(in[5]), .Z(node[5]));
    (* keep *) LUT4 #(.INIT(16'h9caf)) lut_6 (.A(in[0]), .B(in[7]), .C(in[6]), .D(in[3]), .Z(node[6]));
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_7 (.A(in[0]), .B(in[1]), .C(1'b0), .D(1'b0), .Z(node[7]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_8 (.A(in[0]), .B(in[4]), .C(1'b0), .D(1'b0), .Z(node[8]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_9 (.A(in[2]), .B(in[3]), .C(in[6]), .D(1'b0), .Z(node[9]));
    (* keep *) LUT4 #(.INIT(16'h9669)) lut_10 (.A(in[0]), .B(in[5]), .C(in[6]), .D(in[7]), .Z(node[10]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_11 (.A(node[7]), .B(in[5]), .C(1'b0), .D(1'b0), .Z(node[11]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_12 (.A(in[3]), .B(in[6]), .C(in[7]), .D(1'b0), .Z(node[12]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_13 (.A(in[1]), .B(in[2]), .C(1'b0), .D(1'b0), .Z(node[13]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_14 (.A(in[4]), .B(in[5]), .C(1'b0), .D(1'b0), .Z(node[14]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_15 (.A(in[0]), .B(in[3]), .C(in[7]), .D(1'b0), .Z(node[15]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_16 (.A(in[1]), .B(in[3]), .C(1'b0), .D(1'b0), .Z(node[16]));
    (* keep *) LUT4 #(.INIT(16'h9669)) lut_17 (.A(node[8]), .B(node[13]), .C(in[5]), .D(in[6]), .Z(node[17]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_18 (.A(node[12]), .B(node[13]), .C(in[5]), .D(1'b0), .Z(node[18]));
    (* keep *) LUT4 #(.INIT(16'h53ac)) lut_19 (.A(in[7]), .B(in[4]), .C(in[1]), .D(node[0]), .Z(node[19]));
    (* keep *) LUT4 #(.INIT(16'hd728)) lut_20 (.A(in[7]), .B(in[0]), .C(in[3]), .D(node[2]), .Z(node[20]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_21 (.A(node[3]), .B(node[4]), .C(1'b0), .D(1'b0), .Z(node[21]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_22 (.A(node[0]), .B(node[5]), .C(node[6]), .D(1'b0), .Z(node[22]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_23 (.A(node[7]), .B(in[2]), .C(1'b0), .D(1'b0), .Z(node[23]));
    (* keep *) LUT4 #(.INIT(16'h9669)) lut_24 (.A(node[8]), .B(in[1]), .C(in[6]), .D(in[7]), .Z(node[24]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_25 (.A(node[8]), .B(node[9]), .C(in[1]), .D(1'b0), .Z(node[25]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_26 (.A(node[13]), .B(in[3]), .C(in[4]), .D(1'b0), .Z(node[26]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_27 (.A(node[23]), .B(in[3]), .C(in[7]), .D(1'b0), .Z(node[27]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_28 (.A(node[23]), .B(in[6]), .C(1'b0), .D(1'b0), .Z(node[28]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_29 (.A(node[8]), .B(node[16]), .C(in[7]), .D(1'b0), .Z(node[29]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_30 (.A(node[23]), .B(node[12]), .C(node[14]), .D(1'b0), .Z(node[30]));
    (* keep *) LUT4 #(.INIT(16'h4bb4)) lut_31 (.A(in[6]), .B(in[2]), .C(node[19]), .D(node[1]), .Z(node[31]));
    (* keep *) LUT4 #(.INIT(16'hb4b4)) lut_32 (.A(in[1]), .B(in[6]), .C(node[20]), .D(1'b0), .Z(node[32]));
    (* keep *) LUT4 #(.INIT(16'h2dd1)) lut_33 (.A(node[31]), .B(node[21]), .C(node[32]), .D(node[22]), .Z(node[33]));
    (* keep *) LUT4 #(.INIT(16'h6b1c)) lut_34 (.A(node[22]), .B(node[31]), .C(node[32]), .D(node[21]), .Z(node[34]));
    (* keep *) LUT4 #(.INIT(16'h9ca3)) lut_35 (.A(node[21]), .B(node[31]), .C(node[32]), .D(node[22]), .Z(node[35]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_36 (.A(in[2]), .B(in[5]), .C(in[6]), .D(node[35]), .Z(node[36]));
    (* keep *) LUT4 #(.INIT(16'hc6f5)) lut_37 (.A(node[33]), .B(node[11]), .C(node[12]), .D(node[34]), .Z(node[37]));
    (* keep *) LUT4 #(.INIT(16'h8888)) lut_38 (.A(node[33]), .B(node[27]), .C(1'b0), .D(1'b0), .Z(node[38]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_39 (.A(node[11]), .B(in[7]), .C(node[33]), .D(1'b0), .Z(node[39]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_40 (.A(node[27]), .B(node[14]), .C(node[34]), .D(1'b0), .Z(node[40]));
    (* keep *) LUT4 #(.INIT(16'h6900)) lut_41 (.A(node[8]), .B(in[6]), .C(in[7]), .D(node[35]), .Z(node[41]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_42 (.A(node[13]), .B(in[5]), .C(node[33]), .D(1'b0), .Z(node[42]));
    (* keep *) LUT4 #(.INIT(16'h5f63)) lut_43 (.A(node[7]), .B(node[34]), .C(node[33]), .D(node[13]), .Z(node[43]));
    (* keep *) LUT4 #(.INIT(16'h8777)) lut_44 (.A(node[33]), .B(in[4]), .C(node[35]), .D(in[7]), .Z(node[44]));
    (* keep *) LUT4 #(.INIT(16'h2ddd)) lut_45 (.A(node[33]), .B(node[17]), .C(node[34]), .D(node[18]), .Z(node[45]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_46 (.A(node[11]), .B(in[4]), .C(node[35]), .D(1'b0), .Z(node[46]));
    (* keep *) LUT4 #(.INIT(16'hd389)) lut_47 (.A(node[31]), .B(node[32]), .C(node[21]), .D(node[22]), .Z(node[47]));
    (* keep *) LUT4 #(.INIT(16'h7877)) lut_48 (.A(node[33]), .B(node[24]), .C(node[25]), .D(node[34]), .Z(node[48]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_49 (.A(node[8]), .B(in[7]), .C(node[47]), .D(1'b0), .Z(node[49]));
    (* keep *) LUT4 #(.INIT(16'h306a)) lut_50 (.A(node[47]), .B(node[11]), .C(node[34]), .D(node[26]), .Z(node[50]));
    (* keep *) LUT4 #(.INIT(16'h6060)) lut_51 (.A(node[28]), .B(in[4]), .C(node[47]), .D(1'b0), .Z(node[51]));
    (* keep *) LUT4 #(.INIT(16'h2ddd)) lut_52 (.A(node[47]), .B(node[9]), .C(node[34]), .D(node[15]), .Z(node[52]));
    (* keep *) LUT4 #(.INIT(16'h5f63)) lut_53 (.A(in[0]), .B(node[35]), .C(node[47]), .D(node[16]), .Z(node[53]));
    (* keep *) LUT4 #(.INIT(16'hc09a)) lut_54 (.A(node[47]), .B(in[6]), .C(node[34]), .D(node[14]), .Z(node[54]));
    (* keep *) LUT4 #(.INIT(16'h7887)) lut_55 (.A(node[47]), .B(node[30]), .C(node[45]), .D(node[46]), .Z(node[55]));
    (* keep *) LUT4 #(.INIT(16'h6900)) lut_56 (.A(node[23]), .B(in[5]), .C(in[7]), .D(node[47]), .Z(node[56]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_57 (.A(node[49]), .B(node[36]), .C(node[37]), .D(1'b0), .Z(node[57]));
    (* keep *) LUT4 #(.INIT(16'h8778)) lut_58 (.A(node[35]), .B(node[28]), .C(node[50]), .D(node[38]), .Z(node[58]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_59 (.A(node[39]), .B(node[40]), .C(node[41]), .D(node[51]), .Z(node[59]));
    (* keep *) LUT4 #(.INIT(16'h7887)) lut_60 (.A(node[35]), .B(node[29]), .C(node[42]), .D(node[52]), .Z(node[60]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_61 (.A(node[53]), .B(node[43]), .C(1'b0), .D(1'b0), .Z(node[61]));
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_62 (.A(node[54]), .B(node[44]), .C(1'b0), .D(1'b0), .Z(node[62]));
    (* keep *) LUT4 #(.INIT(16'h4bb4)) lut_63 (.A(node[10]), .B(node[35]), .C(node[56]), .D(node[48]), .Z(node[63]));
`else
    assign node[0] = lut4(16'h8777, {in[6], in[3], in[7], in[2]});
    assign node[1] = lut4(16'h9090, {1'b0, in[5], in[3], in[0]});
    assign node[2] = lut4(16'ha9fc, {in[5], in[4], in[3], in[2]});
    assign node[3] = lut4(16'ha9fc, {in[7], in[6], in[2], in[1]});
    assign node[4] = lut4(16'hd222, {in[5], in[3], in[4], in[0]});
    assign node[5] = lut4(16'hc095, {in[5], in[4], in[2], in[1]});
    assign node[6] = lut4(16'h9caf, {in[3], in[6], in[7], in[0]});
    assign node[7] = lut4(16'h6666, {1'b0, 1'b0, in[1], in[0]});
    assign node[8] = lut4(16'h9999, {1'b0, 1'b0, in[4], in[0]});
    assign node[9] = lut4(16'h6969, {1'b0, in[6], in[3], in[2]});
    assign node[10] = lut4(16'h9669, {in[7], in[6], in[5], in[0]});
    assign node[11] = lut4(16'h9999, {1'b0, 1'b0, in[5], node[7]});
    assign node[12] = lut4(16'h6969, {1'b0, in[7], in[6], in[3]});
    assign node[13] = lut4(16'h9999, {1'b0, 1'b0, in[2], in[1]});
    assign node[14] = lut4(16'h9999, {1'b0, 1'b0, in[5], in[4]});
    assign node[15] = lut4(16'h9696, {1'b0, in[7], in[3], in[0]});
    assign node[16] = lut4(16'h9999, {1'b0, 1'b0, in[3], in[1]});
    assign node[17] = lut4(16'h9669, {in[6], in[5], node[13], node[8]});
    assign node[18] = lut4(16'h9696, {1'b0, in[5], node[13], node[12]});
    assign node[19] = lut4(16'h53ac, {node[0], in[1], in[4], in[7]});
    assign node[20] = lut4(16'hd728, {node[2], in[3], in[0], in[7]});
    assign node[21] = lut4(16'h9999, {1'b0, 1'b0, node[4], node[3]});
    assign node[22] = lut4(16'h6969, {1'b0, node[6], node[5], node[0]});
    assign node[23] = lut4(16'h9999, {1'b0, 1'b0, in[2], node[7]});
    assign node[24] = lut4(16'h9669, {in[7], in[6], in[1], node[8]});
    assign node[25] = lut4(16'h6969, {1'b0, in[1], node[9], node[8]});
    assign node[26] = lut4(16'h9696, {1'b0, in[4], in[3], node[13]});
    assign node[27] = lut4(16'h6969, {1'b0, in[7], in[3], node[23]});
    assign node[28] = lut4(16'h9999, {1'b0, 1'b0, in[6], node[23]});
    assign node[29] = lut4(16'h9696, {1'b0, in[7], node[16], node[8]});
    assign node[30] = lut4(16'h6969, {1'b0, node[14], node[12], node[23]});
    assign node[31] = lut4(16'h4bb4, {node[1], node[19], in[2], in[6]});
    assign node[32] = lut4(16'hb4b4, {1'b0, node[20], in[6], in[1]});
    assign node[33] = lut4(16'h2dd1, {node[22], node[32], node[21], node[31]});
    assign node[34] = lut4(16'h6b1c, {node[21], node[32], node[31], node[22]});
    assign node[35] = lut4(16'h9ca3, {node[22], node[32], node[31], node[21]});
    assign node[36] = lut4(16'h9600, {node[35], in[6], in[5], in[2]});
    assign node[37] = lut4(16'hc6f5, {node[34], node[12], node[11], node[33]});
    assign node[38] = lut4(16'h8888, {1'b0, 1'b0, node[27], node[33]});
    assign node[39] = lut4(16'h9090, {1'b0, node[33], in[7], node[11]});
    assign node[40] = lut4(16'h9090, {1'b0, node[34], node[14], node[27]});
    assign node[41] = lut4(16'h6900, {node[35], in[7], in[6], node[8]});
    assign node[42] = lut4(16'h9090, {1'b0, node[33], in[5], node[13]});
    assign node[43] = lut4(16'h5f63, {node[13], node[33], node[34], node[7]});
    assign node[44] = lut4(16'h8777, {in[7], node[35], in[4], node[33]});
    assign node[45] = lut4(16'h2ddd, {node[18], node[34], node[17], node[33]});
    assign node[46] = lut4(16'h9090, {1'b0, node[35], in[4], node[11]});
    assign node[47] = lut4(16'hd389, {node[22], node[21], node[32], node[31]});
    assign node[48] = lut4(16'h7877, {node[34], node[25], node[24], node[33]});
    assign node[49] = lut4(16'h9090, {1'b0, node[47], in[7], node[8]});
    assign node[50] = lut4(16'h306a, {node[26], node[34], node[11], node[47]});
    assign node[51] = lut4(16'h6060, {1'b0, node[47], in[4], node[28]});
    assign node[52] = lut4(16'h2ddd, {node[15], node[34], node[9], node[47]});
    assign node[53] = lut4(16'h5f63, {node[16], node[47], node[35], in[0]});
    assign node[54] = lut4(16'hc09a, {node[14], node[34], in[6], node[47]});
    assign node[55] = lut4(16'h7887, {node[46], node[45], node[30], node[47]});
    assign node[56] = lut4(16'h6900, {node[47], in[7], in[5], node[23]});
    assign node[57] = lut4(16'h9696, {1'b0, node[37], node[36], node[49]});
    assign node[58] = lut4(16'h8778, {node[38], node[50], node[28], node[35]});
    assign node[59] = lut4(16'h6996, {node[51], node[41], node[40], node[39]});
    assign node[60] = lut4(16'h7887, {node[52], node[42], node[29], node[35]});
    assign node[61] = lut4(16'h9999, {1'b0, 1'b0, node[43], node[53]});
    assign node[62] = lut4(16'h6666, {1'b0, 1'b0, node[44], node[54]});
    assign node[63] = lut4(16'h4bb4, {node[48], node[56], node[35], node[10]});
`endif

    assign out = {node[55], node[62], node[61], node[60], node[59], node[58], node[57], node[63]};

  end else begin : g_standard_input
    logic [63:0] node;

`ifdef SYNTHESIS
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_0 (.A(in[2]), .B(in[3]), .C(1'b0), .D(1'b0), .Z(node[0]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_1 (.A(in[2]), .B(in[6]), .C(in[7]), .D(1'b0), .Z(node[1]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_2 (.A(in[0]), .B(in[2]), .C(in[3]), .D(in[5]), .Z(node[2]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_3 (.A(in[5]), .B(in[7]), .C(1'b0), .D(1'b0), .Z(node[3]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_4 (.A(in[1]), .B(in[4]), .C(in[5]), .D(in[6]), .Z(node[4]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_5 (.A(in[1]), .B(in[2]), .C(in[3]), .D(in[7]), .Z(node[5]));
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_6 (.A(node[0]), .B(node[3]), .C(1'b0), .D(1'b0), .Z(node[6]));
    (* keep *) LUT4 #(.INIT(16'h635f)) lut_7 (.A(node[2]), .B(node[3]), .C(node[4]), .D(node[1]), .Z(node[7]));
    (* keep *) LUT4 #(.INIT(16'h1111)) lut_8 (.A(node[6]), .B(node[2]), .C(1'b0), .D(1'b0), .Z(node[8]));
    (* keep *) LUT4 #(.INIT(16'hc09a)) lut_9 (.A(node[5]), .B(node[0]), .C(node[1]), .D(node[3]), .Z(node[9]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_10 (.A(in[4]), .B(in[6]), .C(in[7]), .D(1'b0), .Z(node[10]));
    (* keep *) LUT4 #(.INIT(16'h827d)) lut_11 (.A(node[2]), .B(node[0]), .C(node[10]), .D(node[9]), .Z(node[11]));
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_12 (.A(in[0]), .B(in[1]), .C(1'b0), .D(1'b0), .Z(node[12]));
    (* keep *) LUT4 #(.INIT(16'h9696)) lut_13 (.A(node[0]), .B(in[0]), .C(in[6]), .D(1'b0), .Z(node[13]));
    (* keep *) LUT4 #(.INIT(16'h9669)) lut_14 (.A(in[1]), .B(in[3]), .C(in[4]), .D(in[6]), .Z(node[14]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_15 (.A(node[3]), .B(in[6]), .C(1'b0), .D(1'b0), .Z(node[15]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_16 (.A(node[6]), .B(in[1]), .C(in[4]), .D(1'b0), .Z(node[16]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_17 (.A(in[1]), .B(in[2]), .C(in[5]), .D(in[6]), .Z(node[17]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_18 (.A(node[3]), .B(in[0]), .C(in[3]), .D(in[4]), .Z(node[18]));
    (* keep *) LUT4 #(.INIT(16'h9999)) lut_19 (.A(node[1]), .B(in[5]), .C(1'b0), .D(1'b0), .Z(node[19]));
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_20 (.A(node[6]), .B(node[4]), .C(1'b0), .D(1'b0), .Z(node[20]));
    (* keep *) LUT4 #(.INIT(16'h6666)) lut_21 (.A(node[0]), .B(in[4]), .C(1'b0), .D(1'b0), .Z(node[21]));
    (* keep *) LUT4 #(.INIT(16'h0ac9)) lut_22 (.A(node[2]), .B(node[0]), .C(node[3]), .D(in[4]), .Z(node[22]));
    (* keep *) LUT4 #(.INIT(16'h6ff9)) lut_23 (.A(node[21]), .B(in[5]), .C(in[6]), .D(in[7]), .Z(node[23]));
    (* keep *) LUT4 #(.INIT(16'h65f3)) lut_24 (.A(node[1]), .B(node[3]), .C(node[21]), .D(node[4]), .Z(node[24]));
    (* keep *) LUT4 #(.INIT(16'h6060)) lut_25 (.A(node[0]), .B(node[10]), .C(node[5]), .D(1'b0), .Z(node[25]));
    (* keep *) LUT4 #(.INIT(16'heb14)) lut_26 (.A(node[4]), .B(node[21]), .C(node[3]), .D(node[11]), .Z(node[26]));
    (* keep *) LUT4 #(.INIT(16'h6969)) lut_27 (.A(node[15]), .B(in[1]), .C(in[3]), .D(1'b0), .Z(node[27]));
    (* keep *) LUT4 #(.INIT(16'h1441)) lut_28 (.A(node[1]), .B(node[21]), .C(in[5]), .D(in[6]), .Z(node[28]));
    (* keep *) LUT4 #(.INIT(16'h4bb4)) lut_29 (.A(node[5]), .B(node[6]), .C(node[23]), .D(node[7]), .Z(node[29]));
    (* keep *) LUT4 #(.INIT(16'h9669)) lut_30 (.A(node[24]), .B(node[8]), .C(node[9]), .D(node[25]), .Z(node[30]));
    (* keep *) LUT4 #(.INIT(16'hb44b)) lut_31 (.A(node[5]), .B(node[4]), .C(node[28]), .D(node[22]), .Z(node[31]));
    (* keep *) LUT4 #(.INIT(16'h536c)) lut_32 (.A(node[26]), .B(node[29]), .C(node[31]), .D(node[30]), .Z(node[32]));
    (* keep *) LUT4 #(.INIT(16'h65c3)) lut_33 (.A(node[30]), .B(node[29]), .C(node[31]), .D(node[26]), .Z(node[33]));
    (* keep *) LUT4 #(.INIT(16'h63ca)) lut_34 (.A(node[29]), .B(node[31]), .C(node[26]), .D(node[30]), .Z(node[34]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_35 (.A(node[12]), .B(in[2]), .C(in[5]), .D(node[33]), .Z(node[35]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_36 (.A(node[12]), .B(in[2]), .C(in[5]), .D(node[32]), .Z(node[36]));
    (* keep *) LUT4 #(.INIT(16'h9ca0)) lut_37 (.A(in[6]), .B(node[33]), .C(node[32]), .D(node[16]), .Z(node[37]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_38 (.A(in[2]), .B(in[5]), .C(in[6]), .D(node[32]), .Z(node[38]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_39 (.A(node[10]), .B(in[0]), .C(in[5]), .D(node[33]), .Z(node[39]));
    (* keep *) LUT4 #(.INIT(16'h1414)) lut_40 (.A(node[34]), .B(node[10]), .C(node[12]), .D(1'b0), .Z(node[40]));
    (* keep *) LUT4 #(.INIT(16'h6060)) lut_41 (.A(in[0]), .B(in[6]), .C(node[33]), .D(1'b0), .Z(node[41]));
    (* keep *) LUT4 #(.INIT(16'ha930)) lut_42 (.A(node[32]), .B(node[34]), .C(in[1]), .D(node[10]), .Z(node[42]));
    (* keep *) LUT4 #(.INIT(16'h6900)) lut_43 (.A(node[21]), .B(node[3]), .C(node[12]), .D(node[33]), .Z(node[43]));
    (* keep *) LUT4 #(.INIT(16'h6060)) lut_44 (.A(node[10]), .B(in[0]), .C(node[32]), .D(1'b0), .Z(node[44]));
    (* keep *) LUT4 #(.INIT(16'h1414)) lut_45 (.A(node[34]), .B(node[12]), .C(in[2]), .D(1'b0), .Z(node[45]));
    (* keep *) LUT4 #(.INIT(16'h2c97)) lut_46 (.A(node[29]), .B(node[30]), .C(node[31]), .D(node[26]), .Z(node[46]));
    (* keep *) LUT4 #(.INIT(16'h9090)) lut_47 (.A(node[21]), .B(node[3]), .C(node[33]), .D(1'b0), .Z(node[47]));
    (* keep *) LUT4 #(.INIT(16'h7877)) lut_48 (.A(node[46]), .B(node[13]), .C(node[14]), .D(node[32]), .Z(node[48]));
    (* keep *) LUT4 #(.INIT(16'h78dd)) lut_49 (.A(node[46]), .B(node[14]), .C(node[34]), .D(node[13]), .Z(node[49]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_50 (.A(node[12]), .B(in[4]), .C(in[6]), .D(node[46]), .Z(node[50]));
    (* keep *) LUT4 #(.INIT(16'h6060)) lut_51 (.A(node[21]), .B(in[0]), .C(node[46]), .D(1'b0), .Z(node[51]));
    (* keep *) LUT4 #(.INIT(16'h7778)) lut_52 (.A(node[46]), .B(node[15]), .C(node[34]), .D(node[18]), .Z(node[52]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_53 (.A(node[21]), .B(in[5]), .C(in[6]), .D(node[46]), .Z(node[53]));
    (* keep *) LUT4 #(.INIT(16'h9600)) lut_54 (.A(in[1]), .B(in[2]), .C(in[7]), .D(node[46]), .Z(node[54]));
    (* keep *) LUT4 #(.INIT(16'h8777)) lut_55 (.A(node[46]), .B(node[2]), .C(node[32]), .D(node[5]), .Z(node[55]));
    (* keep *) LUT4 #(.INIT(16'h1ee1)) lut_56 (.A(node[34]), .B(node[27]), .C(node[35]), .D(node[48]), .Z(node[56]));
    (* keep *) LUT4 #(.INIT(16'hb44b)) lut_57 (.A(node[27]), .B(node[33]), .C(node[49]), .D(node[36]), .Z(node[57]));
    (* keep *) LUT4 #(.INIT(16'h4bb4)) lut_58 (.A(node[34]), .B(node[17]), .C(node[37]), .D(node[50]), .Z(node[58]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_59 (.A(node[51]), .B(node[38]), .C(node[39]), .D(node[40]), .Z(node[59]));
    (* keep *) LUT4 #(.INIT(16'h4bb4)) lut_60 (.A(node[19]), .B(node[32]), .C(node[41]), .D(node[52]), .Z(node[60]));
    (* keep *) LUT4 #(.INIT(16'hb44b)) lut_61 (.A(node[20]), .B(node[33]), .C(node[42]), .D(node[53]), .Z(node[61]));
    (* keep *) LUT4 #(.INIT(16'h6996)) lut_62 (.A(node[43]), .B(node[44]), .C(node[45]), .D(node[54]), .Z(node[62]));
    (* keep *) LUT4 #(.INIT(16'h4bb4)) lut_63 (.A(node[34]), .B(node[1]), .C(node[55]), .D(node[47]), .Z(node[63]));
`else
    assign node[0] = lut4(16'h6666, {1'b0, 1'b0, in[3], in[2]});
    assign node[1] = lut4(16'h9696, {1'b0, in[7], in[6], in[2]});
    assign node[2] = lut4(16'h6996, {in[5], in[3], in[2], in[0]});
    assign node[3] = lut4(16'h9999, {1'b0, 1'b0, in[7], in[5]});
    assign node[4] = lut4(16'h6996, {in[6], in[5], in[4], in[1]});
    assign node[5] = lut4(16'h6996, {in[7], in[3], in[2], in[1]});
    assign node[6] = lut4(16'h6666, {1'b0, 1'b0, node[3], node[0]});
    assign node[7] = lut4(16'h635f, {node[1], node[4], node[3], node[2]});
    assign node[8] = lut4(16'h1111, {1'b0, 1'b0, node[2], node[6]});
    assign node[9] = lut4(16'hc09a, {node[3], node[1], node[0], node[5]});
    assign node[10] = lut4(16'h9696, {1'b0, in[7], in[6], in[4]});
    assign node[11] = lut4(16'h827d, {node[9], node[10], node[0], node[2]});
    assign node[12] = lut4(16'h6666, {1'b0, 1'b0, in[1], in[0]});
    assign node[13] = lut4(16'h9696, {1'b0, in[6], in[0], node[0]});
    assign node[14] = lut4(16'h9669, {in[6], in[4], in[3], in[1]});
    assign node[15] = lut4(16'h9999, {1'b0, 1'b0, in[6], node[3]});
    assign node[16] = lut4(16'h6969, {1'b0, in[4], in[1], node[6]});
    assign node[17] = lut4(16'h6996, {in[6], in[5], in[2], in[1]});
    assign node[18] = lut4(16'h6996, {in[4], in[3], in[0], node[3]});
    assign node[19] = lut4(16'h9999, {1'b0, 1'b0, in[5], node[1]});
    assign node[20] = lut4(16'h6666, {1'b0, 1'b0, node[4], node[6]});
    assign node[21] = lut4(16'h6666, {1'b0, 1'b0, in[4], node[0]});
    assign node[22] = lut4(16'h0ac9, {in[4], node[3], node[0], node[2]});
    assign node[23] = lut4(16'h6ff9, {in[7], in[6], in[5], node[21]});
    assign node[24] = lut4(16'h65f3, {node[4], node[21], node[3], node[1]});
    assign node[25] = lut4(16'h6060, {1'b0, node[5], node[10], node[0]});
    assign node[26] = lut4(16'heb14, {node[11], node[3], node[21], node[4]});
    assign node[27] = lut4(16'h6969, {1'b0, in[3], in[1], node[15]});
    assign node[28] = lut4(16'h1441, {in[6], in[5], node[21], node[1]});
    assign node[29] = lut4(16'h4bb4, {node[7], node[23], node[6], node[5]});
    assign node[30] = lut4(16'h9669, {node[25], node[9], node[8], node[24]});
    assign node[31] = lut4(16'hb44b, {node[22], node[28], node[4], node[5]});
    assign node[32] = lut4(16'h536c, {node[30], node[31], node[29], node[26]});
    assign node[33] = lut4(16'h65c3, {node[26], node[31], node[29], node[30]});
    assign node[34] = lut4(16'h63ca, {node[30], node[26], node[31], node[29]});
    assign node[35] = lut4(16'h9600, {node[33], in[5], in[2], node[12]});
    assign node[36] = lut4(16'h9600, {node[32], in[5], in[2], node[12]});
    assign node[37] = lut4(16'h9ca0, {node[16], node[32], node[33], in[6]});
    assign node[38] = lut4(16'h9600, {node[32], in[6], in[5], in[2]});
    assign node[39] = lut4(16'h9600, {node[33], in[5], in[0], node[10]});
    assign node[40] = lut4(16'h1414, {1'b0, node[12], node[10], node[34]});
    assign node[41] = lut4(16'h6060, {1'b0, node[33], in[6], in[0]});
    assign node[42] = lut4(16'ha930, {node[10], in[1], node[34], node[32]});
    assign node[43] = lut4(16'h6900, {node[33], node[12], node[3], node[21]});
    assign node[44] = lut4(16'h6060, {1'b0, node[32], in[0], node[10]});
    assign node[45] = lut4(16'h1414, {1'b0, in[2], node[12], node[34]});
    assign node[46] = lut4(16'h2c97, {node[26], node[31], node[30], node[29]});
    assign node[47] = lut4(16'h9090, {1'b0, node[33], node[3], node[21]});
    assign node[48] = lut4(16'h7877, {node[32], node[14], node[13], node[46]});
    assign node[49] = lut4(16'h78dd, {node[13], node[34], node[14], node[46]});
    assign node[50] = lut4(16'h9600, {node[46], in[6], in[4], node[12]});
    assign node[51] = lut4(16'h6060, {1'b0, node[46], in[0], node[21]});
    assign node[52] = lut4(16'h7778, {node[18], node[34], node[15], node[46]});
    assign node[53] = lut4(16'h9600, {node[46], in[6], in[5], node[21]});
    assign node[54] = lut4(16'h9600, {node[46], in[7], in[2], in[1]});
    assign node[55] = lut4(16'h8777, {node[5], node[32], node[2], node[46]});
    assign node[56] = lut4(16'h1ee1, {node[48], node[35], node[27], node[34]});
    assign node[57] = lut4(16'hb44b, {node[36], node[49], node[33], node[27]});
    assign node[58] = lut4(16'h4bb4, {node[50], node[37], node[17], node[34]});
    assign node[59] = lut4(16'h6996, {node[40], node[39], node[38], node[51]});
    assign node[60] = lut4(16'h4bb4, {node[52], node[41], node[32], node[19]});
    assign node[61] = lut4(16'hb44b, {node[53], node[42], node[33], node[20]});
    assign node[62] = lut4(16'h6996, {node[54], node[45], node[44], node[43]});
    assign node[63] = lut4(16'h4bb4, {node[47], node[55], node[1], node[34]});
`endif

    assign out = {node[62], node[61], node[60], node[59], node[58], node[57], node[56], node[63]};

  end

endmodule

`ifdef SYNTHESIS
// Yosys replaces this declaration with its own LUT4 cell, which it keeps as instantiated.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule
`endif

// Two AES S-boxes in one block RAM, one on each port, read synchronously. The address register
// inside the block takes the place of the S-box input register of a logic S-box, so the result
// follows one clock edge after the address with its enable, and holds while the enable is low.
module aes_sbox_rom (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] addr_a,
  input  logic [7:0] addr_b,
  output logic [7:0] data_a,
  output logic [7:0] data_b
);

  function automatic logic [7:0] gf256_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] p, x;
    p = '0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return p;
  endfunction

  // FIPS 197, 5.1.1: the multiplicative inverse (a^254, zero to zero), then the affine map
  function automatic logic [7:0] sbox(logic [7:0] a);
    logic [7:0] inv, square;
    inv = 8'h01;
    square = a;
    for (int i = 0; i < 8; i++) begin
      if (i > 0) inv = gf256_mul(inv, square);
      square = gf256_mul(square, square);
    end
    return inv ^ {inv[6:0], inv[7]} ^ {inv[5:0], inv[7:6]} ^ {inv[4:0], inv[7:5]} ^
           {inv[3:0], inv[7:4]} ^ 8'h63;
  endfunction

  (* rom_style = "block", ram_style = "block" *) logic [7:0] table_rom [256];

  initial for (int i = 0; i < 256; i++) table_rom[i] = sbox(8'(i));

  always_ff @(posedge clk) begin
    if (en) begin
      data_a <= table_rom[addr_a];
      data_b <= table_rom[addr_b];
    end
  end

endmodule
