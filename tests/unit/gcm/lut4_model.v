// ECP5 LUT4 for the RTL-level netlists of round_lut_check.sh, output INIT[{D, C, B, A}]
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, B, C, D, output Z);
  assign Z = INIT[{D, C, B, A}];
endmodule
