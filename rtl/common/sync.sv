// Clock-domain crossing cells
module sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic arst,
  input  logic d,
  output logic q
);

  (* keep *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge arst)
    if (arst) chain <= {STAGES{RESET_VALUE}};
    else      chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];

endmodule

// Reset that asserts at once and releases after STAGES clocks
module reset_async #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_in,
  output logic rst
);

  (* keep *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge arst_in)
    if (arst_in) chain <= '1;
    else         chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule

// Reset whose assertion and release both follow the clock, for logic that
// drives memories that must keep their contents
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // starts asserted from configuration, since there is no earlier reset
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) chain <= {chain[STAGES-2:0], rst_in};

  assign rst = chain[STAGES-1];

endmodule

// Reset from active-low levels that have no clock (a pin, a PLL lock). Each
// level has its own two flops, and the reset is their merge, so no logic sits
// in front of a synchronizer.
module reset_sync_n #(
  parameter int INPUTS = 1
) (
  input  logic              clk,
  input  logic [INPUTS-1:0] run,
  output logic              rst
);

  // starts asserted from configuration, since there is no earlier reset
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [INPUTS-1:0] first = '0;
  (* keep *) logic [INPUTS-1:0] second = '0;
  (* keep *) logic              merged = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    first  <= run;
    second <= first;
    merged <= !(&second);
  end

  assign rst = merged;

endmodule

// Pulse in one domain, pulse in the other; pulses must be at least
// three destination cycles apart
module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk)
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  sync_bit u_sync (.clk(dst_clk), .arst(1'b0), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dst_clk)
    if (dst_rst) toggle_seen <= 1'b0;
    else         toggle_seen <= toggle_sync;

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule
