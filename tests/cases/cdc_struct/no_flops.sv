// Logic only, for the check's empty-netlist failure
module no_flops (
  input  logic [3:0] a,
  output logic       y
);

  assign y = ^a;

endmodule
