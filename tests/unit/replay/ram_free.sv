// ram_sdp for the equivalence proof: no storage, and the read data is left undriven, which the
// proof script makes a free value in every cycle
module ram_sdp #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter bit OUTREG = 0,
  parameter bit NO_RW_CHECK = 0,
  parameter logic [WIDTH-1:0] ZERO_BITS = '0,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             re,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] free_data;

  assign rdata = free_data;

endmodule
