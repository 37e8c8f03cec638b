// Distributed RAM of the ECP5 slice, 16 words of 4 bits, for the gate-level runs
`timescale 1ps/1ps
module TRELLIS_DPR16X4 #(
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE",
  parameter [63:0] INITVAL = 64'h0
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  reg [3:0] mem [0:15];

  // Yosys leaves INITVAL unknown for a memory without an initial value. We
  // take the bitstream to hold zero there, and POWER_UP_UNKNOWN keeps the
  // unknowns.
  integer bit_index;
  initial begin
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
`ifdef POWER_UP_UNKNOWN
      mem[bit_index / 4][bit_index % 4] = INITVAL[bit_index];
`else
      mem[bit_index / 4][bit_index % 4] = INITVAL[bit_index] === 1'b1;
`endif
  end

  wire clock = WCKMUX == "INV" ? ~WCK : WCK;
  wire write = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? ~WRE : WRE;

  always @(posedge clock)
    if (write) mem[WAD] <= DI;

  assign DO = mem[RAD];
endmodule
