// Banks of plain flip-flops that tests/gate/flop_banks.py groups a netlist's flip-flops into
`timescale 1ps/1ps
module gate_flops #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] INIT = {WIDTH{1'bx}}
) (
  input                  clock,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);
  initial q = INIT;

  always @(posedge clock) q <= d;
endmodule

module gate_flops_async #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] INIT = {WIDTH{1'bx}},
  parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
  input                  clock,
  input                  reset,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);
  initial q = INIT;

  always @(posedge clock, posedge reset)
    if (reset) q <= RESET;
    else q <= d;
endmodule
